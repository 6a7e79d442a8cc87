source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow scan_order.tcl]

load_timing_stage eco_place
set block [ord::get_db_block]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

set new_clocks [dict create]
set changes_file [open $::env(ECO_CHANGES)]
while {[gets $changes_file line] >= 0} {
  if {[lindex $line 0] eq "clock"} {
    dict set new_clocks [string map {[ \\[ ] \\]} [lindex [split $line " "] 1]] [lindex [split $line " "] 2]
  }
}
close $changes_file

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# leaf nets of a clock
# From the port, or from a clock gate's output, through the tree's buffers and inverters but no further gate, every
# net that reaches a register's clock pin. Trunk nets reach tree cells alone, so none of them is a leaf.
proc leaf_nets {source} {
  lassign [split $source :] kind name
  if {$kind eq "port"} {
    set root [[$::block findBTerm $name] getNet]
  } else {
    set gate [$::block findInst $name]
    if {$gate eq "NULL"} {
      error "no clock gate $name"
    }
    set root [driven_net $gate]
  }
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {!([$iterm getIoType] eq "INPUT")} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[clock_tree_cell $inst] && ![string match *lclkp* $master_name]} {
          # the tree builder's dummy loads drive no net
          if {[driven_net $inst] ne "NULL"} {
            lappend next [driven_net $inst]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *df* $master_name]} {
          incr sinks
        }
      }
      if {$sinks > 0 && $net ne $root} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  if {[llength $leaves] == 0} {
    error "no leaf net below $source"
  }
  return $leaves
}

# clock pins
# Each new flop takes a leaf net below the root of its clock, never one behind a clock gate, so the tree gains a sink
# and no branch. The router joins the new clock pin to the nearest part of the leaf's route, so a leaf is judged by its
# nearest sink, which must lie within 100 um, or 300 um for a synchronizer flop, which has no logic before it in its
# own clock and sits on a path bounded like every crossing. Of those leaves the one with the least cost is taken: the offset of its
# clock arrival from that of the flop's sibling, a release register of the same name but for its bit indexes, plus 1 ps
# for each micrometre to its nearest sink. The leaf keeps the new sink only while the slew at every one of its sinks
# stays below 0.20 ns in the placement estimate: six new sinks 250 um from a leaf's driver took its slew to 0.48 ns at
# the slow corner, and the tree stage's own guard of 0.24 ns let a leaf reach 162 ps at the typical corner, beyond the
# 150 ps limit. The second stage of a synchronizer takes the leaf of its first stage where that leaf
# keeps its slew, so that no hold buffer goes between them.
proc sink_count {net} {
  return [llength [lmap iterm [$net getITerms] { expr {([$iterm getIoType] eq "INPUT") ? $iterm : [continue]} }]]
}

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

proc clock_sinks {net} {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK" && ![dict exists $::new_clocks [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
}

set leaf_reach [dbu 100.0]
set leaf_slew_guard 0.20
set synchronizer_reach [dbu 300.0]
set leaf_cost_per_um 0.001
set leaf_of [dict create]
set leaf_added [dict create]
set touched_nets {}
set leaf_cache [dict create]
set leaf_arrival [dict create]
set leaf_limit 0
foreach port {clk_core clk_adc clk_apb} {
  foreach net [leaf_nets port:$port] {
    set leaf_limit [expr {max($leaf_limit, [sink_count $net])}]
  }
}

set clocked {}
dict for {name source} $new_clocks {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no new register $name"
  }
  if {![dict exists $leaf_cache $source]} {
    dict set leaf_cache $source [leaf_nets $source]
    foreach net [dict get $leaf_cache $source] {
      set sinks [clock_sinks $net]
      dict set leaf_arrival [$net getName] [expr {[tcl::mathop::+ {*}[lmap iterm $sinks { arrival $iterm }]] / [llength $sinks]}]
    }
  }

  # the sibling differs from the new flop in its bit indexes alone
  set key [regsub -all {\\\[[0-9]+\\\]} $name {[]}]
  set sibling ""
  foreach net [dict get $leaf_cache $source] {
    foreach iterm [clock_sinks $net] {
      if {[regsub -all {\\\[[0-9]+\\\]} [[$iterm getInst] getName] {[]}] eq $key} {
        set sibling $iterm
        break
      }
    }
    if {$sibling ne ""} {
      break
    }
  }
  if {$sibling eq ""} {
    error "no release register like $name on $source"
  }
  set target [arrival $sibling]

  set scored {}
  foreach net [dict get $leaf_cache $source] {
    if {[sink_count $net] >= $leaf_limit} {
      continue
    }
    set length [microns [tcl::mathfunc::min {*}[lmap iterm [clock_sinks $net] { distance [center [$iterm getInst]] [center $inst] }]]]
    if {$length <= [microns [expr {[string match *.u_sync.stage* $name] ? $synchronizer_reach : $leaf_reach}]]} {
      lappend scored [list [expr {abs([dict get $leaf_arrival [$net getName]] - $target) + $leaf_cost_per_um * $length}] $net]
    }
  }
  set choices [lmap entry [lsort -real -index 0 $scored] { lindex $entry 1 }]
  set first_stage [string map {.stage2 .stage1} $name]
  if {$first_stage ne $name && [dict exists $leaf_of $first_stage]} {
    set choices [linsert $choices 0 [dict get $leaf_of $first_stage]]
  }
  set best ""
  foreach net $choices {
    [$inst findITerm CLK] connect $net
    estimate_parasitics -placement
    if {[leaf_slew $net] <= $leaf_slew_guard} {
      set best $net
      break
    }
    [$inst findITerm CLK] disconnect
  }
  if {$best eq ""} {
    error "no leaf net of $source within reach of $name keeps its slew with one more sink"
  }
  set best_length [microns [tcl::mathfunc::min {*}[lmap iterm [clock_sinks $best] { distance [center [$iterm getInst]] [center $inst] }]]]
  dict incr leaf_added [$best getName]
  dict set leaf_of $name $best
  lappend touched_nets [$best getName]
  lappend clocked [list $name [$best getName] $best_length [[$sibling getInst] getName] \
    [expr {[dict get $leaf_arrival [$best getName]] - $target}]]
}

# slew of the leaves that took new sinks, in the placement estimate
estimate_parasitics -placement
set slews [lmap name [lsort -unique [lmap entry $clocked { lindex $entry 1 }]] { list $name [leaf_slew [$block findNet $name]] }]

# scan chains
# A new flop goes into a chain of its clock just ahead of a nearby flop of that chain, never ahead of a chain's first
# flop, so that ports and chain ends stay. A longer chain counts as further away, which keeps the chains balanced.
set chain_penalty [dbu 10.0]
set chains [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  dict set chains $index [lindex [scan_order::trace_chain $index] 2]
}
set release_ends [dict map {index flops} $chains { list [[lindex $flops 0] getName] [[lindex $flops end] getName] }]

set inserted {}
dict for {name source} $new_clocks {
  set inst [$block findInst $name]
  set clock [lindex [split $source :] 1]
  if {[string match gate:* $source]} {
    set clock [get_name [lindex [sta::find_clocks_matching * 0 0] 0]]
  }
  set shortest [tcl::mathfunc::min {*}[lmap index [dict keys $chains] {
    expr {[lindex $chain_clocks $index] eq $clock ? [llength [dict get $chains $index]] : [continue]}
  }]]
  set best ""
  dict for {index flops} $chains {
    if {[lindex $chain_clocks $index] ne $clock} {
      continue
    }
    set penalty [expr {$chain_penalty * ([llength $flops] - $shortest)}]
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set score [expr {[distance [center [lindex $flops $position]] [center $inst]] + $penalty}]
      if {$best eq "" || $score < $best_score} {
        set best [list $index $position]
        set best_score $score
      }
    }
  }
  if {$best eq ""} {
    error "no scan chain of $clock for $name"
  }
  lassign $best index position
  set next [lindex [dict get $chains $index] $position]
  set scan_input [$next findITerm SCD]
  set scan_net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SCD] connect $scan_net
  $scan_input connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  lappend touched_nets [$scan_net getName] [[[$inst findITerm Q] getNet] getName] [[[$next findITerm SCE] getNet] getName]
  dict set chains $index [linsert [dict get $chains $index] $position $inst]
  lappend inserted [list $name $index [$next getName]]
}

# the chains as traced again, against the list above and the release ends
set report [open $reports_dir/eco_scan_chains.rpt w]
puts $report "chain clock flops first last"
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set traced [lindex [scan_order::trace_chain $index] 2]
  if {$traced ne [dict get $chains $index]} {
    error "scan chain $index does not trace as stitched"
  }
  set ends [list [[lindex $traced 0] getName] [[lindex $traced end] getName]]
  if {$ends ne [dict get $release_ends $index]} {
    error "scan chain $index ends at $ends, the release at [dict get $release_ends $index]"
  }
  puts $report [format "%d %s %d %s %s" $index [lindex $chain_clocks $index] [llength $traced] {*}$ends]
}
close $report

set report [open $reports_dir/eco_scan_clock.rpt w]
foreach entry $clocked {
  lassign $entry name net length sibling offset
  puts $report [format "clock %-56s %-40s %7.2f um from its nearest sink, %+.3f ns from %s" $name $net $length $offset $sibling]
}
foreach entry $slews {
  lassign $entry name slew
  puts $report [format "slew  %-56s %.3f ns at the slow corner in the placement estimate" $name $slew]
}
foreach entry $inserted {
  lassign $entry name index next
  puts $report [format "scan  %-56s chain %d ahead of %s" $name $index $next]
}
close $report
set touched [open $reports_dir/eco_scan_nets.txt w]
puts $touched [join [lsort -unique $touched_nets] \n]
close $touched
puts "eco scan and clock: [llength $clocked] flops clocked from leaf nets of at most $leaf_limit sinks, [llength $inserted] put into chains"

save_stage eco_scan_clock
