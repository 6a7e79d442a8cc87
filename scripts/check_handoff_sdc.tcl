set sdc_file $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set failures 0
set checks 0

proc verdict {item faults detail} {
  incr ::checks
  if {[llength $faults] == 0} {
    puts "PASS $item: $detail"
    return
  }
  incr ::failures
  puts "FAIL $item: [llength $faults] faults: [join [lrange $faults 0 5] {; }][expr {[llength $faults] > 6 ? { ...} : {}}]"
}

# commands
# The file must stand alone, so every command is an SDC command on the block's own objects, with no variable, no
# sourced file and no procedure of the block's scripts.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set faults {}
set number 0
set command ""
set commands 0
foreach line [split $text \n] {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command $line
  if {[string index $line end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  set command [string trim $command]
  if {$command eq "" || [string index $command 0] eq "#"} {
    set command ""
    continue
  }
  set name [lindex [split $command] 0]
  if {![regexp {^(create_clock|create_generated_clock|current_design|group_path|set_[a-z_]+)$} $name]
      || $name eq "set"} {
    lappend faults "line $first: $command"
  } elseif {[regexp {\$} [regsub -all {\{[^{}]*\}} $command {}]]} {
    lappend faults "line $first: variable in $command"
  } elseif {[regexp {env\(|getenv|at_mean_arrival|mean_clock_arrival|\[info } $command]} {
    lappend faults "line $first: script reference in $command"
  }
  incr commands
  set command ""
}
verdict commands $faults "$commands SDC commands, no source, procedure, variable or environment reference"

# design as the chip links it
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $handoff/grade/lef/*.lef]] {
  read_lef $lef
}
set liberty_files [concat $::env(HANDOFF_LIBERTY) [lsort [glob $handoff/grade/lib/*.lib]]]
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $handoff/srp.v
link_design srp_top

# constraints, then the grade's derates of the corner
set faults {}
foreach sdc [list $sdc_file $handoff/grade/derate_$corner.sdc] {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    lappend faults "[file tail $sdc]: $message"
  }
  foreach line [split $output \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend faults "[file tail $sdc]: $line"
    }
  }
}
verdict read $faults "[file tail $sdc_file] and derate_$corner.sdc read on srp.v with [llength $liberty_files] Liberty files, no warning"

# reference pins
# Each port budget counts from one register's clock pin, which must be a register of the budget's own clock.
set faults {}
set resolved {}
set references [dict create]
set sinks [dict create]
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict lappend references $pin $clock
}
dict for {pin clocks} $references {
  set clocks [lsort -unique $clocks]
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    lappend faults "$pin matches [llength $found] pins"
    continue
  }
  foreach clock $clocks {
    if {![dict exists $sinks $clock]} {
      dict set sinks $clock [lmap sink [all_registers -clock [get_clocks $clock] -clock_pins] { get_full_name $sink }]
    }
    if {[lsearch -exact [dict get $sinks $clock] [get_full_name $found]] < 0} {
      lappend faults "$pin is no clock pin of a $clock register"
    }
  }
  lappend resolved "$pin ([join $clocks { }])"
}
if {[dict size $references] == 0} {
  lappend faults "no reference pin"
}
verdict "reference pins" $faults "[dict size $references] pins, each a register clock pin of its clock: [join $resolved {, }]"

if {$failures} {
  puts "HANDOFF SDC FAIL: $failures of $checks checks on [file tail $sdc_file] at the $corner corner"
  exit 1
}
puts "HANDOFF SDC PASS: $checks checks on [file tail $sdc_file] at the $corner corner"
