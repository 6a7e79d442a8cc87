# TRACE_SPEF may be "placement" for the flow's placement estimate, and the grade's derates are taken out unless
# TRACE_DERATE is 1, as in sign-off's clock figures

foreach name {TRACE_ODB TRACE_LIBS TRACE_SPEF TRACE_SDC TRACE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock trace: $name is not set"
  }
}
set estimate [expr {$::env(TRACE_SPEF) eq "placement"}]
foreach file [concat $::env(TRACE_ODB) $::env(TRACE_LIBS) [expr {$estimate ? {} : $::env(TRACE_SPEF)}] $::env(TRACE_SDC)] {
  if {![file readable $file]} {
    error "clock trace: cannot read $file"
  }
}

foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_db $::env(TRACE_ODB)
if {[info exists ::env(TRACE_ROLE)]} {
  set ::env(SIGNOFF_ROLE) $::env(TRACE_ROLE)
}
set ::clock_tree_built 1
foreach sdc $::env(TRACE_SDC) {
  read_sdc $sdc
}
if {$estimate} {
  source [file join [file dirname [info script]] .. flow common.tcl]
  set_wire_values
  estimate_parasitics -placement
} else {
  read_spef $::env(TRACE_SPEF)
}
if {![info exists ::env(TRACE_DERATE)] || $::env(TRACE_DERATE) ne "1"} {
  unset_timing_derate
}

set block [ord::get_db_block]
set clock_ports {clk_core clk_adc clk_apb}
set gate_patterns {*dlclkp*}

proc arrival {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || ![string is double $value] || $value > 1e10 || $value < -1e10} {
    error "clock trace: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc is_gate {inst} {
  foreach pattern $::gate_patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# the input pin of a clock cell that the clock passes through
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {[is_gate $inst]} {
      if {$name eq "CLK"} {
        return $iterm
      }
    } elseif {$name eq "A"} {
      return $iterm
    }
  }
  error "clock trace: no clock input on [$inst getName] ([[$inst getMaster] getName])"
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc kind {inst out_net} {
  set in_net [[clock_input $inst] getNet]
  if {[llength [$in_net getBTerms]] > 0} {
    return root
  }
  if {[is_gate $inst]} {
    return gate
  }
  if {[string match port_clock_delay* [$inst getName]]} {
    return delay
  }
  if {[$out_net getNonDefaultRule] ne "NULL"} {
    return trunk
  }
  return leaf
}

# the path from the port to a sink pin, as a list of {kind inst in_arrival out_arrival}, and the port's clock
set path_cache [dict create]
proc upstream {net} {
  global path_cache
  set name [$net getName]
  if {[dict exists $path_cache $name]} {
    return [dict get $path_cache $name]
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set result [list [[lindex $bterms 0] getName] {}]
  } else {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      error "clock trace: net $name has no driver"
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    lassign [upstream [$input getNet]] port steps
    lappend steps [list [kind $inst $net] [$inst getName] [arrival $input] [arrival $driver]]
    set result [list $port $steps]
  }
  dict set path_cache $name $result
  return $result
}

set clock_pin_names {CLK CLK0 CLK1 clk0 clk1 GATE GATE_N}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_gate $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[lsearch -exact $clock_pin_names [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set net [$iterm getNet]
    lassign [upstream $net] port steps
    if {[lsearch -exact $clock_ports $port] < 0} {
      error "clock trace: [$inst getName] is clocked from port $port"
    }
    set total [arrival $iterm]
    set parts [dict create root 0.0 trunk 0.0 gate 0.0 leaf 0.0 delay 0.0 wire 0.0]
    set previous 0.0
    set names {}
    foreach step $steps {
      lassign $step kind name in_arrival out_arrival
      dict set parts wire [expr {[dict get $parts wire] + $in_arrival - $previous}]
      dict set parts $kind [expr {[dict get $parts $kind] + $out_arrival - $in_arrival}]
      set previous $out_arrival
      lappend names "$kind:$name"
    }
    dict set parts wire [expr {[dict get $parts wire] + $total - $previous}]
    set gates [lmap step $steps {expr {[lindex $step 0] eq "gate" ? [lindex $step 1] : [continue]}}]
    lappend rows [list $port "[$inst getName]/[[$iterm getMTerm] getName]" $total $parts [llength $steps] \
      [expr {[llength $gates] ? [lindex $gates end] : "-"}] $names]
  }
}

if {[llength $rows] == 0} {
  error "clock trace: no clock pins found"
}

set tsv [open $::env(TRACE_OUT).tsv w]
puts $tsv "clock\tpin\tarrival_ns\troot_ns\ttrunk_ns\tgate_ns\tleaf_ns\tdelay_ns\twire_ns\tcells\tlast_gate\tpath"
foreach row $rows {
  lassign $row port pin total parts depth gate names
  puts $tsv [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%d\t%s\t%s" $port $pin $total \
    [dict get $parts root] [dict get $parts trunk] [dict get $parts gate] [dict get $parts leaf] \
    [dict get $parts delay] [dict get $parts wire] $depth $gate [join $names " "]]
}
close $tsv

set rpt [open $::env(TRACE_OUT).rpt w]
puts $rpt "clock arrival trace of $::env(TRACE_ODB)"
puts $rpt "parasitics $::env(TRACE_SPEF)"
puts $rpt "constraints $::env(TRACE_SDC)"
puts $rpt "derates [expr {[info exists ::env(TRACE_DERATE)] && $::env(TRACE_DERATE) eq {1} ? {kept} : {taken out}}]"
puts $rpt ""
foreach port $clock_ports {
  set mine [lmap row $rows {expr {[lindex $row 0] eq $port ? $row : [continue]}}]
  if {[llength $mine] == 0} {
    error "clock trace: no pins on $port"
  }
  set sorted [lsort -real -index 2 $mine]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set spread [expr {[lindex $last 2] - [lindex $first 2]}]
  set mean [expr {[tcl::mathop::+ {*}[lmap row $mine {lindex $row 2}]] / [llength $mine]}]
  puts $rpt [format "%s: %d pins, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $port [llength $mine] \
    [lindex $first 2] [lindex $last 2] $mean $spread]
  foreach {label row} [list earliest $first latest $last] {
    lassign $row port pin total parts depth gate names
    puts $rpt [format "  %s %s at %.3f ns: root %.3f trunk %.3f gate %.3f leaf %.3f delay %.3f wire %.3f, %d cells" \
      $label $pin $total [dict get $parts root] [dict get $parts trunk] [dict get $parts gate] [dict get $parts leaf] \
      [dict get $parts delay] [dict get $parts wire] $depth]
    puts $rpt "    path: [join $names { }]"
  }
  # percentiles
  set count [llength $sorted]
  set cuts {}
  foreach share {0.001 0.01 0.05 0.5 0.95 0.99 0.999} {
    lappend cuts [format "%.1f%% %.3f" [expr {$share * 100}] [lindex [lindex $sorted [expr {int($share * ($count - 1))}]] 2]]
  }
  puts $rpt "  percentiles: [join $cuts {, }]"
  # gated against free pins, and the branches below each gate
  set groups [dict create]
  foreach row $mine {
    dict lappend groups [lindex $row 5] [lindex $row 2]
  }
  set gated [lmap row $mine {expr {[lindex $row 5] ne "-" ? [lindex $row 2] : [continue]}}]
  set free [lmap row $mine {expr {[lindex $row 5] eq "-" ? [lindex $row 2] : [continue]}}]
  foreach {label values} [list "behind a gate" $gated "free" $free] {
    if {[llength $values]} {
      puts $rpt [format "  %s: %d pins, %.3f to %.3f ns" $label [llength $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
    }
  }
  set branch_rows {}
  dict for {gate values} $groups {
    if {$gate eq "-"} {
      continue
    }
    lappend branch_rows [list $gate [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  if {[llength $branch_rows]} {
    set by_min [lsort -real -index 2 $branch_rows]
    set by_max [lsort -real -index 3 $branch_rows]
    puts $rpt "  gates: [llength $branch_rows]; earliest branches:"
    foreach branch [lrange $by_min 0 4] {
      puts $rpt [format "    %s: %d pins, %.3f to %.3f ns" {*}$branch]
    }
    puts $rpt "  latest branches:"
    foreach branch [lreverse [lrange $by_max end-4 end]] {
      puts $rpt [format "    %s: %d pins, %.3f to %.3f ns" {*}$branch]
    }
  }
  # mean of each part over the earliest and the latest 1% of pins
  set tail [expr {max(1, $count / 100)}]
  foreach {label part_rows} [list "earliest 1%" [lrange $sorted 0 [expr {$tail - 1}]] "latest 1%" [lrange $sorted end-[expr {$tail - 1}] end]] {
    set sums [dict create root 0.0 trunk 0.0 gate 0.0 leaf 0.0 delay 0.0 wire 0.0 cells 0.0]
    foreach row $part_rows {
      dict for {key value} [lindex $row 3] {
        dict set sums $key [expr {[dict get $sums $key] + $value}]
      }
      dict set sums cells [expr {[dict get $sums cells] + [lindex $row 4]}]
    }
    set n [llength $part_rows]
    puts $rpt [format "  %s (%d pins), mean: root %.3f trunk %.3f gate %.3f leaf %.3f delay %.3f wire %.3f, %.1f cells" \
      $label $n {*}[lmap key {root trunk gate leaf delay wire cells} {expr {[dict get $sums $key] / $n}}]]
  }
  puts $rpt ""
}
close $rpt
puts "clock trace: [llength $rows] clock pins written to $::env(TRACE_OUT).tsv and .rpt"
