source [file join [file dirname [info script]] common.tcl]

# the constraints of one mode, with the port budgets tied to the registers that the final clock tree gives at both
# corners, as plain commands on the block's ports, pins and clocks
load_timing_stage final
foreach corner $timing_corners {
  read_spef -corner $corner $results_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC_PREFIX)_$::env(MODE).sdc

# the grade's derates differ by corner, so they stay in the grade's own files, which are read after this one
unset_timing_derate
set sdc_file $::env(HANDOFF_DIR)/srp_$::env(MODE).sdc
write_sdc -no_timestamp $sdc_file

# with both corners loaded the writer ties the driving cell to the slow library, which a fast corner does not read
set channel [open $sdc_file]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel
