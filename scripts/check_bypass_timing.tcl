source [file join [file dirname [info script]] .. flow common.tcl]

set netlist build/srp/synth/srp.v
if {[info exists ::env(BYPASS_NETLIST)]} {
  set netlist $::env(BYPASS_NETLIST)
}
set sdc_files $::env(MODE_SDC_PREFIX)_func.sdc
if {[info exists ::env(BYPASS_SDC)]} {
  set sdc_files $::env(BYPASS_SDC)
}
read_views
read_verilog $netlist
link_design $design_top

proc pin_named {pins pattern} {
  set found {}
  foreach pin $pins {
    if {[regexp $pattern [get_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

proc output_pins {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend found $pin
    }
  }
  return $found
}

# bypass structure, found before the constraints are read so that no case analysis hides it
# The write-data registers drive the macro's write data, the capture registers take its read data, and the
# mux input that test_mode selects is the one on the path between them whose cell test_mode also reaches.
foreach pin [get_fanout -from [get_ports test_mode] -flat] {
  set test_mode_pin([get_full_name $pin]) 1
}
foreach pin [all_registers -data_pins] {
  set data_pin([get_full_name $pin]) 1
}
set wrappers {}
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  set wrapper [regsub {\.[^.]+$} [get_full_name $macro] ""]
  set macro_pins [get_pins -of_objects $macro]
  array unset write_start
  foreach start [get_fanin -to [pin_named $macro_pins {^din[0-9]}] -startpoints_only -flat] {
    set write_start([get_full_name $start]) 1
  }
  set paths {}
  foreach capture [get_fanout -from [pin_named $macro_pins {^dout[0-9]}] -endpoints_only -flat] {
    if {![info exists data_pin([get_full_name $capture])]} {
      continue
    }
    array unset capture_fanin
    foreach pin [get_fanin -to $capture -flat] {
      set capture_fanin([get_full_name $pin]) 1
    }
    set found {}
    foreach start [get_fanin -to $capture -startpoints_only -flat] {
      if {![info exists write_start([get_full_name $start])]} {
        continue
      }
      foreach pin [get_fanout -from [output_pins [get_property $start instance]] -flat] {
        if {[get_property $pin direction] ne "input" || ![info exists capture_fanin([get_full_name $pin])]} {
          continue
        }
        foreach side [get_pins -of_objects [get_property $pin instance]] {
          if {[get_property $side direction] eq "input" && [get_full_name $side] ne [get_full_name $pin]
              && [info exists test_mode_pin([get_full_name $side])]} {
            set found [list $start $pin $capture]
          }
        }
      }
    }
    lappend paths [expr {[llength $found] ? $found : [list {} {} $capture]}]
  }
  dict set wrappers $wrapper $paths
}

# constraints as sign-off reads them in func
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
read_constraints $sdc_files

# one setup and one hold check on every bypass path
proc bypass_check {start through capture path_delay} {
  utl::redirectStringBegin
  report_checks -from $start -through $through -to $capture -path_delay $path_delay -format full -digits 3
  set report [utl::redirectStringEnd]
  set register [get_full_name [get_property $start instance]]
  set endpoint [get_full_name [get_property $capture instance]]
  if {![regexp -line {^Startpoint: (\S+)} $report -> report_start] || $report_start ne $register
      || ![regexp -line {^Endpoint: (\S+)} $report -> report_end] || $report_end ne $endpoint
      || ![regexp -line {^Path Type: (\S+)} $report -> type] || $type ne $path_delay
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
    set first [lindex [lsearch -all -inline -not -regexp [split [string trim $report] \n] {^\s*$}] 0]
    return [list 0 [expr {$first eq "" ? "empty report" : $first}]]
  }
  return [list 1 $slack]
}

set failures 0
if {![dict size $wrappers]} {
  puts "FAIL no SRAM macro found in $netlist"
  incr failures
}
dict for {wrapper paths} $wrappers {
  set missing 0
  set worst {max {} min {}}
  foreach path $paths {
    lassign $path start through capture
    set endpoint [get_full_name $capture]
    if {$start eq ""} {
      puts "MISS $endpoint: no path from a write-data register through a test_mode mux"
      incr missing
      continue
    }
    foreach path_delay {max min} {
      lassign [bypass_check $start $through $capture $path_delay] ok result
      if {!$ok} {
        puts "MISS $endpoint $path_delay through [get_full_name $through]: $result"
        incr missing
      } elseif {[dict get $worst $path_delay] eq "" || $result < [dict get $worst $path_delay]} {
        dict set worst $path_delay $result
      }
    }
  }
  if {![llength $paths] || $missing} {
    puts "FAIL $wrapper: [llength $paths] capture registers, $missing setup or hold checks missing"
    incr failures
  } else {
    puts "PASS $wrapper: [llength $paths] bypass paths, worst setup slack [dict get $worst max] ns, hold [dict get $worst min] ns"
  }
}

if {$failures} {
  puts "BYPASS TIMING FAIL: $failures of [dict size $wrappers] SRAM wrappers"
  exit 1
}
puts "BYPASS TIMING PASS: [dict size $wrappers] SRAM wrappers"
