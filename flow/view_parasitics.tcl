# runs in the open router, whose extraction is the one that sign-off runs
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# contact resistance in ohms per cut, as the kit's own extraction rules give it
# The technology LEF carries none, so the cuts would otherwise count as shorts.
foreach {layer resistance} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}

define_process_corner -ext_model_index 0 $::env(VIEW_RC)
extract_parasitics -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$::env(VIEW_RC).calibre
write_spef $::env(VIEW_SPEF)
