foreach name {CLOCK_SLEW_ODB CLOCK_SLEW_SPEF CLOCK_SLEW_SDC CLOCK_SLEW_LIMIT CLOCK_SLEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock slew: $name is not set"
  }
}
foreach file [list $::env(CLOCK_SLEW_ODB) $::env(CLOCK_SLEW_SPEF) $::env(CLOCK_SLEW_SDC)] {
  if {![file readable $file]} {
    error "clock slew: cannot read $file"
  }
}
set limit $::env(CLOCK_SLEW_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  error "clock slew: limit $limit is not a positive number of ns"
}

source [file join [file dirname [info script]] .. flow common.tcl]

# slow corner
foreach lib $::env(SLOW_LIBERTY_FILES) {
  read_liberty $lib
}
if {[lsearch -exact [lmap library [get_libs *] {get_name $library}] sky130_fd_sc_hd__ss_100C_1v60] < 0} {
  error "clock slew: the cell library of the slow corner is not among SLOW_LIBERTY_FILES"
}
read_db $::env(CLOCK_SLEW_ODB)
read_spef $::env(CLOCK_SLEW_SPEF)
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_constraints $::env(CLOCK_SLEW_SDC)
# ideal clocks carry the set transition instead of the tree's own, so every clock is propagated whatever the
# constraints say
set_propagated_clock [all_clocks]

# clock network, traced from the clock ports through buffers, inverters and clock gates
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] $pin
}
if {[dict size $register_pins] == 0} {
  error "clock slew: no register clock pins"
}

# outputs of a cell that drive a net; the antenna repair hangs diodes and cells with an open output on a net
proc driven_outputs {cell} {
  set outputs {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $output]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend outputs $output
    }
  }
  return $outputs
}

set traced [dict create]
set tree_cells [dict create buffer 0 inverter 0 gate 0]
set sinks 0
set antenna_loads 0
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [get_nets -of_objects $source]
  }
}
set ports [llength $queue]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "" || [dict exists $traced [get_full_name $net]]} {
    continue
  }
  dict set traced [get_full_name $net] $net
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[dict exists $register_pins [get_full_name $pin]]} {
      incr sinks
      continue
    }
    set outputs [driven_outputs $cell]
    if {![llength $outputs]} {
      incr antenna_loads
      continue
    }
    if {[get_property $cell is_buffer]} {
      dict incr tree_cells buffer
    } elseif {[get_property $cell is_inverter]} {
      dict incr tree_cells inverter
    } elseif {[get_property $cell is_clock_gate] && [get_property $pin is_clock]} {
      dict incr tree_cells gate
    } else {
      error "clock slew: clock net [get_full_name $net] reaches [get_full_name $pin] ([get_property $cell ref_name]),\
        which is neither a tree cell nor a register clock pin"
    }
    foreach output $outputs {
      lappend queue [get_nets -of_objects $output]
    }
  }
}
if {[dict size $traced] == 0} {
  error "clock slew: no clock nets found"
}

# the nets that the database marks as clock nets must be exactly the traced ones
set marked [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set marked [get_full_name [sta::db_to_sta_net $net]] 1
  }
}
set unmarked [lmap name [dict keys $traced] {expr {[dict exists $marked $name] ? [continue] : $name}}]
set untraced [lmap name [dict keys $marked] {expr {[dict exists $traced $name] ? [continue] : $name}}]
if {[llength $unmarked] || [llength $untraced]} {
  error "clock slew: [llength $unmarked] traced clock nets are not marked as clock nets ([lrange $unmarked 0 4]),\
    and [llength $untraced] marked clock nets are not traced from a clock port ([lrange $untraced 0 4])"
}
if {[dict size $traced] != $ports + [tcl::mathop::+ {*}[dict values $tree_cells]]} {
  error "clock slew: [dict size $traced] clock nets from $ports clock ports and [dict values $tree_cells] tree cells"
}
dict for {name pin} $register_pins {
  set net [get_nets -of_objects $pin]
  if {$net eq "" || ![dict exists $traced [get_full_name $net]]} {
    error "clock slew: register clock pin $name is not on a clock net"
  }
}
if {$sinks != [dict size $register_pins]} {
  error "clock slew: the clock nets reach $sinks of [dict size $register_pins] register clock pins"
}

# every clock net driver has extracted parasitics
# The annotation report lists the drivers without parasitics under a count line, so a line that is neither, or a
# count that differs from its list, stops the check.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated [dict create]
set expected 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  } elseif {[string trim $line] ne ""} {
    error "clock slew: unparsed line in the parasitic annotation report: $line"
  }
}
if {$expected != [dict size $unannotated]} {
  error "clock slew: the parasitic annotation report counts $expected drivers and lists [dict size $unannotated]"
}

# worst max slew, rise or fall, at every pin of each clock net
set rows {}
set pin_count 0
dict for {name net} $traced {
  set net_ports [get_ports -quiet -of_objects $net]
  set worst -1.0
  set driver ""
  foreach object [concat $net_ports [get_pins -of_objects $net]] {
    incr pin_count
    set object_name [get_full_name $object]
    set direction [get_property $object direction]
    if {$object in $net_ports && $direction eq "input"} {
      set driver "$object_name (port)"
    } elseif {$object ni $net_ports && $direction eq "output"} {
      set driver "$object_name ([get_property [get_cells -of_objects $object] ref_name])"
    }
    if {[dict exists $unannotated $object_name]} {
      error "clock slew: clock net $name has no parasitics in $::env(CLOCK_SLEW_SPEF)"
    }
    foreach edge {rise fall} {
      set slew [get_property $object slew_max_$edge]
      if {![string is double -strict $slew] || $slew < 0 || $slew > 1e10} {
        error "clock slew: no $edge slew at $object_name on clock net $name"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $object_name
        set worst_edge [expr {$edge eq "rise" ? "^" : "v"}]
      }
    }
  }
  if {$driver eq ""} {
    error "clock slew: clock net $name has no driver"
  }
  lappend rows [list $name $driver $worst_pin $worst_edge $worst]
}
set rows [lsort -real -decreasing -index 4 $rows]
set failing [lmap row $rows {expr {[lindex $row 4] > $limit ? $row : [continue]}}]

# report
lassign [lindex $rows 0] worst_net worst_driver worst_pin worst_edge worst_slew
if {[llength $failing]} {
  set verdict [format "CLOCK SLEW FAIL: %d nets above %s ns, worst %.4f ns at %s (net %s)" [llength $failing] $limit \
    $worst_slew $worst_pin $worst_net]
} else {
  set verdict [format "CLOCK SLEW PASS: worst %.4f ns at %s (net %s), at most %s" $worst_slew $worst_pin $worst_net $limit]
}

set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report "clock net slew at the slow corner of $::env(CLOCK_SLEW_ODB)"
puts $report "parasitics $::env(CLOCK_SLEW_SPEF)"
puts $report "constraints $::env(CLOCK_SLEW_SDC), derates of the slow corner, clocks propagated"
puts $report "limit $limit ns on every pin of a clock net, rise and fall"
puts $report ""
puts $report [format "clock nets %d: %d clock ports, %d buffers, %d inverters, %d clock gates" [dict size $traced] $ports \
  [dict get $tree_cells buffer] [dict get $tree_cells inverter] [dict get $tree_cells gate]]
puts $report [format "pins %d with the clock ports, of which %d register clock pins and %d antenna loads" $pin_count $sinks \
  $antenna_loads]
puts $report [format "nets above the limit %d" [llength $failing]]
puts $report ""
puts $report [format "%-44s %-64s %-64s %s" net driver "worst pin" "slew (ns)"]
foreach row [lrange $rows 0 9] {
  lassign $row name driver pin edge slew
  puts $report [format "%-44s %-64s %-64s %.4f" $name $driver "$pin $edge" $slew]
}
puts $report ""
puts $report $verdict
close $report

puts $verdict
if {[llength $failing]} {
  exit 1
}
