source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# area at first placement
# every flop is swapped for its scan equivalent before placement, so the outline is sized for those
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne ""} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
# the core is the die's L inset by the margins, so for W = 1.5 H its area is 1.23 H^2 - 2 (1.5 my + mx) H + 4 mx my
foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
# taps take one site in every 2 x tap_distance of row, which the core must hold as well
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_target [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]
set box_share [expr {$aspect_ratio - $aspect_ratio * $notch_width_share * $notch_height_share}]
set linear [expr {2.0 * ($aspect_ratio * $core_margin_y + $core_margin_x)}]
set constant [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set height [expr {($linear + sqrt($linear * $linear - 4.0 * $box_share * $constant)) / (2.0 * $box_share)}]

set height_step [expr {$outline_step_rows * $row_height}]
set core_height [expr {ceil(($height - 2.0 * $core_margin_y) / $height_step) * $height_step}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set core_width [expr {round(($aspect_ratio * $die_height - 2.0 * $core_margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set notch_width [expr {round($notch_width_share * $die_width / $site_width) * $site_width}]
set notch_height [expr {round($notch_height_share * $die_height / $row_height) * $row_height}]

# a grade that fits a release's slot takes that release's outline from the pin table, whatever its own cell area
# would give, and stops if its cells would not fit at the target utilization
if {$pin_table ne ""} {
  set table [open $pin_table]
  set outline [lsearch -inline -regexp [split [read $table] \n] {^outline\t}]
  close $table
  lassign [split $outline \t] - - release_width release_height
  if {$outline eq "" || $release_width eq ""} {
    error "no outline in the pin table $pin_table"
  }
  set corners [join [lrange [split $outline \t] 4 end] " "]
  set inner [lsearch -all -inline -not [lmap {x y} [regexp -all -inline {\S+} $corners] {
    expr {$x > 0 && $y > 0 && $x < $release_width && $y < $release_height ? [list $x $y] : ""}
  }] {}]
  if {[llength $inner] != 1} {
    error "the outline of the pin table $pin_table has no single inner corner"
  }
  if {$release_height < $die_height - 0.001} {
    error [format "the cells need a die %.2f um high at the target utilization, the release's is %.2f um" \
      $die_height $release_height]
  }
  set die_width $release_width
  set die_height $release_height
  lassign [lindex $inner 0] notch_width notch_height
  set core_width [expr {$die_width - 2.0 * $core_margin_x}]
  set core_height [expr {$die_height - 2.0 * $core_margin_y}]
}

set die_polygon [list \
  $notch_width 0 $die_width 0 $die_width $die_height \
  0 $die_height 0 $notch_height $notch_width $notch_height]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set notch_right [expr {$notch_width + $core_margin_x}]
set notch_top [expr {$notch_height + $core_margin_y}]
set core_polygon [list \
  $notch_right $core_bottom $core_right $core_bottom $core_right $core_top \
  $core_left $core_top $core_left $notch_top $notch_right $notch_top]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
set tap_area [expr {$tap_share * ($core_area - $macro_area)}]
set outline_report [open $reports_dir/floorplan.rpt w]
puts $outline_report [format "die %.2f x %.2f um, notch %.2f x %.2f um" $die_width $die_height $notch_width $notch_height]
puts $outline_report [format "core %.0f um2, cells %.0f um2 after the scan swap, taps about %.0f um2, macros %.0f um2" \
  $core_area $cell_area $tap_area $macro_area]
puts $outline_report [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $outline_report

# macro placement
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc sram_top_edge {limit direction} {
  set pitch $::sram_edge_pitch
  set steps [expr {($limit - $::sram_edge_offset) / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-9)}]
  } else {
    set steps [expr {floor($steps + 1e-9)}]
  }
  return [expr {$steps * $pitch + $::sram_edge_offset}]
}

proc place_sram {inst x top orient} {
  set master [$inst getMaster]
  set y [expr {$top - [microns [$master getHeight]]}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  return [list $x $y [expr {$x + [microns [$master getWidth]]}] $top]
}

proc srams_of {master_name} {
  set found {}
  foreach inst [sram_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set pulse_list [srams_of sky130_sram_2kbyte_1rw1r_32x512_8]
set angle_table [srams_of sky130_sram_1kbyte_1rw1r_8x1024_8]
set report_queue [srams_of sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $pulse_list] != 4 || [llength $angle_table] != 2 || [llength $report_queue] != 2} {
  error "expected 4 + 2 + 2 srams, found [llength $pulse_list] + [llength $angle_table] + [llength $report_queue]"
}

# pulse list, 2 x 2 in the long arm
# the lower row is N and the upper row FS, so that all four read ports face the channel between the rows
lassign [master_size [lindex $pulse_list 0]] pulse_width pulse_height
set column_left [snap_up [expr {$core_left + $macro_channel}] $site_width]
set column_right [expr {$column_left + [snap_down [expr {$pulse_width + $macro_spacing + $site_width}] $site_width]}]
set upper_top [sram_top_edge [expr {$core_top - $pulse_list_top_channel}] down]
set lower_top [sram_top_edge [expr {$upper_top - $pulse_height - $pulse_list_middle_channel}] down]
set lower_left [place_sram [lindex $pulse_list 0] $column_left $lower_top R0]
set lower_right [place_sram [lindex $pulse_list 1] $column_right $lower_top R0]
set upper_left [place_sram [lindex $pulse_list 2] $column_left $upper_top MX]
set upper_right [place_sram [lindex $pulse_list 3] $column_right $upper_top MX]
set pulse_list_right [expr {$column_right + $pulse_width}]
if {$lower_top - $pulse_height < $notch_top + $macro_channel} {
  error "pulse list does not fit above the notch"
}

# report queue, stacked at the right edge
lassign [master_size [lindex $report_queue 0]] queue_width queue_height
set queue_left [snap_down [expr {$core_right - $macro_channel - $queue_width}] $site_width]
set queue_lower_top [sram_top_edge [expr {$core_bottom + $macro_channel + $queue_height}] up]
set queue_upper_top [sram_top_edge [expr {$queue_lower_top + $macro_spacing + $queue_height}] up]
set queue_lower [place_sram [lindex $report_queue 0] $queue_left $queue_lower_top R0]
set queue_upper [place_sram [lindex $report_queue 1] $queue_left $queue_upper_top R0]

# angle table, side by side along the bottom edge beside the notch
lassign [master_size [lindex $angle_table 0]] angle_width angle_height
set angle_left [expr {$notch_right + [snap_down [expr {$macro_channel + $site_width}] $site_width]}]
set angle_right [expr {$angle_left + [snap_down [expr {$angle_width + $macro_spacing + $site_width}] $site_width]}]
set angle_top [sram_top_edge [expr {$core_bottom + $macro_channel + $angle_height}] up]
set angle_first [place_sram [lindex $angle_table 0] $angle_left $angle_top R0]
set angle_second [place_sram [lindex $angle_table 1] $angle_right $angle_top R0]
if {$angle_right + $angle_width + $macro_spacing > $queue_left} {
  error "angle table runs into the report queue"
}

# channels between neighbouring macros
# the placer packs logic into these gaps and global routing then overflows at their mouths, so they get soft
# blockages, except the pulse list's middle channel, which holds its read capture registers and bank select
proc block_channel {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set x0 [expr {min($ax1, $bx1) < max($ax0, $bx0) ? min($ax1, $bx1) : min($ax0, $bx0)}]
  set x1 [expr {min($ax1, $bx1) < max($ax0, $bx0) ? max($ax0, $bx0) : max($ax1, $bx1)}]
  set y0 [expr {min($ay1, $by1) < max($ay0, $by0) ? min($ay1, $by1) : min($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1) < max($ay0, $by0) ? max($ay0, $by0) : max($ay1, $by1)}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

block_channel $lower_left $lower_right
block_channel $upper_left $upper_right
block_channel $queue_lower $queue_upper
block_channel $angle_first $angle_second

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo

# notch keep-out
# the die polygon leaves no rows in the notch, and these blockages keep the router out of it as well
# each stops one track short of the inner edges, so that the adc pins on them keep their access
foreach layer_name {met1 met2 met3 met4} {
  set layer [[$db getTech] findLayer $layer_name]
  set gap [$layer getPitch]
  odb::dbObstruction_create $block $layer 0 0 \
    [expr {[dbu $notch_width] - $gap}] [expr {[dbu $notch_height] - $gap}]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

proc nearest_track {layer_name axis value} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [dbu $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [microns $best]
}

# adc pins on the notch's inner edges
# the sample data goes on its top edge and the clock, reset, sign and control on its right edge, all spread evenly
# within the reach of the inner corner
set data_pins [port_names {adc_sum* adc_diff*}]
set side_pins [concat clk_adc rst_adc_n [port_names {adc_sign adc_ctrl*}]]
set pin_step [expr {$adc_pin_reach / ([llength $data_pins] + 1)}]
set pin_depth 1.0
set x [expr {$notch_width - $pin_step}]
foreach name $data_pins {
  place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list 0.28 $pin_depth] \
    -location [list [nearest_track $pin_layer_vertical x $x] [expr {$notch_height + $pin_depth / 2.0}]]
  set x [expr {$x - $pin_step}]
}
set y [expr {$notch_height - $pin_step}]
foreach name $side_pins {
  place_pin -pin_name $name -layer $pin_layer_horizontal -pin_size [list $pin_depth 0.3] \
    -location [list [expr {$notch_width + $pin_depth / 2.0}] [nearest_track $pin_layer_horizontal y $y]]
  set y [expr {$y - $pin_step}]
}

# other pins
# A speed grade takes the release's pins from its table, so that either grade fits the same slot. The pin placer
# would move them, since it follows the netlist.
if {$pin_table eq ""} {
  set top_pins [concat \
    clk_core rst_core_n clk_apb rst_apb_n scan_en test_mode \
    [port_names {scan_in* scan_out* sched_* apb_*}]]
  set_io_pin_constraint -pin_names $top_pins \
    -region [format "top:%.2f-%.2f" [expr {$pulse_list_right + $macro_channel}] [expr {$die_width - $macro_channel}]]
  set_io_pin_constraint -pin_names [port_names rpt_*] \
    -region [format "right:%.2f-%.2f" [expr {$queue_upper_top + $macro_channel}] [expr {$die_height - $macro_channel}]]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  set tech [$db getTech]
  set table [open $pin_table]
  set placed 0
  foreach line [split [read $table] \n] {
    lassign [split $line \t] name layer_name edge x1 y1 x2 y2 centre use
    if {$line eq "" || [string index $line 0] eq "#" || $name eq "outline" || $use ne "signal"
        || [string match "notch *" $edge]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin table $pin_table names $name, which the netlist lacks"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer_name] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    $pin setPlacementStatus PLACED
    incr placed
  }
  close $table
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pin [$bterm getName] is not in the pin table $pin_table"
    }
  }
  puts "$placed pins placed from $pin_table"
}

save_stage floorplan
