source [file join [file dirname [info script]] common.tcl]

load_timing_stage fill
extract_corners eco
set ::clock_tree_built 1
read_constraints
keep_trunk_layers
report_corners $reports_dir/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_before_electrical.rpt

# clock nets within the margin of their slew limit
proc tight_clock_nets {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_count 1000
  set report [utl::redirectStringEnd]
  set nets {}
  foreach {line pin_name slack} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $report] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || $slack >= $::eco_clock_slew_margin} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# A clock buffer near its slew limit on the extracted wires is sized up, which copies and moves nothing. A gate, a
# root or a strongest buffer there is a fault of the tree stage, and it is reported and left as built.
proc repairable_clock_net {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return 0
  }
  set driver [$output getInst]
  set master_name [[$driver getMaster] getName]
  set buffer [expr {[lsearch -exact $::clock_buffers $master_name] >= 0}]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      set buffer 0
    }
  }
  if {!$buffer || $master_name eq [lindex $::clock_buffers end]} {
    puts "tree fault: [$net getName] from [$driver getName] ($master_name) is near its slew limit"
    return 0
  }
  return 1
}

proc repair_clock_net {net} {
  replace_cell [[[$net getFirstOutput] getInst] getName] [lindex $::clock_buffers end]
  return 1
}

# port registers against the mean clock arrival
# The port budgets count from the mean arrival of clk_core at its registers. A clock buffer sized up here makes its
# registers see the clock earlier, so a port register that sees the clock too early gets a delay cell ahead of its
# clock pin, shared by the port registers of its leaf.
proc clock_sink_pins {clock_port} {
  set frontier [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
  set sinks {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[clock_tree_cell $inst]} {
          if {[driven_net $inst] ne "NULL"} {
            lappend next [driven_net $inst]
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc clock_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

set core_sinks [clock_sink_pins clk_core]
set core_sink_of [dict create]
foreach iterm $core_sinks {
  dict set core_sink_of [[$iterm getInst] getName] $iterm
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from [get_ports $core_input_ports] -endpoints_only -flat] \
  [get_fanin -to [get_ports $core_output_ports] -startpoints_only -flat]] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL" && $db_pin ne "" && [dict exists $core_sink_of [[$db_pin getInst] getName]]} {
    dict set port_registers [[$db_pin getInst] getName] [dict get $core_sink_of [[$db_pin getInst] getName]]
  }
}

proc early_port_registers {} {
  set total 0.0
  foreach iterm $::core_sinks {
    set total [expr {$total + [clock_arrival $iterm]}]
  }
  set mean [expr {$total / [llength $::core_sinks]}]
  set early {}
  dict for {name iterm} $::port_registers {
    if {[clock_arrival $iterm] < $mean - $::port_register_window} {
      lappend early $iterm
    }
  }
  puts [format "clk_core mean arrival %.3f ns at the slow corner, %d of %d port registers earlier than %.2f ns before it" \
    $mean [llength $early] [dict size $::port_registers] $::port_register_window]
  return $early
}

proc delay_port_registers {early} {
  set leaves [dict create]
  foreach iterm $early {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $leaves {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set location [list [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    set delay [insert_buffer -buffer_cell $::port_delay_cell -load_pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}] \
      -location $location -buffer_name port_clock_delay -net_name port_clock_delay]
    set delay_net [driven_net [[ord::get_db_block] findInst [get_full_name $delay]]]
    $delay_net setSigType CLOCK
    set leaf [[ord::get_db_block] findNet $net_name]
    $leaf setSigType CLOCK

    # a leaf that now drives the delay cell alone has become part of the trunk
    set registers [lmap iterm [$leaf getITerms] {
      expr {[$iterm isInputSignal] && ![clock_tree_cell [$iterm getInst]] ? $iterm : [continue]}
    }]
    if {[llength $registers] == 0} {
      assign_ndr -ndr $::trunk_ndr_name -net $net_name
    }
  }
  return [dict size $leaves]
}

# rounds of repair on the extracted wires
# new and moved cells are placed and routed again around the wires that stay
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set clock_nets [tight_clock_nets]
  set early [early_port_registers]
  set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] + [electrical_violations]}]
  puts "eco round $round: $misses timing and electrical misses, [llength $clock_nets] clock nets near their slew limit"
  set clock_nets [lmap net $clock_nets {expr {[repairable_clock_net $net] ? $net : [continue]}}]
  set trunk_faults [llength [trunk_route_faults]]
  if {$misses == 0 && [llength $clock_nets] == 0 && [llength $early] == 0 && $trunk_faults == 0} {
    break
  }
  if {$trunk_faults > 0} {
    puts "eco round $round: $trunk_faults trunk nets leave the rule"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  set repaired 0
  foreach net $clock_nets {
    incr repaired [repair_clock_net $net]
  }
  puts "eco round $round: $repaired clock nets repaired"
  # the sized clock buffers may bring some port registers' clock forward
  for {set pass 1} {$pass <= 3} {incr pass} {
    set early [early_port_registers]
    if {[llength $early] == 0} {
      break
    }
    puts "eco round $round: [delay_port_registers $early] delay cells ahead of early port registers"
  }
  keep_trunk_layers
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  hold_trunk_keepouts
  check_placement -verbose
  set_placement_padding -masters $tie_master -left 0 -right 0
  global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
  route_detailed $reports_dir/eco_drc.rpt
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  extract_corners eco
}

check_antennas -report_file $reports_dir/eco_antennas.rpt
report_corners $reports_dir/eco_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_after_electrical.rpt

save_stage eco
write_def $results_dir/eco.def
