source [file join [file dirname [info script]] .. flow common.tcl]

set design $::env(IR_DESIGN)
set activity_file $::env(IR_ACTIVITY)
set report_file $::env(IR_REPORT)
set work_dir $::env(IR_WORK)
if {[info exists ::env(CHECK_FEED_PITCH)]} {
  set feed_pitch $::env(CHECK_FEED_PITCH)
}
file mkdir $work_dir
set report [open $report_file w]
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

proc finish {} {
  set result [expr {$::failures ? "FAIL: $::failures of $::checked checks" : "PASS"}]
  puts "IR ROUTED $result"
  puts $::report "IR ROUTED $result"
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

proc note {line} {
  puts $line
  puts $::report $line
}

# inputs
if {![file readable $activity_file]} {
  verdict activity [list "no activity file $activity_file"] ""
  finish
}
if {![file readable $design]} {
  verdict design [list "no database $design"] ""
  finish
}
note "design $design"
note "activity $activity_file"
note "corner typical ([lindex $::env(TYPICAL_LIBERTY_FILES) 0])"

# typical corner
read_views $::env(TYPICAL_LIBERTY_FILES)
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
read_constraints
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# typical grid resistance
# The grid solver takes each layer's resistance from the timer's wire values, per micron of a wire of the layer's
# minimum width, so the kit's typical sheet resistance (res_typical__cap_typical.spice) is set in that form.
set sheet_resistance {li1 12.2 met1 0.125 met2 0.125 met3 0.047 met4 0.047 met5 0.0285}
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer_name ohms} $sheet_resistance {
  set width [microns [[$tech findLayer $layer_name] getWidth]]
  set_layer_rc -layer $layer_name -resistance [expr {$ohms / $width / 1000.0}]
}
foreach {via_name ohms} $cut_resistance {
  set_layer_rc -via $via_name -resistance [expr {$ohms / 1000.0}]
}
note "grid resistance typical: sheet $sheet_resistance ohm/sq, cut $cut_resistance ohm"

# typical parasitics
extract_parasitics -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
write_spef $work_dir/typical.spef
read_spef $work_dir/typical.spef

# workload activity
# The file sets every pin and input port through the timer's own setters, in transitions per second and the share of
# time high. Where the timer lacks them, set_power_activity takes their place.
namespace eval ::so {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin rate duty} {
    set_power_activity -pins $pin -density [expr {$rate * [sta::time_ui_sta 1.0]}] -duty $duty
  }
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
  proc ::sta::set_power_input_port_activity {port rate duty} {
    set_power_activity -input_ports $port -density [expr {$rate * [sta::time_ui_sta 1.0]}] -duty $duty
  }
}
set faults {}
if {[catch {source $activity_file} message]} {
  lappend faults "the activity file does not load: $message"
}
set entries [llength [array names ::so::activity]]
set origins [dict create]
set unannotated {}
foreach pin [get_pins -hierarchical *] {
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin ni {user clock constant}} {
    lappend unannotated [get_full_name $pin]
  }
}
set annotated [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]
if {$entries == 0 || $annotated == 0} {
  lappend faults "no pin takes the workload's activity"
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] pins without the workload's activity, such as [lrange $unannotated 0 2]"
}
verdict activity $faults "$entries entries, pins by source: $origins"

# power
# sram power is the 5 mW analysis figure in place of the typical view's
set srams [sram_instances]
foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
}
# internal, switching, leakage and total power of the design, then of its sequential, combinational, clock, macro
# and pad cells
set groups [sta::design_power [sta::cmd_corner]]
set design_total [lindex $groups 3]
set macro_total [lindex $groups 19]
set cell_power [expr {$design_total - $macro_total}]
set total_power [expr {$cell_power + [llength $srams] * $sram_power}]
set faults {}
if {!($cell_power > 0.0)} {
  lappend faults "cell power is $cell_power W"
}
verdict power $faults [format "total %.2f mW, cells %.2f mW, %d SRAMs at %.1f mW" [expr {1000.0 * $total_power}] \
  [expr {1000.0 * $cell_power}] [llength $srams] [expr {1000.0 * $sram_power}]]

# feeds
set feeds [add_chip_feeds]
note [format "feeds: met5 straps every %.1f um for each net, %s from %.1f um and %s from %.1f um, %d crossings" \
  $feed_pitch $power_net $feed_offset $ground_net [expr {$feed_offset + $feed_pitch / 2.0}] [llength $feeds]]
set faults {}
foreach net_name [list $power_net $ground_net] {
  foreach inst $srams {
    set box [$inst getBBox]
    set count 0
    foreach feed $feeds {
      lassign $feed feed_net x y
      if {$feed_net eq $net_name && [dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] \
        && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
        incr count
      }
    }
    note "feeds $net_name [$inst getName] $count"
    if {$count == 0} {
      lappend faults "no feed on the $net_name ring of [$inst getName]"
    }
  }
}
verdict feeds $faults "every SRAM ring of both nets has a feed"

# static drop of each net
set sram_names [dict create]
foreach inst $srams {
  dict set sram_names [$inst getName] 1
}
foreach net_name [list $power_net $ground_net] voltage [list $supply_voltage 0.0] {
  set source_file $work_dir/sources_$net_name.csv
  set sources [open $source_file w]
  foreach feed $feeds {
    lassign $feed feed_net x y width
    if {$feed_net eq $net_name} {
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $voltage]
    }
  }
  close $sources
  set voltage_file $work_dir/voltage_$net_name.csv
  file delete $voltage_file
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  if {[catch {analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file} message]} {
    verdict "$net_name drop" [list "analysis error: $message"] ""
    continue
  }

  # worst pin of all, of the cells and of the srams
  set worst [dict create]
  set count 0
  set sum 0.0
  set voltages [open $voltage_file]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] inst_name pin_name layer_name x y pin_voltage
    set drop [expr {abs($pin_voltage - $voltage)}]
    incr count
    set sum [expr {$sum + $drop}]
    set kind [expr {[dict exists $sram_names $inst_name] ? "sram" : "cell"}]
    foreach key [list all $kind] {
      if {![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $drop $inst_name [string trim $x] [string trim $y]]
      }
    }
  }
  close $voltages
  if {$count == 0 || ![dict exists $worst all]} {
    verdict "$net_name drop" [list "no pin voltages in $voltage_file"] ""
    continue
  }
  foreach key {all cell sram} label {"worst drop" "worst cell drop" "worst SRAM drop"} {
    if {![dict exists $worst $key]} {
      continue
    }
    lassign [dict get $worst $key] drop inst_name x y
    note [format "%s %s %.2f mV, %.3f %% of %.2f V, at (%.2f, %.2f) um, %s" $net_name $label [expr {1000.0 * $drop}] \
      [expr {100.0 * $drop / $supply_voltage}] $supply_voltage $x $y $inst_name]
  }
  note [format "%s average drop %.3f mV over %d pins" $net_name [expr {1000.0 * $sum / $count}] $count]
  lassign [dict get $worst all] drop inst_name x y
  set share [expr {$drop / $supply_voltage}]
  set figure [format "%.2f mV (%.2f %%) at (%.2f, %.2f) um, %s" [expr {1000.0 * $drop}] [expr {100.0 * $share}] $x $y \
    $inst_name]
  set faults {}
  if {$share > $ir_drop_limit} {
    lappend faults "$figure, above the limit of [format %.1f [expr {100.0 * $ir_drop_limit}]] %"
  }
  verdict "$net_name drop" $faults "$figure, limit [format %.1f [expr {100.0 * $ir_drop_limit}]] %"
}

finish
