source [file join [file dirname [info script]] .. flow common.tcl]

# ADC pins of a placed design moved off the notch edge by NOTCH_INSET um, or widened along it by NOTCH_WIDEN um at
# each end, and the router's count of the faults that remain with no signal wire drawn
read_views
read_db $::env(NOTCH_ODB)
set block [ord::get_db_block]
set inset [dbu $::env(NOTCH_INSET)]
set widen [dbu $::env(NOTCH_WIDEN)]

set notch_width 0
set notch_height 0
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $y > 0 && $x < [$die xMax] && $y < [$die yMax]} {
    set notch_width $x
    set notch_height $y
  }
}
if {$notch_width == 0} {
  error "no inner corner in the die outline"
}

set moved 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$y1 == $notch_height && $x2 <= $notch_width} {
        set shape [list [expr {$x1 - $widen}] [expr {$y1 + $inset}] [expr {$x2 + $widen}] [expr {$y2 + $inset}]]
      } elseif {$x1 == $notch_width && $y2 <= $notch_height} {
        set shape [list [expr {$x1 + $inset}] [expr {$y1 - $widen}] [expr {$x2 + $inset}] [expr {$y2 + $widen}]]
      } else {
        continue
      }
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$shape
      incr moved
    }
  }
}
puts "notch trial: $moved pin shapes, inset $::env(NOTCH_INSET) um, widened $::env(NOTCH_WIDEN) um"
if {$moved == 0} {
  error "no pin on the notch edge"
}

count_route_violations $::env(NOTCH_REPORT)
