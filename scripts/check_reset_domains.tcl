source [file join [file dirname [info script]] .. flow common.tcl]

set netlist build/srp/synth/srp.v
if {[info exists ::env(RESET_DOMAINS_NETLIST)]} {
  set netlist $::env(RESET_DOMAINS_NETLIST)
}
read_views
read_verilog $netlist
link_design $design_top

# clocks and the reset of each domain
# The period plays no part, since the clocks only name the domain of each clock pin.
set domain_resets {clk_core rst_core_n clk_adc rst_adc_n clk_apb rst_apb_n}
foreach clock [dict keys $domain_resets] {
  create_clock -name $clock -period 10.0 [get_ports $clock]
}
set allowed_ports {test_mode scan_en scan_in*}

proc allowed_port {name} {
  foreach pattern $::allowed_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# asynchronous clear and preset pins of each register cell
proc async_pins {lib_cell} {
  if {![info exists ::async_pins($lib_cell)]} {
    set pins {}
    foreach arc_set [[lindex [get_lib_cells */$lib_cell] 0] timing_arc_sets] {
      if {[$arc_set role] eq "Reg Set/Clr"} {
        lappend pins [get_name [$arc_set from]]
      }
    }
    set ::async_pins($lib_cell) [lsort -unique $pins]
  }
  return $::async_pins($lib_cell)
}

proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

# trace every asynchronous pin back to ports and registers
set checked 0
set faults {}
set unclocked {}
foreach cell [all_registers -cells] {
  set pins [async_pins [get_property $cell ref_name]]
  if {![llength $pins]} {
    continue
  }
  incr checked
  set name [get_full_name $cell]
  set clocks {}
  set async {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend clocks {*}[pin_clocks $pin]
    } elseif {[lsearch -exact $pins [get_name $pin]] >= 0} {
      lappend async $pin
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked [list $name [expr {[llength $clocks] ? [join $clocks ,] : "none"}]]
    continue
  }
  set clock [lindex $clocks 0]
  set own_reset [dict get $domain_resets $clock]
  foreach pin $async {
    set sources {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        set port [get_full_name $start]
        if {$port ne $own_reset && ![allowed_port $port]} {
          lappend sources $port
        }
      } else {
        set start_clocks [pin_clocks $start]
        if {$start_clocks ne [list $clock]} {
          lappend sources "[get_full_name [get_property $start instance]]([join $start_clocks ,])"
        }
      }
    }
    foreach source [lsort -unique $sources] {
      lappend faults [list $name $clock [get_name $pin] $source]
    }
  }
}

# report
foreach fault [lsort -index 0 $faults] {
  puts [format "FAIL %-50s %-9s %-8s %s" {*}$fault]
}
foreach register [lsort -index 0 $unclocked] {
  puts [format "FAIL %-50s clocks: %s" {*}$register]
}
set registers [llength [lsort -unique [lmap fault $faults {lindex $fault 0}]]]
if {$checked == 0} {
  puts "RESET DOMAINS FAIL: no register with an asynchronous clear or preset in $netlist"
  exit 1
}
if {[llength $faults] || [llength $unclocked]} {
  puts "RESET DOMAINS FAIL: [llength $faults] faults on $registers of $checked registers, [llength $unclocked] registers without one clock"
  exit 1
}
puts "RESET DOMAINS PASS: $checked registers, each cleared or preset from its own domain only"
