source [file join [file dirname [info script]] settings.tcl]

# a speed grade's own settings, over the release's
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# the layout tool's own commands, from the file that the make include names
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc read_views {{liberty_files ""}} {
  if {$liberty_files eq ""} {
    set liberty_files $::env(LIBERTY_FILES)
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $liberty_files {
    read_liberty $lib
  }
}

# an sdc line that matches nothing only warns, so any warning while reading stops the run
proc read_constraints {{sdc_files ""}} {
  if {$sdc_files eq ""} {
    set sdc_files $::env(FLOW_SDC)
  }
  foreach sdc $sdc_files {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {$failed} {
      error "$sdc: $message"
    }
    if {[regexp -line {^.*(WARNING|ERROR).*$} $output line]} {
      error "$sdc does not read cleanly: $line"
    }
  }
  set_wire_values
  set_dont_use $::dont_use_cells
}

# sessions with both corners give each its own values, the others take the slow corner's
proc set_wire_values {{overlay {}}} {
  set corners [expr {[info exists ::corner_session] ? $::timing_corners : {slow}}]
  foreach corner $corners {
    set corner_option [expr {[info exists ::corner_session] ? [list -corner $corner] : {}}]
    set layers [dict get $::layer_rc $corner]
    if {[dict exists $overlay $corner]} {
      set layers [dict merge $layers [dict get $overlay $corner]]
    }
    dict for {layer values} $layers {
      lassign $values resistance capacitance
      set_layer_rc {*}$corner_option -layer $layer -resistance [expr {$resistance / 1000.0}] \
        -capacitance [expr {$capacitance / 1000.0}]
    }
    dict for {via resistance} [dict get $::via_resistance $corner] {
      set_layer_rc {*}$corner_option -via $via -resistance [expr {$resistance / 1000.0}]
    }
    set_wire_rc {*}$corner_option -signal -layers {met1 met2}
    set_wire_rc {*}$corner_option -clock -layers {met3 met4}
  }
}

proc load_stage {stage {liberty_files ""}} {
  read_views $liberty_files
  read_db $::results_dir/$stage.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# the stages from the clock tree on time both corners in one session
proc load_timing_stage {stage} {
  set ::corner_session 1
  define_corners {*}$::timing_corners
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach corner $::timing_corners {
    foreach lib $::env([string toupper $corner]_LIBERTY_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::results_dir/$stage.odb
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# extracted parasitics of each corner, from the kit's rules for its wire corner
proc extract_corners {prefix} {
  foreach {corner rc} $::rc_rules {
    extract_parasitics -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
    write_spef $::results_dir/${prefix}_$corner.spef
  }
  foreach corner $::timing_corners {
    read_spef -corner $corner $::results_dir/${prefix}_$corner.spef
  }
}

proc report_corners {file_name} {
  set report [open $file_name w]
  foreach corner $::timing_corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%s setup %.3f ns tns %.3f ns hold %.3f ns tns %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $report
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
}

proc sram_instances {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] >= 0} {
      lappend srams $inst
    }
  }
  return $srams
}

proc scan_master_name {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> library cell]} {
    return ${library}s$cell
  }
  return ""
}

# the first stage of srp_sync and srp_reset_sync drives only the second stage, whose name differs in the stage number
# With through_buffers, the second stage may sit behind buffers that a repair put on the first stage's output.
proc is_synchronizer_input {inst {through_buffers 0}} {
  set name [$inst getName]
  if {![regexp {(^|[./])stage1(\W|$)} $name]} {
    return 0
  }
  set second [regsub {(^|[./])stage1(\W|$)} $name {\1stage2\2}]
  set nets [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth <= ($through_buffers ? 4 : 0)} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$load getName] eq $second && [[$iterm getMTerm] getName] eq "D"} {
          return 1
        }
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*)_\d+$} [[$load getMaster] getName]]} {
          lappend next [driven_net $load]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {[string trim $output] ne ""} {
    error "constraints leave endpoints or registers unchecked"
  }
}

# the chip's met5 straps land on the met4 pins of both supplies, feed_pitch apart for each
# these models of them are drawn only in checking sessions and never saved, because the block itself stops at met4
proc add_chip_feeds {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set met4 [$tech findLayer met4]
  set met5 [$tech findLayer met5]
  set via [$tech findVia M4M5_PR]
  set die [$block getDieArea]
  set half_width [dbu 0.8]
  set feeds {}
  foreach net_name [list $::power_net $::ground_net] offset [list $::feed_offset [expr {$::feed_offset + $::feed_pitch / 2.0}]] {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set pins {}
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $met4} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    for {set y [dbu $offset]} {$y < [$die yMax]} {incr y [dbu $::feed_pitch]} {
      set crossings {}
      foreach pin $pins {
        lassign $pin x_min y_min x_max y_max
        if {$y - $half_width >= $y_min && $y + $half_width <= $y_max} {
          lappend crossings [list [expr {($x_min + $x_max) / 2}] [expr {$x_max - $x_min}]]
        }
      }
      if {[llength $crossings] == 0} {
        continue
      }
      odb::dbSBox_create $wire $met5 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}] STRIPE
      foreach crossing $crossings {
        lassign $crossing x width
        odb::dbSBox_create $wire $via $x $y STRIPE
        lappend feeds [list $net_name [microns $x] [microns $y] [microns $width]]
      }
    }
  }
  return $feeds
}

proc check_supplies {args} {
  add_chip_feeds
  foreach net_name [list $::power_net $::ground_net] {
    check_power_grid -net $net_name {*}$args
  }
}

# cells that carry a clock on to further clock pins
proc clock_tree_cell {inst} {
  set master_name [[$inst getMaster] getName]
  foreach pattern $::clock_gate_masters {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
  return [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the trunk runs from the root buffer beside the clock pin to the inputs of the cells that drive registers and macros,
# so a trunk net reaches tree cells alone
proc clock_trunk_nets {clock_port} {
  set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set frontier {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [clock_tree_cell [$iterm getInst]]} {
      lappend frontier [driven_net [$iterm getInst]]
    }
  }
  set trunk {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[clock_tree_cell [$iterm getInst]]} {
          lappend next [driven_net [$iterm getInst]]
        } else {
          incr sinks
        }
      }
      if {$sinks == 0 && [llength [$net getBTerms]] == 0} {
        lappend trunk $net
      }
    }
    set frontier $next
  }
  return $trunk
}

# detailed routing, then rounds of antenna repair, each routed again because the routed wires break rules that the
# global routes did not, then rounds of trunk repair
proc route_detailed {drc_report} {
  lassign [split $::signal_layers -] bottom top
  set route_options [list -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1]
  detailed_route {*}$route_options -or_seed $::route_seed
  for {set round 1} {$round <= $::antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $::diode_cell -ratio_margin $::antenna_margin
    detailed_route {*}$route_options -or_seed $::route_seed
  }
  repair_trunk_routes $route_options
}

# pieces of trunk wire below the trunk layers or narrower than the rule, further from every pin of their net than the
# access reach, as a list of {net pieces pins}, with each piece as {layer x0 y0 x1 y1} and each pin as its box
proc trunk_route_faults {} {
  set widths [dict create]
  foreach {layer_name width} $::trunk_ndr_width {
    dict set widths $layer_name [dbu $width]
  }
  set reach [dbu $::trunk_access_reach]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set faults {}
  foreach name [trunk_net_names] {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      set box [$iterm getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set pieces {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer_name [[$shape getTechLayer] getName]
        if {[dict exists $widths $layer_name] && min([$shape getDX], [$shape getDY]) >= [dict get $widths $layer_name]} {
          continue
        }
        set piece [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set overhang [tcl::mathfunc::min {*}[lmap pin $pins {
          lassign $pin x0 y0 x1 y1
          expr {max($x0 - [$shape xMin], [$shape xMax] - $x1, $y0 - [$shape yMin], [$shape yMax] - $y1, 0)}
        }]]
        if {$overhang > $reach} {
          lappend pieces $piece
        }
      }
    }
    if {[llength $pieces]} {
      lappend faults [list $net $pieces $pins]
    }
  }
  return [concat $faults [trunk_spacing_faults]]
}

# full-width pieces of trunk wire closer to a trunk wire of another net than the rule's spacing, in the same form
# The router keeps the rule's spacing along the side of a wide wire, but two wide wires that end on one track can
# stand closer, so the shorter piece of each such pair is reported against its net.
proc trunk_spacing_faults {} {
  set spacing [dict create]
  foreach {layer_name value} $::trunk_ndr_spacing {
    dict set spacing $layer_name [dbu $value]
  }
  set bucket [dbu 10.0]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set pieces {}
  foreach name [trunk_net_names] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || ![dict exists $spacing [[$shape getTechLayer] getName]]} {
          continue
        }
        lappend pieces [list $net [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set index 0
  foreach piece $pieces {
    lassign $piece net layer_name x0 y0 x1 y1
    for {set ix [expr {$x0 / $bucket}]} {$ix <= $x1 / $bucket} {incr ix} {
      for {set iy [expr {$y0 / $bucket}]} {$iy <= $y1 / $bucket} {incr iy} {
        lappend grid($layer_name,$ix,$iy) $index
      }
    }
    incr index
  }
  set close [dict create]
  set index 0
  foreach piece $pieces {
    lassign $piece net layer_name x0 y0 x1 y1
    set limit [dict get $spacing $layer_name]
    set candidates {}
    for {set ix [expr {($x0 - $limit) / $bucket}]} {$ix <= ($x1 + $limit) / $bucket} {incr ix} {
      for {set iy [expr {($y0 - $limit) / $bucket}]} {$iy <= ($y1 + $limit) / $bucket} {incr iy} {
        if {[info exists grid($layer_name,$ix,$iy)]} {
          lappend candidates {*}$grid($layer_name,$ix,$iy)
        }
      }
    }
    foreach other [lsort -integer -unique $candidates] {
      lassign [lindex $pieces $other] other_net other_layer ox0 oy0 ox1 oy1
      if {$other <= $index || $other_net eq $net} {
        continue
      }
      set dx [expr {max($ox0 - $x1, $x0 - $ox1, 0)}]
      set dy [expr {max($oy0 - $y1, $y0 - $oy1, 0)}]
      if {hypot($dx, $dy) >= $limit} {
        continue
      }
      set shorter [expr {max($x1 - $x0, $y1 - $y0) <= max($ox1 - $ox0, $oy1 - $oy0) ? $piece : [lindex $pieces $other]}]
      dict lappend close [lindex $shorter 0] [lrange $shorter 1 end]
    }
    incr index
  }
  set faults {}
  dict for {net net_pieces} $close {
    set pins [lmap iterm [$net getITerms] {
      set box [$iterm getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    lappend faults [list $net [lsort -unique $net_pieces] $pins]
  }
  return $faults
}

# the parts of a piece of wire that lie beyond the access reach of every pin
proc beyond_pins {piece pins} {
  lassign $piece layer_name x0 y0 x1 y1
  set reach [dbu $::trunk_access_reach]
  set parts [list [list $x0 $y0 $x1 $y1]]
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set px0 [expr {$px0 - $reach}]
    set py0 [expr {$py0 - $reach}]
    set px1 [expr {$px1 + $reach}]
    set py1 [expr {$py1 + $reach}]
    set remaining {}
    foreach part $parts {
      lassign $part a0 b0 a1 b1
      if {$a1 <= $px0 || $a0 >= $px1 || $b1 <= $py0 || $b0 >= $py1} {
        lappend remaining $part
        continue
      }
      if {$a1 - $a0 >= $b1 - $b0} {
        if {$a0 < $px0} {
          lappend remaining [list $a0 $b0 $px0 $b1]
        }
        if {$a1 > $px1} {
          lappend remaining [list $px1 $b0 $a1 $b1]
        }
      } else {
        if {$b0 < $py0} {
          lappend remaining [list $a0 $b0 $a1 $py0]
        }
        if {$b1 > $py1} {
          lappend remaining [list $a0 $py1 $a1 $b1]
        }
      }
    }
    set parts $remaining
  }
  return $parts
}

# the pin box that a piece of wire reaches out of least
proc nearest_pin {piece pins} {
  lassign $piece layer_name x0 y0 x1 y1
  set nearest ""
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set overhang [expr {max($px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1, 0)}]
    if {$nearest eq "" || $overhang < $least} {
      set nearest $pin
      set least $overhang
    }
  }
  return $nearest
}

# other signal nets with a wire or via on the layer of a failing piece, within the access reach of it
# Trunk nets that keep the rule are left in place, since routing them again only moves the crowding, unless no other
# net lies there: a piece that stands too close to another trunk net's wire is then routed again with that net.
proc trunk_fault_neighbours {faults {with_trunks 0}} {
  set reach [dbu $::trunk_access_reach]
  set windows {}
  set failing {}
  foreach fault $faults {
    lassign $fault net pieces
    lappend failing [$net getName]
    foreach piece $pieces {
      lassign $piece layer_name x0 y0 x1 y1
      lappend windows [list $layer_name [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set neighbours {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $failing [$net getName]] >= 0} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {!$with_trunks && $rule ne "NULL" && [$rule getName] eq $::trunk_ndr_name} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    set near {}
    foreach window $windows {
      lassign $window layer_name x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend near $window
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    set close 0
    $paths begin $wire
    while {!$close && [$paths getNextPath $path]} {
      while {!$close && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer_names [expr {$via eq "NULL" ? {} : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
          set layer_names [list [[$shape getTechLayer] getName]]
        }
        foreach window $near {
          lassign $window layer_name x0 y0 x1 y1
          if {[lsearch -exact $layer_names $layer_name] >= 0 && [$shape xMax] > $x0 && [$shape xMin] < $x1 \
            && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set close 1
          }
        }
      }
    }
    if {$close} {
      lappend neighbours $net
    }
  }
  return $neighbours
}

# rounds of trunk repair
# A net that leaves the trunk rule is routed again with a new seed while its failing pieces are blocked on their own
# layer, so that the router has to take another way there. A net that fails again is routed together with the nets
# whose wires crowd its failing pieces, since those hold the tracks that a wide wire needs there. Each round's
# blockages are removed once it has routed, because blockages kept from round to round crowded the pins of other trunk
# nets and made the repair diverge.
proc repair_trunk_routes {route_options} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set blockages {}
  set failed {}
  set faults [trunk_route_faults]
  for {set round 1} {$round <= $::trunk_repair_rounds && [llength $faults] > 0} {incr round} {
    puts "trunk repair round $round: [llength $faults] trunk nets leave the rule: [lmap fault $faults {[lindex $fault 0] getName}]"
    foreach fault $faults {
      lassign $fault net pieces
      foreach piece $pieces {
        lassign $piece layer_name x0 y0 x1 y1
        puts [format "trunk repair round %d: %s %s %.2f x %.2f um at (%.2f %.2f)" $round [$net getName] $layer_name \
          [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] [microns $x0] [microns $y0]]
      }
    }
    set repeated {}
    foreach fault $faults {
      if {[lsearch -exact $failed [[lindex $fault 0] getName]] >= 0} {
        lappend repeated $fault
      }
    }
    # a repeated spacing fault lies against another trunk wire, which is routed again with it
    set spacing {}
    set width {}
    foreach fault $repeated {
      set full 1
      foreach piece [lindex $fault 1] {
        lassign $piece layer_name x0 y0 x1 y1
        if {![dict exists $::trunk_ndr_width $layer_name] || min($x1 - $x0, $y1 - $y0) < [dbu [dict get $::trunk_ndr_width $layer_name]]} {
          set full 0
        }
      }
      if {$full} {
        lappend spacing $fault
      } else {
        lappend width $fault
      }
    }
    set neighbours [expr {[llength $width] ? [trunk_fault_neighbours $width] : {}}]
    if {[llength $width] && [llength $neighbours] == 0} {
      set neighbours [trunk_fault_neighbours $width 1]
    }
    if {[llength $spacing]} {
      set neighbours [lsort -unique [concat $neighbours [trunk_fault_neighbours $spacing 1]]]
    }
    puts "trunk repair round $round: [llength $neighbours] neighbouring nets routed again with [llength $repeated] repeated failures"
    foreach net $neighbours {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach fault $faults {
      lassign $fault net pieces pins
      lappend failed [$net getName]
      foreach piece $pieces {
        set layer [$tech findLayer [lindex $piece 0]]
        set parts [beyond_pins $piece $pins]
        # a jumper between two pins lies within reach of one or the other along its whole length
        if {[llength $parts] == 0} {
          set parts [beyond_pins $piece [list [nearest_pin $piece $pins]]]
        }
        foreach part $parts {
          lappend blockages [odb::dbObstruction_create $block $layer {*}$part]
        }
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_options -or_seed [expr {$::route_seed + $round}]
    if {[check_antennas] > 0} {
      repair_antennas $::diode_cell -ratio_margin $::antenna_margin
      detailed_route {*}$route_options -or_seed [expr {$::route_seed + $round}]
    }
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    set blockages {}
    set faults [trunk_route_faults]
  }
  puts "trunk repair: [llength $faults] trunk nets leave the rule"
}

# supply straps on the strap layer, outside the srams
proc supply_straps {} {
  set layer [[[ord::get_db] getTech] findLayer $::strap_layer]
  set srams [lmap inst [sram_instances] {$inst getBBox}]
  set straps {}
  foreach net_name [list $::power_net $::ground_net] {
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set inside 0
        foreach sram $srams {
          if {[$box xMin] >= [$sram xMin] && [$box xMax] <= [$sram xMax] && [$box yMin] >= [$sram yMin] && [$box yMax] <= [$sram yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $straps
}

# areas that cells on trunk nets keep out of
# The trunk cannot cross two straps of both supplies that stand closer than its width and spacing on both sides, since
# their via stacks leave no met3 track at the trunk's spacing. Where such a pair runs beside an sram on one side only,
# the strip on the sram's side is kept out too, because the sram's pin wires fill its met4 and the trunk would detour.
# A core edge within the same reach closes the strip on its own side as well, because a cell there can only be
# reached across the pair.
proc trunk_keepouts {} {
  set core [[ord::get_db_block] getCoreArea]
  set clearance [dbu $::trunk_strap_clearance]
  set pair_gap [dbu [expr {[dict get $::trunk_ndr_width met3] + 2 * [dict get $::trunk_ndr_spacing met3]}]]
  set reach [dbu $::macro_channel]
  set srams [lmap inst [sram_instances] {$inst getBBox}]
  set straps [supply_straps]
  set keepouts {}
  foreach strap $straps {
    lassign $strap net_name x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  }
  foreach left $straps {
    lassign $left left_net lx0 ly0 lx1 ly1
    foreach right $straps {
      lassign $right right_net rx0 ry0 rx1 ry1
      set y0 [expr {max($ly0, $ry0)}]
      set y1 [expr {min($ly1, $ry1)}]
      if {$left_net eq $right_net || $rx0 < $lx1 || $rx0 - $lx1 >= $pair_gap || $y1 <= $y0} {
        continue
      }
      set x0 [expr {$lx0 - $clearance}]
      set x1 [expr {$rx1 + $clearance}]
      set sram_left ""
      set sram_right ""
      foreach sram $srams {
        if {[$sram yMax] <= $y0 || [$sram yMin] >= $y1} {
          continue
        }
        if {[$sram xMin] >= $x1 && [$sram xMin] - $x1 <= $reach} {
          set sram_right [$sram xMin]
        }
        if {[$sram xMax] <= $x0 && $x0 - [$sram xMax] <= $reach} {
          set sram_left [$sram xMax]
        }
      }
      set edge_left [expr {$sram_left eq "" && $x0 - [$core xMin] <= $reach}]
      set edge_right [expr {$sram_right eq "" && [$core xMax] - $x1 <= $reach}]
      if {$sram_right ne "" && $sram_left eq ""} {
        set x1 $sram_right
      }
      if {$sram_left ne "" && $sram_right eq ""} {
        set x0 $sram_left
      }
      if {$edge_left} {
        set x0 [$core xMin]
      }
      if {$edge_right} {
        set x1 [$core xMax]
      }
      lappend keepouts [list $x0 [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]]
    }
  }
  return $keepouts
}

# moves each cell that touches a keep-out to the nearest free sites outside every keep-out, in its own row or in a row
# above or below, clear of fixed cells and at least the padding away from the other cells, and returns the cells moved
proc move_out_of_keepouts {cells keepouts} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [expr {$::trunk_cell_padding * $site}]
  set taken [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $margin $inst]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] 0 $inst]
    }
  }
  set rows [dict create]
  set orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }
  set moved {}
  foreach inst $cells {
    set box [$inst getBBox]
    set y [$box yMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    set touched 0
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$y1 > $y && $y0 < [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
        set touched 1
      }
    }
    if {!$touched} {
      continue
    }
    set found ""
    set best 0
    foreach row_y [lsort -integer -command [list nearer $y] [dict keys $rows]] {
      set distance [expr {abs($row_y - $y)}]
      if {$distance > $::trunk_cell_row_search * $row_height || ($found ne "" && $distance >= $best)} {
        break
      }
      set spans {}
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y1 > $row_y && $y0 < $row_y + $row_height} {
          lappend spans [list $x0 $x1]
        }
      }
      for {set step [expr {$row_y == $y ? 1 : 0}]} {$step <= $::trunk_cell_search} {incr step} {
        if {$found ne "" && $distance + $step * $site >= $best} {
          break
        }
        set free_x ""
        foreach direction {-1 1} {
          set x [expr {[$box xMin] + $direction * $step * $site}]
          set free 0
          foreach row [dict get $rows $row_y] {
            lassign $row row_x0 row_x1
            if {$x >= $row_x0 && $x + $width <= $row_x1} {
              set free 1
            }
          }
          foreach span $spans {
            lassign $span x0 x1
            if {$x + $width > $x0 && $x < $x1} {
              set free 0
            }
          }
          foreach other [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
            lassign $other x0 x1 gap other_inst
            if {$other_inst ne $inst && $x < $x1 + $gap && $x + $width > $x0 - $gap} {
              set free 0
            }
          }
          if {$free} {
            set free_x $x
            break
          }
        }
        if {$free_x ne ""} {
          set found [list $free_x $row_y]
          set best [expr {$distance + $step * $site}]
          break
        }
      }
    }
    if {$found eq ""} {
      puts "no free sites for [$inst getName] clear of the straps"
      continue
    }
    lassign $found x row_y
    $inst setOrient [dict get $orients $row_y]
    set box [$inst getBBox]
    lassign [$inst getLocation] x_origin y_origin
    $inst setLocation [expr {$x_origin + $x - [$box xMin]}] [expr {$y_origin + $row_y - [$box yMin]}]
    dict lappend taken $row_y [list $x [expr {$x + $width}] $margin $inst]
    lappend moved $inst
  }
  return $moved
}

proc nearer {y a b} {
  return [expr {abs($a - $y) - abs($b - $y)}]
}

proc placed_trunk_cells {} {
  set cells {}
  foreach net [trunk_net_names] {
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
      if {[[$iterm getInst] getPlacementStatus] eq "PLACED"} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return [lsort -unique $cells]
}

# the moved cells hold their new sites while the others make room, since the legalizer would otherwise bring some back
proc clear_trunk_keepouts {cells keepouts} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set moved [move_out_of_keepouts $cells $keepouts]
    puts "trunk cells, pass $pass: [llength $moved] of [llength $cells] moved off the straps"
    if {[llength $moved] == 0} {
      break
    }
    foreach inst $moved {
      $inst setPlacementStatus FIRM
    }
    detailed_placement
    foreach inst $moved {
      $inst setPlacementStatus PLACED
    }
  }
}

# trunk cells that a later legalization puts back into the keep-outs
# Each legalization after the tree stage's moves makes room for new and resized cells from the cells' current sites, and
# it can push a trunk cell back beside a strap, so with trunk_keepouts_held the stages run the same moves after it.
proc hold_trunk_keepouts {} {
  if {$::trunk_keepouts_held} {
    clear_trunk_keepouts [placed_trunk_cells] [trunk_keepouts]
  }
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# set_routing_layers -clock asks for the trunk layers already, and a router that can also hold single nets to them is
# told so by its own command
proc keep_trunk_layers {} {
  if {[info procs hold_net_layers] ne ""} {
    hold_net_layers [trunk_net_names] $::clock_layers
  }
}

proc trunk_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::trunk_ndr_name} {
      lappend names [$net getName]
    }
  }
  return $names
}
