source constraints/srp_func.sdc

# test_mode held low, which disables the read bypass of every SRAM wrapper
set_case_analysis 0 [get_ports test_mode]
