source [file join [file dirname [info script]] .. flow common.tcl]

# a lower or narrower wire that stays this close to a pin of the net is the pin's access, where the router must leave
# the rule
set access_reach 2.0
# trunk shapes are filed in square buckets of this side for the spacing search
set bucket_size 10.0

read_views
read_def $::env(TRUNK_DEF)
set started [clock milliseconds]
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
  puts $::report "FAIL $item: [llength $faults] faults, $detail"
  foreach fault $faults {
    puts $::report "fault $fault"
  }
}

proc accumulate {dictionary_name key value} {
  upvar $dictionary_name dictionary
  dict set dictionary $key [expr {([dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0) + $value}]
}

# how far a box reaches out of the pin box that it reaches out of least, in um
proc pin_reach {pins x0 y0 x1 y1} {
  set reach Inf
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set reach [expr {min($reach, max($px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1, 0))}]
  }
  return [microns $reach]
}

# landing boxes of a via shape as {layer x0 y0 x1 y1}
set via_boxes [dict create]
proc via_landings {shape} {
  global via_boxes
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  if {![dict exists $via_boxes $via]} {
    dict set via_boxes $via [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  lassign [$shape getViaXY] x y
  return [lmap box [dict get $via_boxes $via] {
    lassign $box layer_name x0 y0 x1 y1
    list $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }]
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
set spacing [dict create]
foreach layer_name $trunk_layers {
  if {![dict exists $trunk_ndr_spacing $layer_name]} {
    lappend faults "the trunk rule gives no spacing on $layer_name"
    continue
  }
  dict set spacing $layer_name [dbu [dict get $trunk_ndr_spacing $layer_name]]
  set minimum [[$tech findLayer $layer_name] getSpacing]
  if {[dict get $spacing $layer_name] < 2 * $minimum} {
    lappend faults "the trunk rule's spacing on $layer_name is less than twice the layer's [microns $minimum] um"
  }
}
verdict rule $faults "$trunk_ndr_name gives $trunk_ndr_width wide at $trunk_ndr_spacing"

# trunk nets
# Every trunk shape on a trunk layer is kept for the spacing check as {clock net class layer x0 y0 x1 y1}. Its class
# is access for a pin-access wire, landing for a via landing or patch within the access reach of a pin, and trunk
# for all others.
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set pieces {}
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
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
      if {[$shape isVia] || [$wire_shapes isPatch]} {
        set boxes [expr {[$shape isVia] ? [via_landings $shape] : [list [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]}]
        foreach box $boxes {
          if {[dict exists $spacing [lindex $box 0]]} {
            set class [expr {[pin_reach $pins {*}[lrange $box 1 end]] <= $access_reach ? "landing" : "trunk"}]
            lappend pieces [list $clock $name $class {*}$box]
          }
        }
        continue
      }
      set layer_name [[$shape getTechLayer] getName]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set length [microns [expr {max([$shape getDX], [$shape getDY])}]]
      set on_trunk_layer [dict exists $spacing $layer_name]
      if {$on_trunk_layer && $width >= [dbu [dict get $trunk_ndr_width $layer_name]]} {
        accumulate lengths $layer_name $length
        lappend pieces [list $clock $name trunk $layer_name {*}$box]
        continue
      }
      if {[pin_reach $pins {*}$box] <= $access_reach} {
        accumulate lengths access $length
        if {$on_trunk_layer} {
          lappend pieces [list $clock $name access $layer_name {*}$box]
        }
        continue
      }
      if {$on_trunk_layer} {
        lappend pieces [list $clock $name trunk $layer_name {*}$box]
      }
      lappend faults [format "%s: %.2f um on %s, %.2f um wide, at (%.1f %.1f)" $name $length $layer_name \
        [microns $width] [microns [$shape xMin]] [microns [$shape yMin]]]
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

# trunk shapes by bucket, each grown by the spacing
set bucket [dbu $bucket_size]
set index 0
foreach piece $pieces {
  lassign $piece clock name class layer_name x0 y0 x1 y1
  set margin [dict get $spacing $layer_name]
  for {set ix [expr {($x0 - $margin) / $bucket}]} {$ix <= ($x1 + $margin) / $bucket} {incr ix} {
    for {set iy [expr {($y0 - $margin) / $bucket}]} {$iy <= ($y1 + $margin) / $bucket} {incr iy} {
      lappend grid($layer_name,$ix,$iy) $index
    }
  }
  incr index
}

# closest approach of a shape of another net or object to the trunk shapes within the spacing, kept as
# {distance x y} for each trunk net, class, layer and object, with the places where they come that close
proc check_shape {layer_name x0 y0 x1 y1 net_name object} {
  global grid pieces bucket spacing near places
  if {![dict exists $spacing $layer_name]} {
    return
  }
  set limit [dict get $spacing $layer_name]
  set candidates {}
  for {set ix [expr {$x0 / $bucket}]} {$ix <= $x1 / $bucket} {incr ix} {
    for {set iy [expr {$y0 / $bucket}]} {$iy <= $y1 / $bucket} {incr iy} {
      if {[info exists grid($layer_name,$ix,$iy)]} {
        lappend candidates {*}$grid($layer_name,$ix,$iy)
      }
    }
  }
  foreach index [lsort -integer -unique $candidates] {
    lassign [lindex $pieces $index] clock name class piece_layer px0 py0 px1 py1
    if {$name eq $net_name} {
      continue
    }
    set dx [expr {max($px0 - $x1, $x0 - $px1, 0)}]
    set dy [expr {max($py0 - $y1, $y0 - $py1, 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance >= $limit} {
      continue
    }
    # halfway across the gap, or the middle of the overlap on an axis without one
    set x [expr {(max($x0, $px0) + min($x1, $px1)) / 2}]
    set y [expr {(max($y0, $py0) + min($y1, $py1)) / 2}]
    set key [list $clock $name $class $layer_name $object]
    dict set places($key) "$x $y" 1
    if {![info exists near($key)] || $distance < [lindex $near($key) 0]} {
      set near($key) [list $distance $x $y]
    }
  }
}

# routed wires, patches and via landings of every signal net
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  $wire_shapes begin $wire
  while {[$wire_shapes next $shape]} {
    if {[$shape isVia]} {
      foreach box [via_landings $shape] {
        check_shape {*}$box $name $name
      }
    } else {
      check_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name $name
    }
  }
}

# supply straps, rails, patches and via stacks
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set name [$net getName]
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          check_shape [[$via_box getTechLayer] getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax] \
            $name "$name (via)"
        }
        continue
      }
      check_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name \
        "$name ([string tolower [$box getWireShapeType]])"
    }
  }
}

# pins and obstructions of the masters that have any on a trunk layer, the SRAMs among them
set layer_masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne "NULL" && [dict exists $spacing [[$box getTechLayer] getName]]} {
        dict set layer_masters [$master getName] 1
        break
      }
    }
  }
}
set rect [odb::Rect]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $layer_masters [$master getName]]} {
    continue
  }
  set inst_name [$inst getName]
  set transform [$inst getTransform]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    check_shape [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "" \
      "obstruction of $inst_name"
  }
  foreach iterm [$inst getITerms] {
    set net_name [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set object "pin $inst_name/[[$iterm getMTerm] getName]"
    if {$net_name ne ""} {
      append object " ($net_name)"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        check_shape [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $net_name $object
      }
    }
  }
}

# block pins and routing blockages
foreach bterm [$block getBTerms] {
  set net_name [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net_name \
        "port [$bterm getName]"
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL"} {
    check_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" blockage
  }
}

# spacing verdicts, closest first
# A fault between two trunk nets is listed under each of them.
set found [dict create]
foreach key [array names near] {
  lassign $key clock name class layer_name object
  lassign $near($key) distance x y
  set count [dict size $places($key)]
  dict lappend found $clock [list $distance $class [format "%s: %s %.3f um from %s at (%.2f %.2f)%s" $name $layer_name \
    [microns $distance] $object [microns $x] [microns $y] [expr {$count > 1 ? ", $count places" : ""}]]]
}
foreach clock $clock_ports {
  set counts [dict create trunk 0 access 0 landing 0]
  set access_length 0.0
  foreach piece $pieces {
    lassign $piece piece_clock name class layer_name x0 y0 x1 y1
    if {$piece_clock eq $clock} {
      dict incr counts $class
      if {$class eq "access"} {
        set access_length [expr {$access_length + [microns [expr {max($x1 - $x0, $y1 - $y0)}]]}]
      }
    }
  }
  set faults {}
  set access {}
  set items [expr {[dict exists $found $clock] ? [dict get $found $clock] : {}}]
  foreach item [lsort -real -index 0 [lsort -index 2 $items]] {
    lassign $item distance class text
    if {$class eq "trunk"} {
      lappend faults $text
    } else {
      lappend access $text
    }
  }
  set detail [format "%d trunk shapes on %s apart from other nets and objects by %s, %d pin-access wires (%.1f um)\
    and %d via landings and patches near pins left out, %d of their neighbours closer" [dict get $counts trunk] \
    [join $trunk_layers /] $trunk_ndr_spacing [dict get $counts access] $access_length [dict get $counts landing] \
    [llength $access]]
  verdict "$clock spacing" $faults $detail
  foreach text $access {
    puts $report "access $text"
  }
}
close $report

set checks [expr {2 * [llength $clock_ports] + 1}]
puts [format "checked in %.1f s after reading the layout" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$failures} {
  puts "FAIL $failures of $checks checks"
  exit 1
}
puts "PASS all $checks checks"
