# 90 MHz speed grade: clk_core at 11.111 ns with 3% setup uncertainty
set srp_core_period 11.111
set srp_core_uncertainty 0.333

source [file join [file dirname [info script]] srp_func.sdc]
