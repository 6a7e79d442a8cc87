source [file join [file dirname [info script]] .. flow common.tcl]

load_stage eco_import
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}

# start locations
# Each new cell starts at the mean location of the placed cells that it shares a net with, in passes, so that a cell
# behind other new cells follows them. Supply, clock and wide nets say nothing about where a cell belongs.
proc placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

set new_insts [lmap inst [$block getInsts] { expr {[placed $inst] ? [continue] : $inst} }]
set pending $new_insts
for {set pass 1} {$pass <= 10 && [llength $pending]} {incr pass} {
  set located {}
  set still {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [placed $neighbour]} {
          set box [$neighbour getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs]} {
      lappend located [list $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    } else {
      lappend still $inst
    }
  }
  foreach entry $located {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $still
}
if {[llength $pending]} {
  error "no placed neighbour for [lmap inst $pending {$inst getName}]"
}
set starts [dict create]
foreach inst $new_insts {
  dict set starts [$inst getName] [$inst getLocation]
}

# legal sites for the new cells alone
# Every other cell is locked while the placer runs, and gets its own status back after it, so that no release cell moves.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
set_placement_padding -masters $tie_master -left 0 -right 0
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

set report [open $reports_dir/eco_place.rpt w]
set worst 0.0
foreach inst $new_insts {
  lassign [dict get $starts [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set worst [expr {max($worst, $distance)}]
  puts $report [format "%-60s %-28s %8.2f %8.2f  %6.2f um from its start" [$inst getName] [[$inst getMaster] getName] \
    [microns $x1] [microns $y1] $distance]
}
close $report
puts [format "eco place: %d cells placed, at most %.2f um from their start location" [llength $new_insts] $worst]

save_stage eco_place
