source [file join [file dirname [info script]] common.tcl]

# typical corner, default activity until the bench workload gives switching
load_stage detail_place $::env(TYPICAL_LIBERTY_FILES)
estimate_parasitics -placement
set_power_activity -input -activity $default_activity
foreach inst [sram_instances] {
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
}
report_power > $reports_dir/ir_estimate_power.rpt

# typical grid resistance
# the grid solver reads each layer's resistance per micron of a minimum-width wire, and the chip's met5 and its vias
# to the block's pins need values too, so the kit's typical sheet and cut resistances are set in that form
set tech [[ord::get_db] getTech]
foreach {layer_name ohms} {li1 12.2 met1 0.125 met2 0.125 met3 0.047 met4 0.047 met5 0.0285} {
  set width [microns [[$tech findLayer $layer_name] getWidth]]
  set_layer_rc -layer $layer_name -resistance [expr {$ohms / $width / 1000.0}]
}
foreach {via_name ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  set_layer_rc -via $via_name -resistance [expr {$ohms / 1000.0}]
}

# sources where the chip's met5 crosses the block's met4 pins
set feeds [add_chip_feeds]
set report [open $reports_dir/ir_estimate.rpt w]
set failed 0
foreach net_name [list $power_net $ground_net] voltage [list $supply_voltage 0.0] {
  set source_file $reports_dir/ir_sources_$net_name.csv
  set sources [open $source_file w]
  foreach feed $feeds {
    lassign $feed feed_net x y width
    if {$feed_net eq $net_name} {
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $voltage]
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  set voltage_file $reports_dir/ir_voltage_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file

  # worst drop over the instance pins, from the voltage file
  set worst 0.0
  set voltages [open $voltage_file]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set pin_voltage [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($pin_voltage - $voltage))}]
  }
  close $voltages
  set share [expr {$worst / $supply_voltage}]
  puts $report [format "%s worst static drop %.2f mV, %.2f %% of %.2f V" $net_name [expr {1000.0 * $worst}] [expr {100.0 * $share}] $supply_voltage]
  if {$share > $ir_drop_limit} {
    set failed 1
  }
}
close $report
if {$failed} {
  error "static ir drop above [expr {100.0 * $ir_drop_limit}] % of the supply"
}
