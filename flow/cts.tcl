source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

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
  -no_gate_clones {*}$clock_tree_options
set_wire_values
report_cts -out_file $reports_dir/cts.rpt

# trunk rule
# a clock gate that drives the trunk sees its wide wires, so it gets the strongest size of its kind
create_ndr -name $trunk_ndr_name -width $trunk_ndr_width -spacing $trunk_ndr_spacing
proc assign_trunk_rule {} {
  set report [open $::reports_dir/cts_trunk_nets.rpt w]
  foreach clock $::clock_ports {
    set nets [clock_trunk_nets $clock]
    foreach net $nets {
      assign_ndr -ndr $::trunk_ndr_name -net [$net getName]
      puts $report "$clock [$net getName]"
      set driver [[$net getFirstOutput] getInst]
      set master_name [[$driver getMaster] getName]
      if {[regexp {dlclkp_[0-9]+$} $master_name]} {
        replace_cell [$driver getName] [regsub {_[0-9]+$} $master_name _4]
      }
    }
    puts "$clock: [llength $nets] trunk nets"
  }
  close $report
}
assign_trunk_rule

# tree slew guard
# The placement estimate reads the slew of trunk nets low against the extracted routes, worst on the nets from the
# single buffer below a clock gate to the gate's leaf drivers, which cross the interleaved registers of the matcher's
# entries, and the routed block may only size clock buffers up. So such a net above clock_estimate_slew is split here,
# the copy halfway to the loads that it takes, and a gate or the root above it gets a buffer of its own, the root's
# halfway along its net.
proc estimated_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

# the single buffer that a clock gate drives, whose net reaches the gate's leaves
proc gate_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
    return 0
  }
  set master_name [[[[$input getFirstOutput] getInst] getMaster] getName]
  return [expr {[llength [lmap pattern $::clock_gate_masters {expr {[string match $pattern $master_name] ? 1 : [continue]}}]] > 0}]
}

# the first tree buffer below a root buffer, whose net runs from the clock pin's edge into the core
proc root_buffer {inst root_names} {
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
    return 0
  }
  return [expr {[lsearch -exact $root_names [[[$input getFirstOutput] getInst] getName]] >= 0}]
}

proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set index 1
  while {[$block findInst [$driver getName]_split$index] ne "NULL" || [$block findNet [$net getName]_split$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$index]
  lassign [$driver getLocation] x y
  set x [expr {($x + [tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / [llength $moved]) / 2}]
  set y [expr {($y + [tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / [llength $moved]) / 2}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block [$net getName]_split$index]
  $copy_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [expr {$pin_net eq $net ? $copy_net : $pin_net}]
    }
  }
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  return 1
}

set strongest [lindex $clock_buffers end]
set root_names [lmap root $roots {get_full_name $root}]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set mended 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![clock_tree_cell $driver] || [estimated_slew $net] <= $clock_estimate_slew} {
      continue
    }
    set master_name [[$driver getMaster] getName]
    if {[lsearch -exact $root_names [$driver getName]] >= 0} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      lassign [$driver getLocation] x0 y0
      set x [expr {($x0 + [tcl::mathop::+ {*}[lmap inst $loads {lindex [$inst getLocation] 0}]] / [llength $loads]) / 2}]
      set y [expr {($y0 + [tcl::mathop::+ {*}[lmap inst $loads {lindex [$inst getLocation] 1}]] / [llength $loads]) / 2}]
      unset_dont_touch [get_cells [$driver getName]]
      set buffer [insert_buffer -net [$net getName] -buffer_cell $strongest -location [list [microns $x] [microns $y]] \
        -buffer_name [$driver getName]_repeater -net_name [$net getName]_repeater]
      set_dont_touch [get_cells [$driver getName]]
      [driven_net [$block findInst [get_full_name $buffer]]] setSigType CLOCK
      incr mended
    } elseif {[llength [lmap pattern $clock_gate_masters {expr {[string match $pattern $master_name] ? 1 : [continue]}}]]} {
      lassign [$driver getLocation] x y
      set buffer [insert_buffer -net [$net getName] -buffer_cell $strongest -location [list [microns $x] [microns $y]] \
        -buffer_name tree_guard -net_name tree_guard]
      [driven_net [$block findInst [get_full_name $buffer]]] setSigType CLOCK
      incr mended
    } elseif {$master_name eq $strongest && [gate_buffer $driver]} {
      incr mended [split_clock_net $net]
    } elseif {$clock_repeat_below_root && $master_name eq $strongest && [root_buffer $driver $root_names]} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      lassign [$driver getLocation] x0 y0
      set x [expr {($x0 + [tcl::mathop::+ {*}[lmap inst $loads {lindex [$inst getLocation] 0}]] / [llength $loads]) / 2}]
      set y [expr {($y0 + [tcl::mathop::+ {*}[lmap inst $loads {lindex [$inst getLocation] 1}]] / [llength $loads]) / 2}]
      set buffer [insert_buffer -net [$net getName] -buffer_cell $strongest -location [list [microns $x] [microns $y]] \
        -buffer_name [$driver getName]_repeater -net_name [$net getName]_repeater]
      [driven_net [$block findInst [get_full_name $buffer]]] setSigType CLOCK
      incr mended
    }
  }
  puts "tree slew guard, round $round: $mended clock nets mended"
  if {$mended == 0} {
    break
  }
  detailed_placement
}
assign_trunk_rule
keep_trunk_layers

# scan chains along the tree
# the new links lose the buffers that the stitch's nets had, so they are repaired here, and the cells that the repair
# adds are legalized with the tree cells below
restitch_scan_chains $reports_dir/cts_scan_chains.rpt $reports_dir/cts_scan_links.rpt
estimate_parasitics -placement
repair_design

# trunk cells apart and off the straps
# the padding spreads clumps of tree cells and clock gates, so that their wide wires can reach every pin
set trunk_nets [get_nets [trunk_net_names]]
set_placement_padding -instances [get_cells -of_objects $trunk_nets] -left $trunk_cell_padding -right $trunk_cell_padding
detailed_placement
set_placement_padding -instances [get_cells -of_objects $trunk_nets] -left 0 -right 0
set trunk_cells [placed_trunk_cells]
set keepouts [trunk_keepouts]
clear_trunk_keepouts $trunk_cells $keepouts

# leaf drivers moved far from their registers
# In the channels between an sram and a core edge that a strap pair closes, a leaf buffer can be moved some hundred
# microns from its registers, and its leaf wire then breaks the clock pin slew limit at the typical corner, so such a
# buffer takes the strongest size.
set far_leaves 0
foreach inst $trunk_cells {
  set net [driven_net $inst]
  if {$net eq "NULL" || [lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  if {$farthest > [dbu $leaf_reach] && [[$inst getMaster] getName] ne [lindex $clock_buffers end]} {
    replace_cell [$inst getName] [lindex $clock_buffers end]
    incr far_leaves
  }
}
puts "leaf drivers beyond $leaf_reach um of a sink: $far_leaves made [lindex $clock_buffers end]"

# gate and buffer pairs
# A clock gate that drives a single tree buffer is joined to it by a trunk net a few microns long, which the router
# takes partly on met1 between the two pins. The buffer is set against the gate, on its right or else on its left,
# clear of the keep-outs and the held cells, so that the whole net lies within the pins' access reach.
proc inside_keepouts {x0 y0 x1 y1 keepouts} {
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$kx1 > $x0 && $kx0 < $x1 && $ky1 > $y0 && $ky0 < $y1} {
      return 1
    }
  }
  return 0
}

set trunk_names [dict create]
foreach name [trunk_net_names] {
  dict set trunk_names $name 1
}
set held [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set pairs {}
foreach gate [$block getInsts] {
  set gate_master [[$gate getMaster] getName]
  if {[llength [lmap pattern $clock_gate_masters {expr {[string match $pattern $gate_master] ? 1 : [continue]}}]] == 0} {
    continue
  }
  set net [driven_net $gate]
  if {$net eq "NULL" || ![dict exists $trunk_names [$net getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || [[lindex $loads 0] getPlacementStatus] ne "PLACED" || [$gate getPlacementStatus] ne "PLACED"} {
    continue
  }
  set buffer [lindex $loads 0]
  set gate_box [$gate getBBox]
  set width [[$buffer getBBox] getDX]
  set row_y [$gate_box yMin]
  set row_held [expr {[dict exists $held $row_y] ? [dict get $held $row_y] : {}}]
  if {[llength [lmap span $row_held {
    lassign $span x0 x1
    expr {$x1 > [$gate_box xMin] && $x0 < [$gate_box xMax] ? 1 : [continue]}
  }]]} {
    continue
  }
  foreach x [list [$gate_box xMax] [expr {[$gate_box xMin] - $width}]] {
    set clash [llength [lmap span $row_held {
      lassign $span x0 x1
      expr {$x1 > $x && $x0 < $x + $width ? 1 : [continue]}
    }]]
    set in_row [llength [lmap span [dict get $row_spans $row_y] {
      lassign $span x0 x1
      expr {$x >= $x0 && $x + $width <= $x1 ? 1 : [continue]}
    }]]
    if {$clash || !$in_row || [inside_keepouts $x $row_y [expr {$x + $width}] [$gate_box yMax] $keepouts]} {
      continue
    }
    $buffer setOrient [$gate getOrient]
    set box [$buffer getBBox]
    lassign [$buffer getLocation] x_origin y_origin
    $buffer setLocation [expr {$x_origin + $x - [$box xMin]}] [expr {$y_origin + $row_y - [$box yMin]}]
    dict lappend held $row_y [list [$gate_box xMin] [$gate_box xMax]] [list $x [expr {$x + $width}]]
    lappend pairs $gate $buffer
    break
  }
}
puts "gate and buffer pairs: [expr {[llength $pairs] / 2}] buffers set against their gates"
foreach inst $pairs {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $pairs {
  $inst setPlacementStatus PLACED
}

# timing against the built tree
# the port budgets count from the mean clock arrival at the registers, so the constraints are read again
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
hold_trunk_keepouts
check_placement -verbose

estimate_parasitics -placement
report_corners $reports_dir/cts_summary.rpt
report_clock_skew > $reports_dir/cts_skew.rpt
report_clock_latency >> $reports_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow > $reports_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_electrical.rpt

save_stage cts
