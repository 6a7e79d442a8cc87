# runs in the open router, whose antenna check is the one that sign-off runs
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)

# violated pins by net
set report [open $::env(ANTENNA_REPORT)]
set pins [dict create]
set net ""
set pin ""
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line]} {
    if {$net eq "" || $pin eq ""} {
      error "violation without its net and pin: $line"
    }
    dict set pins "$net $pin" 1
  }
}
close $report
set output [open $::env(ANTENNA_PINS) w]
foreach entry [dict keys $pins] {
  puts $output $entry
}
close $output
puts "antenna pins: [dict size $pins] violated"
