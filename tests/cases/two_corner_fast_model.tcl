# the fast model written in a session that holds the slow corner as well, with each corner's libraries and parasitics
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow model_steps.tcl]

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBERTY_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_DIR)/srp_$corner.spef
}
set ::clock_tree_built 1

# TEST_DERATES is the corner role of the grade's derates, or "layout" for none, which puts the slow corner's
# derates with their aging on both corners, as the layout stages read the constraints
set derates $::env(TEST_DERATES)
if {$derates eq "layout"} {
  unset -nocomplain ::env(SIGNOFF_ROLE)
} else {
  set ::env(SIGNOFF_ROLE) $derates
}
read_model_constraints fast_two_corners_$derates

set raw_model $::env(TEST_MODEL).raw
write_timing_model -corner fast -library_name srp_top_fast $raw_model
write_derated_model $raw_model $::env(TEST_MODEL) fast
