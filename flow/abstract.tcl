source [file join [file dirname [info script]] common.tcl]

load_stage final
set block [ord::get_db_block]

# rectangles of the L, cut at the heights and widths of its corners
proc inside {points x y} {
  set inside 0
  foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $first x0 y0
    lassign $second x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / double($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc outline_rects {} {
  set points [lmap point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    list [microns [lindex $point 0]] [microns [lindex $point 1]]
  }]
  set heights [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set widths [lsort -real -unique [lmap point $points {lindex $point 0}]]
  set rects {}
  foreach y0 [lrange $heights 0 end-1] y1 [lrange $heights 1 end] {
    set row {}
    foreach x0 [lrange $widths 0 end-1] x1 [lrange $widths 1 end] {
      if {![inside $points [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} {
        continue
      }
      if {[llength $row] && [lindex $row end 2] == $x0} {
        lset row end 2 $x1
      } else {
        lappend row [list $x0 $y0 $x1 $y1]
      }
    }
    lappend rects {*}$row
  }
  return $rects
}

# abstract
# the writer blocks each layer over the whole bounding box, so its obstructions are drawn again over the L alone, on
# the block's own layers, which leaves the notch and met5 to the chip
# The L itself goes on the overlap layer, which is how LEF gives a rectilinear block its outline. A reader whose
# technology has no OVERLAP layer drops that shape with a warning and keeps the rest.
set lef_file $::env(HANDOFF_DIR)/srp.lef
write_abstract_lef -bloat_occupied_layers $results_dir/abstract.lef
set channel [open $results_dir/abstract.lef]
set text [read $channel]
close $channel
set obstructions "  OBS\n"
foreach layer_name {li1 met1 met2 met3 met4} {
  append obstructions "    LAYER $layer_name ;\n"
  foreach rect [outline_rects] {
    append obstructions [format "     RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
  }
}
append obstructions "    LAYER OVERLAP ;\n"
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
  format "%.3f %.3f" [microns [lindex $point 0]] [microns [lindex $point 1]]
}]
append obstructions "     POLYGON [join $outline { }] ;\n"
append obstructions "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
  error "no obstructions in the written abstract"
}
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
