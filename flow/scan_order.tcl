namespace eval scan_order {
  variable repeater_kinds [dict create]
}

# buffer, inverter or nothing, from the timing library
proc scan_order::repeater_kind {inst} {
  variable repeater_kinds
  set master_name [[$inst getMaster] getName]
  if {![dict exists $repeater_kinds $master_name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    set kind ""
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
      set kind inverter
    }
    dict set repeater_kinds $master_name $kind
  }
  return [dict get $repeater_kinds $master_name]
}

proc scan_order::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# scan inputs and the chain end that a net reaches through buffers and inverters, each with its polarity
proc scan_order::scan_loads {net chain_end {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {$bterm eq $chain_end} {
      lappend found [list $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$iterm eq $chain_end || [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list $iterm $inverted]
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    set output [driven_net $inst]
    if {$kind ne "" && $output ne "NULL"} {
      lappend found {*}[scan_loads $output $chain_end [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
    }
  }
  return $found
}

# a chain as stitched, from the net behind scan_in (after its input buffer) to scan_out (or its output buffer's input)
proc scan_order::trace_chain {index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
    error "scan chain $index has no connected scan_in or scan_out port"
  }

  set start [$scan_in getNet]
  set loads [lmap iterm [$start getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [repeater_kind [[lindex $loads 0] getInst]] eq "buffer"} {
    set start [driven_net [[lindex $loads 0] getInst]]
  }

  set chain_end $scan_out
  set out_net [$scan_out getNet]
  set driver [$out_net getFirstOutput]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$driver ne "NULL" && [llength $loads] == 0 && [repeater_kind [$driver getInst]] eq "buffer"} {
    set chain_end [input_iterm [$driver getInst]]
  }

  set flops {}
  set seen [dict create]
  set net $start
  while {1} {
    set found [scan_loads $net $chain_end]
    if {[llength $found] != 1} {
      error "scan chain $index: net [$net getName] reaches [llength $found] scan inputs"
    }
    lassign [lindex $found 0] load inverted
    if {$inverted} {
      error "scan chain $index: net [$net getName] reaches [[$load getInst] getName] inverted"
    }
    if {$load eq $chain_end} {
      break
    }
    set inst [$load getInst]
    if {[dict exists $seen $inst]} {
      error "scan chain $index closes on itself at [$inst getName]"
    }
    dict set seen $inst 1
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan chain $index ends at [$inst getName], whose Q is open"
    }
  }
  return [list $start $chain_end $flops]
}

# clock tree below a port, with the cells above each net
proc scan_order::walk_tree {clock net path} {
  variable domain
  variable children
  variable sinks
  variable paths
  dict set paths $net $path
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_tree_cell $inst]} {
      set output [driven_net $inst]
      if {$output ne "NULL"} {
        dict lappend children $net $output
        walk_tree $clock $output [linsert $path end $inst]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
      if {[dict exists $domain $inst]} {
        error "[$inst getName] is clocked by [dict get $domain $inst] and $clock"
      }
      dict set domain $inst $clock
      dict lappend sinks $net $inst
    }
  }
}

# flop count and location sums below each net
proc scan_order::weigh_tree {net} {
  variable children
  variable sinks
  variable weights
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [expr {[dict exists $sinks $net] ? [dict get $sinks $net] : {}}] {
    lassign [$inst getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  foreach child [expr {[dict exists $children $net] ? [dict get $children $net] : {}}] {
    lassign [weigh_tree $child] child_count child_x child_y
    incr count $child_count
    incr sum_x $child_x
    incr sum_y $child_y
  }
  dict set weights $net [list $count $sum_x $sum_y]
  return [list $count $sum_x $sum_y]
}

proc scan_order::distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc scan_order::nearest {entries x y} {
  set nearest 0
  set best ""
  set index 0
  foreach entry $entries {
    set gap [distance $x $y [lindex $entry 1] [lindex $entry 2]]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set nearest $index
    }
    incr index
  }
  return $nearest
}

proc scan_order::gap {first second} {
  return [distance [lindex $first 1] [lindex $first 2] [lindex $second 1] [lindex $second 2]]
}

# a path over entries {object x y} from a point towards a target, first as a nearest-neighbour walk, then shortened
# by reversing stretches of it (2-opt)
proc scan_order::walk {entries x y target_x target_y} {
  set points [list [list {} $x $y]]
  while {[llength $entries]} {
    set index [nearest $entries $x $y]
    lappend points [lindex $entries $index]
    lassign [lrange [lindex $entries $index] 1 2] x y
    set entries [lreplace $entries $index $index]
  }
  lappend points [list {} $target_x $target_y]
  set count [llength $points]
  set shorter 1
  while {$shorter} {
    set shorter 0
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set before [lindex $points [expr {$i - 1}]]
        set after [lindex $points [expr {$j + 1}]]
        if {[gap $before [lindex $points $j]] + [gap [lindex $points $i] $after] <
            [gap $before [lindex $points $i]] + [gap [lindex $points $j] $after]} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set shorter 1
        }
      }
    }
  }
  return [lrange $points 1 end-1]
}

# depth-first order of the flops below a net, as the ordered flops and the point where they end
# The walk enters from a point and heads for a target, the centre of what follows it. The flops on the net and the
# branches below it are ordered by their centres, and the flops on one net by their locations.
proc scan_order::tree_order {net x y target_x target_y} {
  variable children
  variable sinks
  variable weights
  set items {}
  set flops [expr {[dict exists $sinks $net] ? [dict get $sinks $net] : {}}]
  if {[llength $flops]} {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [$inst getLocation] flop_x flop_y
      incr sum_x $flop_x
      incr sum_y $flop_y
    }
    lappend items [list [list flops $flops] [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  }
  foreach child [expr {[dict exists $children $net] ? [dict get $children $net] : {}}] {
    lassign [dict get $weights $child] count sum_x sum_y
    if {$count > 0} {
      lappend items [list [list branch $child] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }

  set items [walk $items $x $y $target_x $target_y]
  set order {}
  foreach item $items next [lrange $items 1 end] {
    lassign [lindex $item 0] kind content
    if {$next eq ""} {
      lassign [list $target_x $target_y] next_x next_y
    } else {
      lassign [lrange $next 1 2] next_x next_y
    }
    if {$kind eq "branch"} {
      lassign [tree_order $content $x $y $next_x $next_y] branch_order x y
      lappend order {*}$branch_order
      continue
    }
    set entries [lmap inst $content {
      lassign [$inst getLocation] flop_x flop_y
      list $inst $flop_x $flop_y
    }]
    foreach entry [walk $entries $x $y $next_x $next_y] {
      lassign $entry inst x y
      lappend order $inst
    }
  }
  return [list $order $x $y]
}

# the centre of a port, or of the cell of a pin
proc scan_order::point_of {object} {
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order::driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  return [point_of $driver]
}

# how much of their clock path two flops share: leaf, gate, trunk or root
proc scan_order::shared_branch {first second} {
  variable paths
  set first_net [[$first findITerm CLK] getNet]
  set second_net [[$second findITerm CLK] getNet]
  if {$first_net eq $second_net} {
    return leaf
  }
  set first_path [dict get $paths $first_net]
  set second_path [dict get $paths $second_net]
  set common 0
  set gate 0
  foreach first_cell $first_path second_cell $second_path {
    if {$first_cell ne $second_cell} {
      break
    }
    incr common
    foreach pattern $::clock_gate_masters {
      if {[string match $pattern [[$first_cell getMaster] getName]]} {
        set gate 1
      }
    }
  }
  if {$gate} {
    return gate
  }
  return [expr {$common > 1 ? "trunk" : "root"}]
}

# a port buffer is held against the repairs, which would also refuse this change, so it is released for the move
proc scan_order::reconnect {term net} {
  if {[string match *dbBTerm $term]} {
    $term disconnect
    $term connect $net
    return
  }
  set inst [$term getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $term disconnect
  $term connect $net
  $inst setDoNotTouch $held
}

# removes a net that drives nothing and the buffers or inverters that fed only it
proc scan_order::remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return 0
  }
  set inst [$driver getInst]
  if {[repeater_kind $inst] eq "" || [$inst isDoNotTouch]} {
    return 0
  }
  set input [[input_iterm $inst] getNet]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
  return [expr {1 + ($input eq "NULL" ? 0 : [remove_unloaded $input])}]
}

proc restitch_scan_chains {chain_report link_report} {
  set block [ord::get_db_block]
  set scan_order::domain [dict create]
  set scan_order::children [dict create]
  set scan_order::sinks [dict create]
  set scan_order::paths [dict create]
  set scan_order::weights [dict create]

  # chains as stitched
  set chain_count [llength $::chain_clocks]
  set chains {}
  set chained [dict create]
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [scan_order::trace_chain $index] start chain_end flops
    foreach inst $flops {
      if {[dict exists $chained $inst]} {
        error "[$inst getName] lies on scan chains [dict get $chained $inst] and $index"
      }
      dict set chained $inst $index
    }
    lappend chains [list $start $chain_end $flops]
  }
  if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    error "scan_in\[$chain_count\] has no chain clock"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $chained $inst]} {
      error "scan flop [$inst getName] lies on no chain"
    }
  }

  # clock domains and paths
  foreach clock [lsort -unique $::chain_clocks] {
    set port_net [[$block findBTerm $clock] getNet]
    scan_order::walk_tree $clock $port_net {}
    scan_order::weigh_tree $port_net
  }
  set index 0
  foreach chain $chains clock $::chain_clocks {
    foreach inst [lindex $chain 2] {
      if {![dict exists $scan_order::domain $inst]} {
        error "scan flop [$inst getName] of chain $index is on no chain clock's tree"
      }
      if {[dict get $scan_order::domain $inst] ne $clock} {
        error "scan flop [$inst getName] of chain $index is clocked by [dict get $scan_order::domain $inst], not $clock"
      }
    }
    incr index
  }

  # new order
  # Each domain's tree order is cut into its chains in chain order with their lengths as stitched, and each piece
  # runs in the direction that brings its ends nearer to its ports.
  set members [dict create]
  foreach clock [lsort -unique $::chain_clocks] {
    set indices [lsearch -all -exact $::chain_clocks $clock]
    lassign [scan_order::driver_point [lindex $chains [lindex $indices 0] 0]] x y
    lassign [scan_order::point_of [lindex $chains [lindex $indices end] 1]] target_x target_y
    set order [lindex [scan_order::tree_order [[$block findBTerm $clock] getNet] $x $y $target_x $target_y] 0]
    set total [tcl::mathop::+ {*}[lmap index $indices {llength [lindex $chains $index 2]}]]
    if {[llength $order] != $total} {
      error "$clock: [llength $order] flops on the tree, $total on its chains"
    }
    set first 0
    foreach index $indices {
      lassign [lindex $chains $index] start chain_end flops
      set last [expr {$first + [llength $flops] - 1}]
      set piece [lrange $order $first $last]
      set first [expr {$last + 1}]
      lassign [scan_order::driver_point $start] in_x in_y
      lassign [scan_order::point_of $chain_end] out_x out_y
      lassign [[lindex $piece 0] getLocation] head_x head_y
      lassign [[lindex $piece end] getLocation] tail_x tail_y
      set forward [expr {[scan_order::distance $in_x $in_y $head_x $head_y] + [scan_order::distance $tail_x $tail_y $out_x $out_y]}]
      set backward [expr {[scan_order::distance $in_x $in_y $tail_x $tail_y] + [scan_order::distance $head_x $head_y $out_x $out_y]}]
      if {$backward < $forward} {
        set piece [lreverse $piece]
      }
      if {[is_synchronizer_input [lindex $piece end] 1]} {
        set position [expr {[llength $piece] - 2}]
        while {$position >= 0 && [is_synchronizer_input [lindex $piece $position] 1]} {
          incr position -1
        }
        if {$position < 0} {
          error "every flop of chain $index is a synchronizer input"
        }
        set tail [lindex $piece end]
        lset piece end [lindex $piece $position]
        lset piece $position $tail
      }
      dict set members $index $piece
    }
  }

  # rewire
  set stale {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $chains $index] start chain_end
    set previous $start
    foreach inst [dict get $members $index] {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne $previous} {
        lappend stale [[$scan_data getNet] getName]
        scan_order::reconnect $scan_data $previous
      }
      set previous [[$inst findITerm Q] getNet]
    }
    if {[$chain_end getNet] ne $previous} {
      lappend stale [[$chain_end getNet] getName]
      scan_order::reconnect $chain_end $previous
    }
  }
  set removed 0
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [scan_order::remove_unloaded $net]
    }
  }

  # check
  for {set index 0} {$index < $chain_count} {incr index} {
    if {[lindex [scan_order::trace_chain $index] 2] ne [dict get $members $index]} {
      error "scan chain $index does not trace as restitched"
    }
  }

  # reports
  set report [open $chain_report w]
  puts $report "chain clock flops first last"
  set links [open $link_report w]
  puts $links "chain clock links leaf gate trunk root"
  set totals [dict create leaf 0 gate 0 trunk 0 root 0]
  for {set index 0} {$index < $chain_count} {incr index} {
    set piece [dict get $members $index]
    set clock [lindex $::chain_clocks $index]
    puts $report [format "%d %s %d %s %s" $index $clock [llength $piece] [[lindex $piece 0] getName] [[lindex $piece end] getName]]
    set shared [dict create leaf 0 gate 0 trunk 0 root 0]
    foreach launch [lrange $piece 0 end-1] capture [lrange $piece 1 end] {
      dict incr shared [scan_order::shared_branch $launch $capture]
    }
    puts $links [format "%d %s %d %d %d %d %d" $index $clock [expr {[llength $piece] - 1}] \
      {*}[lmap kind {leaf gate trunk root} {dict get $shared $kind}]]
    foreach kind {leaf gate trunk root} {
      dict incr totals $kind [dict get $shared $kind]
    }
  }
  close $report
  close $links
  puts "scan chains restitched along the clock tree: links sharing a leaf [dict get $totals leaf], a gate\
    [dict get $totals gate], a trunk branch [dict get $totals trunk], only the root [dict get $totals root];\
    $removed cells removed"
  return $removed
}
