source [file join [file dirname [info script]] .. flow common.tcl]

set view $::env(HOLD_VIEW)
set mode $::env(HOLD_MODE)
set stage $::env(HOLD_STAGE)
set tsv_file $::env(HOLD_TSV)
if {$view ni {placement global_route extraction signoff}} {
  error "HOLD_VIEW is $view, not one of placement, global_route, extraction, signoff"
}
if {$mode ni {flow func shift} || ($view eq "signoff" && $mode eq "flow")} {
  error "HOLD_MODE is $mode, which the $view view does not time"
}
set inputs [list $results_dir/$stage.odb]
if {$view eq "extraction"} {
  foreach corner $timing_corners {
    lappend inputs $results_dir/${stage}_$corner.spef
  }
}
if {$view eq "signoff"} {
  lappend inputs $::env(HOLD_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "$file cannot be read"
  }
}

# constraints of the mode
# The flow reads its own SDC with scan_en free. A sign-off mode holds scan_en, and sign-off names its mode and corner.
switch $mode {
  flow {
    set sdc_files $::env(FLOW_SDC)
  }
  func - shift {
    set sdc_files $::env(MODE_SDC_PREFIX)_$mode.sdc
    set ::env(SRP_SCAN_FREE) 0
  }
}
if {$view eq "signoff"} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) fast
  set ::env(SIGNOFF_CORNER) ff_n40C_1v95
}

# session and parasitics
switch $view {
  placement {
    load_timing_stage $stage
    set_wire_values
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints $sdc_files
  }
  global_route {
    load_timing_stage $stage
    set_wire_values
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints $sdc_files
    keep_trunk_layers
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }

    # The layout is routed, and the global router leaves nets that have wires alone, so every signal wire is removed
    # from the session first. The placement is kept as it is and nothing is saved.
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route
    estimate_parasitics -global_routing
  }
  extraction {
    load_timing_stage $stage
    foreach corner $timing_corners {
      read_spef -corner $corner $results_dir/${stage}_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints $sdc_files
  }
  signoff {
    read_views $::env(FAST_LIBERTY_FILES)
    read_db $results_dir/$stage.odb
    read_spef $::env(HOLD_SPEF)
    set ::clock_tree_built 1
    read_constraints $sdc_files
    set_propagated_clock [all_clocks]
    # read again after the constraints, as sign-off does
    read_spef $::env(HOLD_SPEF)
  }
}
set role [expr {[info exists ::srp_role] ? $::srp_role : "unknown"}]
set scene_option [expr {[info exists ::corner_session] ? {-scenes fast} : {}}]

# endpoint kinds
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  switch [get_property $pin lib_pin_name] {
    SCD {
      return scan
    }
    D {
      return data
    }
  }
  return other
}

# the early arrival at a clock pin of the clock edge that launched the path
proc launch_clock_arrival {end} {
  set path [$end path]
  set pins [$path pins]
  set start [lsearch -exact $pins [get_property $end startpoint]]
  if {$start < 0 || $start + 1 >= [llength $pins]} {
    return -
  }
  set clock_pin [lindex $pins $start+1]
  if {![sta::is_clock $clock_pin]} {
    return -
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$path start_path] tag] -> clock edge]} {
    return -
  }
  set scene [expr {[info exists ::corner_session] ? [list -scene fast] : {}}]
  with_output_to_variable text {report_arrival {*}$scene -digits 6 $clock_pin}
  set times {}
  foreach line [split $text \n] {
    if {[scan $line "($clock $edge) r %\[^:\]:%*s f %\[^:\]:%*s" rise fall] == 2} {
      set times [lmap time [list $rise $fall] {expr {$time eq "---" ? [continue] : $time}}]
    }
  }
  if {[llength $times] == 0} {
    return -
  }
  return [format %.6f [tcl::mathfunc::min {*}$times]]
}

proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

# worst hold path of every endpoint at the fast corner
set ends [find_timing_paths -path_delay min {*}$scene_option -group_path_count 100000000]
set rows [dict create]
foreach end $ends {
  set pin [$end pin]
  set key [list [get_full_name $pin] [$end check_role]]
  set slack [$end slack]
  if {[dict exists $rows $key] && [lindex [dict get $rows $key] 1] <= [ns $slack]} {
    continue
  }
  dict set rows $key [list [endpoint_kind $pin] [ns $slack] [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
    [launch_clock_arrival $end] [ns [$end target_clk_arrival]] [ns [$end crpr]] [ns [$end margin]]]
}
if {[dict size $rows] == 0} {
  error "no hold endpoint at the fast corner"
}

set tsv [open $tsv_file.new w]
puts $tsv "# view $view"
puts $tsv "# mode $mode"
puts $tsv "# role $role"
puts $tsv "# stage $stage"
puts $tsv [join {endpoint check kind slack arrival required launch_clock capture_clock crpr hold_time} \t]
dict for {key values} $rows {
  puts $tsv [join [concat $key $values] \t]
}
puts $tsv "# end [dict size $rows]"
close $tsv
file rename -force $tsv_file.new $tsv_file
puts "hold endpoints: [dict size $rows] ($view, $mode, $role derate) in $tsv_file"

# full paths of the named endpoints
if {[info exists ::env(HOLD_TRACE)] && $::env(HOLD_TRACE) ne ""} {
  set trace [open $::env(HOLD_TRACE)]
  set names [lsearch -all -inline -not [split [read $trace] \n] {}]
  close $trace
  set report_file [file rootname $tsv_file].paths
  file delete $report_file
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    report_checks -path_delay min {*}$scene_option -to $pin -format full_clock_expanded -fields {slew cap} -digits 4 \
      >> $report_file
  }
  puts "paths of [llength $names] endpoints in $report_file"
}
