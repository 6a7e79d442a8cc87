source [file join [file dirname [info script]] .. flow common.tcl]

set design $::env(SUPPLY_DESIGN)
set report [open $::env(SUPPLY_REPORT) w]
if {[info exists ::env(CHECK_FEED_PITCH)]} {
  set feed_pitch $::env(CHECK_FEED_PITCH)
}
# straps that each piece of a net and each sram ring side need
set least_crossings 2
# bins of the shape index, in microns
set bin_size 20.0
set failures 0
set checked 0

proc verdict {item faults detail} {
  incr ::checked
  if {[llength $faults] == 0} {
    puts "PASS $item: $detail"
    puts $::report "PASS $item: $detail"
    return
  }
  incr ::failures
  puts "FAIL $item: [join [lrange $faults 0 5] {; }][expr {[llength $faults] > 6 ? { ...} : {}}]"
  puts $::report "FAIL $item: [join $faults {; }]"
}

proc note {line} {
  puts $line
  puts $::report $line
}

proc find {node} {
  while {$::parent($node) != $node} {
    set ::parent($node) $::parent($::parent($node))
    set node $::parent($node)
  }
  return $node
}

proc unite {first second} {
  set first [find $first]
  set second [find $second]
  if {$first != $second} {
    set ::parent($first) $second
  }
}

proc touch {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc bins {box} {
  lassign $box x0 y0 x1 y1
  set size [dbu $::bin_size]
  set keys {}
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

# a shape joins the index under its layer, and its node starts as a piece of its own
proc add_shape {layer_name box} {
  set node [incr ::nodes]
  set ::parent($node) $node
  set ::shape($node) [list $layer_name $box]
  foreach key [bins $box] {
    lappend ::index($layer_name,$key) $node
  }
  return $node
}

proc shapes_at {layer_name x y} {
  set size [dbu $::bin_size]
  set key [expr {$x / $size}],[expr {$y / $size}]
  set found {}
  if {[info exists ::index($layer_name,$key)]} {
    foreach node $::index($layer_name,$key) {
      if {[touch [lindex $::shape($node) 1] [list $x $y $x $y]]} {
        lappend found $node
      }
    }
  }
  return $found
}

proc box_text {box} {
  return [format "(%.2f, %.2f) - (%.2f, %.2f)" {*}[lmap value $box {microns $value}]]
}

# design
read_views
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
note "design $design"

# pieces of each net from the routed database alone
# A piece is a set of special wires, block pins and macro supply pins joined by overlap or by a via. Cells hang on
# the rails and are left to the grid check below.
foreach net_name [list $power_net $ground_net] {
  array unset parent
  array unset shape
  array unset index
  set nodes 0
  set net [$block findNet $net_name]
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}[$box getViaXY]]
      } else {
        add_shape [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pins {}
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend pins [list [add_shape $layer_name $pin_box] $layer_name $pin_box]
    }
  }
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      set sides {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set side [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lappend sides [list [add_shape [$layer getName] $side] [$layer getName] $side]
      }
      # the shapes of one macro pin are joined inside the macro
      foreach side [lrange $sides 1 end] {
        unite [lindex $sides 0 0] [lindex $side 0]
      }
      lappend macro_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $sides]
    }
  }

  # overlaps on one layer, then vias between layers
  foreach key [array names index] {
    set members $index($key)
    for {set i 0} {$i < [llength $members]} {incr i} {
      set first [lindex $members $i]
      for {set j [expr {$i + 1}]} {$j < [llength $members]} {incr j} {
        set second [lindex $members $j]
        if {[find $first] != [find $second] && [touch [lindex $shape($first) 1] [lindex $shape($second) 1]]} {
          unite $first $second
        }
      }
    }
  }
  set open_vias 0
  foreach via $vias {
    lassign $via bottom top x y
    set landed [concat [shapes_at $bottom $x $y] [shapes_at $top $x $y]]
    if {[llength $landed] < 2} {
      incr open_vias
    }
    foreach node [lrange $landed 1 end] {
      unite [lindex $landed 0] $node
    }
  }

  # pieces with their pins and macros
  set pieces [dict create]
  for {set node 1} {$node <= $nodes} {incr node} {
    set root [find $node]
    set box [lindex $shape($node) 1]
    if {![dict exists $pieces $root]} {
      dict set pieces $root [dict create extent $box pin_boxes {} macro_pins {} ring_sides {}]
    }
    lassign [dict get $pieces $root extent] x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    dict set pieces $root extent [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] \
      [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
  }
  foreach pin $pins {
    lassign $pin node layer_name box
    if {$layer_name eq $strap_layer} {
      dict update pieces [find $node] piece {
        dict lappend piece pin_boxes $box
      }
    }
  }
  foreach macro_pin $macro_pins {
    lassign $macro_pin name sides
    dict update pieces [find [lindex $sides 0 0]] piece {
      dict lappend piece macro_pins $name
      foreach side $sides {
        if {[lindex $side 1] eq $strap_layer} {
          dict lappend piece ring_sides [lindex $side 2]
        }
      }
    }
  }
  dict set net_pieces $net_name $pieces
  note "$net_name: [dict size $pieces] pieces, [llength $pins] block pins, [llength $macro_pins] macro pins,\
    [llength $vias] vias, $open_vias vias without a shape on both layers"
}

# met5 crossings of each met4 pin
set feeds [add_chip_feeds]
note [format "feeds: met5 straps every %.1f um for each net, %s from %.1f um and %s from %.1f um, %d crossings" \
  $feed_pitch $power_net $feed_offset $ground_net [expr {$feed_offset + $feed_pitch / 2.0}] [llength $feeds]]

proc crossings {net_name box} {
  set count 0
  foreach feed $::feeds {
    lassign $feed feed_net x y
    if {$feed_net eq $net_name && [touch $box [list [dbu $x] [dbu $y] [dbu $x] [dbu $y]]]} {
      incr count
    }
  }
  return $count
}

foreach net_name [list $power_net $ground_net] {
  set faults {}
  set number 0
  dict for {root piece} [dict get $net_pieces $net_name] {
    incr number
    set pin_boxes [dict get $piece pin_boxes]
    set macro_names [dict get $piece macro_pins]
    set counts [lmap pin_box $pin_boxes {crossings $net_name $pin_box}]
    set best [expr {[llength $counts] ? [tcl::mathfunc::max {*}$counts] : 0}]
    set holder [expr {[llength $macro_names] ? [join $macro_names {, }] : "core grid"}]
    note [format "%s piece %d: %s, %s, %d %s pins, crossings %s" $net_name $number $holder \
      [box_text [dict get $piece extent]] [llength $pin_boxes] $strap_layer \
      [expr {[llength $counts] ? [join $counts /] : "none"}]]
    if {[llength $pin_boxes] == 0} {
      lappend faults "piece $number ($holder) has no $strap_layer block pin"
    } elseif {$best < $least_crossings} {
      lappend faults "piece $number ($holder) has no $strap_layer pin that $least_crossings straps cross, at most $best"
    }
    foreach side [dict get $piece ring_sides] {
      set count [expr {[lsearch -exact $pin_boxes $side] >= 0 ? [crossings $net_name $side] : 0}]
      if {$count < $least_crossings} {
        lappend faults "ring side [box_text $side] of $holder has $count crossings, not $least_crossings"
      }
    }
  }
  verdict "$net_name pieces" $faults "each of [dict size [dict get $net_pieces $net_name]] pieces has a $strap_layer pin\
    that $least_crossings or more straps cross, and so has every SRAM ring side"
}

# every shape and cell joined through the chip's feeds
foreach net_name [list $power_net $ground_net] {
  set faults {}
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend faults "the grid with the chip's feeds is not one piece: $message"
  }
  verdict "$net_name joined" $faults "all shapes and cells of $net_name connect to the chip's feeds"
}

set result [expr {$failures ? "FAIL: $failures of $checked checks" : "PASS"}]
note "SUPPLIES $result"
close $report
exit [expr {$failures ? 1 : 0}]
