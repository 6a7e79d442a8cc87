source [file join [file dirname [info script]] .. flow common.tcl]

load_timing_stage eco_route
set block [ord::get_db_block]
extract_corners eco_repair
set ::clock_tree_built 1
read_constraints
keep_trunk_layers
report_corners $reports_dir/eco_repair_before.rpt

# hold margin from the measured error of the extracted estimate against sign-off at ff
set eco_hold_margin 0.025
# The imported counters run through carry chains of single-strength cells, so their paths are repaired to a wider
# margin than the release's, which only the new cells and buffers can spend.
set eco_setup_margin 0.5

# Release cells are neither sized nor moved: the repair may only add buffers and size the cells that it or the import
# added.
set new_cells [dict create]
set cells_file [open $reports_dir/eco_import_cells.txt]
foreach name [split [read $cells_file] \n] {
  if {$name ne ""} {
    dict set new_cells $name 1
  }
}
close $cells_file
set release_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"
      && [lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    lappend release_cells $inst
  }
}
proc hold_release_cells {hold} {
  foreach inst $::release_cells {
    $inst setDoNotTouch $hold
    $inst setPlacementStatus [expr {$hold ? "LOCKED" : "PLACED"}]
  }
}

# the router's own options keep the hold repair to the ends below the margin
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}
set hold_options [expr {[info procs eco_hold_options] ne "" ? [eco_hold_options] : {}}]

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] + [electrical_violations]}]
  puts "eco repair round $round: $misses timing and electrical misses"
  if {$misses == 0} {
    break
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  hold_release_cells 1
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  check_placement -verbose
  set_placement_padding -masters $tie_master -left 0 -right 0
  global_route -end_incremental -congestion_report_file $reports_dir/eco_repair_congestion.rpt
  hold_release_cells 0
  route_detailed $reports_dir/eco_repair_drc.rpt
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  extract_corners eco_repair
}

check_antennas -report_file $reports_dir/eco_repair_antennas.rpt
report_corners $reports_dir/eco_repair_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_repair_electrical.rpt

save_stage eco
write_def $results_dir/eco.def
