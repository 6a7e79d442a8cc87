source [file join [file dirname [info script]] common.tcl]

load_timing_stage antenna
save_stage final
write_def $results_dir/final.def
set physical_cells [get_lib_cells [lmap master $physical_masters { string cat */ $master }]]
write_verilog -remove_cells $physical_cells $results_dir/final.v

extract_corners final
set ::clock_tree_built 1
read_constraints
report_corners $reports_dir/final_summary.rpt
report_checks -path_delay max -group_path_count 10 -scenes slow > $reports_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt
report_clock_skew > $reports_dir/final_clock.rpt
report_clock_latency >> $reports_dir/final_clock.rpt
utl::redirectFileBegin $reports_dir/final_area.rpt
report_design_area
utl::redirectFileEnd
check_antennas -report_file $reports_dir/final_antennas.rpt
