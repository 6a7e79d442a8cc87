source [file join [file dirname [info script]] .. flow common.tcl]

# a lower or narrower wire that stays this close to a pin of the net is the pin's access, where the router must leave
# the rule
set access_reach 2.0

read_views
read_def $::env(TRUNK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $::env(TRUNK_REPORT) w]
set failures 0

proc verdict {item faults detail} {
  if {[llength $faults] == 0} {
    puts "PASS $item: $detail"
    puts $::report "PASS $item: $detail"
    return
  }
  incr ::failures
  puts "FAIL $item: [llength $faults] faults: [join [lrange $faults 0 5] {; }][expr {[llength $faults] > 6 ? { ...} : {}}]"
  puts $::report "FAIL $item: [llength $faults] faults"
  foreach fault $faults {
    puts $::report "fault $fault"
  }
}

proc accumulate {dictionary_name key value} {
  upvar $dictionary_name dictionary
  dict set dictionary $key [expr {([dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0) + $value}]
}

# how far a shape reaches out of a pin's box
proc overhang {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {max($bx0 - $x0, $x1 - $bx1, $by0 - $y0, $y1 - $by1, 0)}]
}

# rule
set faults {}
set rule [$block findNonDefaultRule $trunk_ndr_name]
if {$rule eq "NULL"} {
  lappend faults "no rule $trunk_ndr_name in the layout"
} else {
  foreach {layer_name width} $trunk_ndr_width {layer_name spacing} $trunk_ndr_spacing {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
    if {$layer_rule eq "NULL"} {
      lappend faults "$trunk_ndr_name has no $layer_name"
      continue
    }
    if {[$layer_rule getWidth] != [dbu $width] || [$layer_rule getSpacing] != [dbu $spacing]} {
      lappend faults "$trunk_ndr_name on $layer_name is [microns [$layer_rule getWidth]] wide at [microns [$layer_rule getSpacing]], not $width at $spacing"
    }
  }
}
verdict rule $faults "$trunk_ndr_name gives $trunk_ndr_width wide at $trunk_ndr_spacing"

# trunk nets
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach clock $clock_ports {
  set faults {}
  set nets [clock_trunk_nets $clock]
  if {[llength $nets] == 0} {
    lappend faults "no trunk found from $clock"
  }
  set total [dict create access 0.0]
  foreach layer_name $trunk_layers {
    dict set total $layer_name 0.0
  }
  foreach net $nets {
    set name [$net getName]
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne $trunk_ndr_name} {
      lappend faults "$name lacks $trunk_ndr_name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend faults "$name is not routed"
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set lengths [dict create]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer_name [[$shape getTechLayer] getName]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [microns [expr {max([$shape getDX], [$shape getDY])}]]
        set index [lsearch -exact $trunk_layers $layer_name]
        if {$index >= 0 && $width >= [dbu [dict get $trunk_ndr_width $layer_name]]} {
          accumulate lengths $layer_name $length
          continue
        }
        set reach [tcl::mathfunc::min {*}[lmap pin $pins {
          overhang $pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }]]
        if {[microns $reach] <= $access_reach} {
          accumulate lengths access $length
          continue
        }
        lappend faults [format "%s: %.2f um on %s, %.2f um wide, at (%.1f %.1f)" $name $length $layer_name \
          [microns $width] [microns [$shape xMin]] [microns [$shape yMin]]]
      }
    }
    set line "$clock $name"
    foreach key [concat $trunk_layers access] {
      set value [expr {[dict exists $lengths $key] ? [dict get $lengths $key] : 0.0}]
      append line [format " %s %.1f" $key $value]
      accumulate total $key $value
    }
    puts $report $line
  }
  set detail "[llength $nets] trunk nets with $trunk_ndr_name,"
  foreach key $trunk_layers {
    append detail [format " %.0f um on %s" [dict get $total $key] $key]
  }
  append detail [format ", %.0f um of pin access" [dict get $total access]]
  verdict $clock $faults $detail
}
close $report

if {$failures} {
  puts "FAIL $failures of [expr {[llength $clock_ports] + 1}] checks"
  exit 1
}
puts "PASS all [expr {[llength $clock_ports] + 1}] checks"
