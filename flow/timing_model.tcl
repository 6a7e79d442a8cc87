source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] model_steps.tcl]

# one corner in the session, so that the model carries that corner's delays alone
set corner $::env(MODEL_CORNER)
read_views $::env([string toupper $corner]_LIBERTY_FILES)
read_db $results_dir/final.odb
read_spef $::env(HANDOFF_DIR)/srp_$corner.spef
set ::clock_tree_built 1

# models of modes other than func carry the mode in their names
set mode func
if {[info exists ::env(MODEL_MODE)]} {
  set mode $::env(MODEL_MODE)
}
set name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
read_model_constraints $name $::env(MODE_SDC_PREFIX)_$mode.sdc

set raw_model $results_dir/model_$name.lib
write_timing_model -library_name srp_top_$name $raw_model
write_derated_model $raw_model $::env(HANDOFF_DIR)/srp_$name.lib $::env(SIGNOFF_ROLE)
