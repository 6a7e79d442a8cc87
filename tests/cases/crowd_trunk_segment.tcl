# a routed DEF with one wire of a non-trunk net drawn at the layer's minimum spacing beside the longest met3 segment of
# a clock trunk, which the trunk report must refuse
source [file join [file dirname [info script]] .. .. flow common.tcl]

read_views
read_def $::env(TRUNK_DEF)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer met3]
set trunk_width [dbu [dict get $trunk_ndr_width met3]]

# longest met3 trunk segment
set trunk_names [trunk_net_names]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set longest 0
foreach name $trunk_names {
  $shapes begin [[$block findNet $name] getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shapes isPatch] || [$shape getTechLayer] ne $layer
      || min([$shape getDX], [$shape getDY]) < $trunk_width} {
      continue
    }
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {$length > $longest} {
      set longest $length
      set trunk $name
      set segment [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
if {$longest == 0} {
  error "no met3 segment on a clock trunk in $::env(TRUNK_DEF)"
}

# a 10 um wire of default width at minimum spacing beside the middle of the segment, on its upper or right side
lassign $segment x0 y0 x1 y1
set offset [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
set half [dbu 5.0]
if {$x1 - $x0 >= $y1 - $y0} {
  set middle [expr {($x0 + $x1) / 2}]
  set y [expr {$y1 + $offset}]
  set wire "met3 ( [expr {$middle - $half}] $y ) ( [expr {$middle + $half}] * )"
} else {
  set middle [expr {($y0 + $y1) / 2}]
  set x [expr {$x1 + $offset}]
  set wire "met3 ( $x [expr {$middle - $half}] ) ( * [expr {$middle + $half}] )"
}

# the nearest routed signal net outside the trunk, with a name that needs no escape in DEF
set centre_x [expr {($x0 + $x1) / 2}]
set centre_y [expr {($y0 + $y1) / 2}]
set nearest ""
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || ![regexp {^\w+$} $name]
    || [lsearch -exact $trunk_names $name] >= 0} {
    continue
  }
  set box [[$net getWire] getBBox]
  set distance [expr {hypot(max([$box xMin] - $centre_x, $centre_x - [$box xMax], 0), \
    max([$box yMin] - $centre_y, $centre_y - [$box yMax], 0))}]
  if {$nearest eq "" || $distance < $least} {
    set nearest $name
    set least $distance
  }
}
if {$nearest eq ""} {
  error "no signal net to draw beside $trunk"
}

# copy with the wire put in front of the other net's routing
set input [open $::env(TRUNK_DEF)]
set text [read $input]
close $input
set start [string first "\n    - $nearest " $text [string first "\nNETS " $text]]
set routed [string first "+ ROUTED " $text $start]
if {$start < 0 || $routed < 0 || $routed > [string first " ;\n" $text $start]} {
  error "no routing of $nearest found in $::env(TRUNK_DEF)"
}
set output [open $::env(CROWDED_DEF) w]
puts -nonewline $output [string range $text 0 [expr {$routed - 1}]]
puts -nonewline $output "+ ROUTED $wire\n      NEW "
puts -nonewline $output [string range $text [expr {$routed + [string length "+ ROUTED "]}] end]
close $output

set names [open $::env(CROWDED_NETS) w]
puts $names "$trunk $nearest"
close $names
puts "drew $nearest as $wire beside $trunk ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
