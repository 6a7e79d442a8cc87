source [file join [file dirname [info script]] common.tcl]

# every instance of the layout, fill, taps and decaps included, with its supply connections, as the chip's LVS needs it
read_views
read_db $results_dir/final.odb
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/srp_pg.v
