source [file join [file dirname [info script]] common.tcl]

load_timing_stage detail_place
set_wire_values
estimate_parasitics -placement
read_constraints
set block [ord::get_db_block]

# a point inside the rows, the given distance from a pin, on the side away from its die edge
proc inward_location {bterm distance} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [dbu $distance]
  foreach {dx dy} {0 -1 0 1 1 0 -1 0} {
    set px [expr {$x + $dx * $step}]
    set py [expr {$y + $dy * $step}]
    foreach row [[ord::get_db_block] getRows] {
      set row_box [$row getBBox]
      if {$px > [$row_box xMin] && $px < [$row_box xMax] && $py >= [$row_box yMin] && $py < [$row_box yMax]} {
        return [list [microns $px] [microns $py]]
      }
    }
  }
  error "no row within $distance um of pin [$bterm getName]"
}

# root buffers beside the clock pins
set roots {}
foreach clock $clock_ports {
  set bterm [$block findBTerm $clock]
  lappend roots [insert_buffer -buffer_cell $clock_root_cell -net [[$bterm getNet] getName] \
    -location [inward_location $bterm $clock_root_inset] -buffer_name ${clock}_root -net_name ${clock}_root]
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# later repairs would otherwise move or resize the roots
foreach root $roots {
  [$block findInst [get_full_name $root]] setPlacementStatus FIRM
}
set_dont_touch $roots

# trees
# the tree builder prices the trunk layers as the wide rule's wires, and no gate of the clock network is copied, so
# that each root buffer stays single and beside its pin
set_wire_values $trunk_rc
configure_cts_characterization -max_slew $clock_wire_slew
clock_tree_synthesis -buf_list $clock_buffers -apply_ndr none -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -no_gate_clones
set_wire_values
report_cts -out_file $reports_dir/cts.rpt

# trunk rule
# a clock gate that drives the trunk sees its wide wires, so it gets the strongest size of its kind
create_ndr -name $trunk_ndr_name -width $trunk_ndr_width -spacing $trunk_ndr_spacing
set trunk_report [open $reports_dir/cts_trunk_nets.rpt w]
foreach clock $clock_ports {
  set nets [clock_trunk_nets $clock]
  foreach net $nets {
    assign_ndr -ndr $trunk_ndr_name -net [$net getName]
    puts $trunk_report "$clock [$net getName]"
    set driver [[$net getFirstOutput] getInst]
    set master_name [[$driver getMaster] getName]
    if {[regexp {dlclkp_[0-9]+$} $master_name]} {
      replace_cell [$driver getName] [regsub {_[0-9]+$} $master_name _4]
    }
  }
  puts "$clock: [llength $nets] trunk nets"
}
close $trunk_report
keep_trunk_layers

# timing against the built tree
# the port budgets count from the mean clock arrival at the registers, so the constraints are read again
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners $reports_dir/cts_summary.rpt
report_clock_skew > $reports_dir/cts_skew.rpt
report_clock_latency >> $reports_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow > $reports_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_electrical.rpt

save_stage cts
