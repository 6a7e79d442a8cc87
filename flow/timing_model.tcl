source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] model_steps.tcl]

# one corner in the session, so that the model carries that corner's delays alone
set corner $::env(MODEL_CORNER)
read_views $::env([string toupper $corner]_LIBERTY_FILES)
read_db $results_dir/final.odb
read_spef $::env(HANDOFF_DIR)/srp_$corner.spef
set ::clock_tree_built 1
read_model_constraints $corner

set raw_model $results_dir/model_$corner.lib
write_timing_model -library_name srp_top_$corner $raw_model
write_derated_model $raw_model $::env(HANDOFF_DIR)/srp_$corner.lib $::env(SIGNOFF_ROLE)
