source [file join [file dirname [info script]] common.tcl]

load_stage global_place
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin_name]"]
    $iterm connect $net
  }
  return $net
}

# remove the cells that held a scan output low before stitching
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend inputs $input
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# scan flops by clock domain
set domain [dict create]
foreach clock [lsort -unique $chain_clocks] {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    if {[dict exists $domain $inst]} {
      error "[$inst getName] is clocked by [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $domain $inst]} {
    error "[$inst getName] is a scan flop in no chain clock domain"
  }
}

# chains by location
# each domain is cut into bands of equal count from the top down, and each band is walked in strips of ten rows,
# alternating direction, so that a chain is one compact serpentine
set strip_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set flops {}
  dict for {inst flop_clock} $domain {
    if {$flop_clock eq $clock} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set band_count [llength [lsearch -all -exact $chain_clocks $clock]]
  set total [llength $flops]
  for {set band 0} {$band < $band_count} {incr band} {
    set first [expr {$band * $total / $band_count}]
    set last [expr {($band + 1) * $total / $band_count - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set strip [expr {$y / $strip_height}]
      set key [expr {$strip % 2 ? $x : -$x}]
      lappend ordered [list $inst $strip $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -decreasing -index 1 $ordered]
    set members {}
    foreach entry $ordered {
      lappend members [lindex $entry 0]
    }
    if {[is_synchronizer_input [lindex $members end]]} {
      set i [expr {[llength $members] - 2}]
      while {$i >= 0 && [is_synchronizer_input [lindex $members $i]]} {
        incr i -1
      }
      if {$i < 0} {
        error "every flop of a $clock chain is a synchronizer input"
      }
      set last [lindex $members end]
      lset members end [lindex $members $i]
      lset members $i $last
    }
    lappend chains [list $clock $members]
  }
}

# stitch
set scan_enable [port_net scan_en]
set report [open $reports_dir/scan_chains.rpt w]
puts $report "chain clock flops first last"
set index 0
foreach clock $chain_clocks {
  set position [lsearch -exact -index 0 $chains $clock]
  lassign [lindex $chains $position] clock members
  set chains [lreplace $chains $position $position]
  set previous [port_net scan_in\[$index\]]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [output_net $inst Q]
  }
  set scan_out [$block findBTerm scan_out\[$index\]]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $tied
  }
  $scan_out connect $previous
  puts $report [format "%d %s %d %s %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $report

save_stage scan_stitch
