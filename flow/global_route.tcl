source [file join [file dirname [info script]] common.tcl]

load_timing_stage cts
set_wire_values
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
keep_trunk_layers
set_placement_padding -masters $tie_master -left 1 -right 1

# routing resources
# the placer reads these adjustments too, so they are set in this stage alone
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_corners $reports_dir/global_route_before_repair.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $global_route_hold_margin
detailed_placement
hold_trunk_keepouts
global_route -end_incremental -congestion_report_file $reports_dir/congestion_incremental.rpt

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports_dir/global_route_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners $reports_dir/global_route_summary.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow > $reports_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/global_route_electrical.rpt

save_stage global_route
