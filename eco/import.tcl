source [file join [file dirname [info script]] .. flow common.tcl]

# release database and the change list of the patched netlist
read_views
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

set changes {}
set changes_file [open $::env(ECO_CHANGES)]
while {[gets $changes_file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend changes $line
  }
}
close $changes_file

# names as the database holds them, with the brackets of escaped Verilog names escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc find_iterm {inst_name pin_name} {
  set inst [$::block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  return $iterm
}

# An input port reaches the logic through its port buffer, so a new reader takes the buffer's output.
proc port_net {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  set readers [lmap iterm [$net getITerms] { expr {([$iterm getIoType] eq "INPUT") ? [$iterm getInst] : [continue]} }]
  if {[llength $readers] == 1 && [string match sky130_fd_sc_hd__buf_* [[[lindex $readers 0] getMaster] getName]]} {
    return [driven_net [lindex $readers 0]]
  }
  return $net
}

# new cells and nets
# Registers are made scan flops at once, so that they take their final size in placement.
set new_insts {}
set new_registers {}
set created_nets {}
foreach line $changes {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    cell {
      lassign $words -> name master_name
      if {[$block findInst [db_name $name]] ne "NULL"} {
        error "cell $name is already in the release database"
      }
      lappend new_insts [odb::dbInst_create $block [find_master $master_name] [db_name $name]]
    }
    register {
      lassign $words -> name master_name
      set scan_master [scan_master_name $master_name]
      if {$scan_master eq ""} {
        error "no scan flop for $master_name of $name"
      }
      set inst [odb::dbInst_create $block [find_master $scan_master] [db_name $name]]
      lappend new_insts $inst
      lappend new_registers $inst
    }
    net {
      set name [db_name [lindex $words 1]]
      if {[$block findNet $name] ne "NULL"} {
        error "net $name is already in the release database"
      }
      dict set created_nets $name [odb::dbNet_create $block $name]
    }
  }
}

# Every source is looked up before any pin moves, since a source named by a pin of the release means the net that
# pin had there.
set sources [dict create]
foreach line $changes {
  set words [split $line " "]
  if {[lindex $words 0] ni {connect reconnect}} {
    continue
  }
  set source [lindex $words 3]
  if {[dict exists $sources $source]} {
    continue
  }
  lassign [split $source :] kind name
  switch -- $kind {
    net {
      set net [$block findNet [db_name $name]]
    }
    pin {
      set separator [string last / $name]
      set net [[find_iterm [string range $name 0 [expr {$separator - 1}]] [string range $name [expr {$separator + 1}] end]] getNet]
    }
    port {
      set net [port_net $name]
    }
    default {
      error "unknown source $source"
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "source $source has no net in the release database"
  }
  dict set sources $source $net
}

# connections
set reconnected {}
set touched_nets {}
set left_nets {}
foreach line $changes {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    connect - reconnect {
      lassign $words kind inst_name pin_name source
      set iterm [find_iterm $inst_name $pin_name]
      if {$kind eq "reconnect"} {
        if {[$iterm getNet] eq "NULL"} {
          error "$inst_name/$pin_name is not connected in the release database"
        }
        lappend touched_nets [[$iterm getNet] getName]
        lappend left_nets [[$iterm getNet] getName]
        $iterm disconnect
        lappend reconnected "$inst_name/$pin_name"
      } elseif {[$iterm getNet] ne "NULL"} {
        error "$inst_name/$pin_name is connected twice"
      }
      set net [dict get $sources $source]
      $iterm connect $net
      lappend touched_nets [$net getName]
    }
    output {
      error "the change list rebuilds output port [lindex $words 1], which this stage does not do"
    }
    cell - register - net - clock {}
    default {
      error "unknown change: $line"
    }
  }
}

# Supply pins of the new cells, and their scan and clock pins are joined in the scan and clock stage.
global_connect

# dead logic
# The nets that the reconnected pins left are followed back, and a cell whose outputs no longer reach a pin or a port
# is removed, with the antenna diodes on its nets. Cells that were already without readers in the release stay.
proc live_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {([$iterm getIoType] eq "INPUT") && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
      return 1
    }
  }
  return 0
}

proc remove_net {net} {
  dict set ::destroyed_nets $net 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
      dict set ::removed [[$iterm getInst] getName] $::diode_cell
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

set removed [dict create]
set destroyed_nets [dict create]
set lost_pin_nets {}
set frontier [lmap name $left_nets { $block findNet $name }]
while {[llength $frontier]} {
  set next {}
  foreach net [lsort -unique $frontier] {
    # a removed cell with two outputs, such as an adder, takes the net of its other output with it
    if {$net eq "NULL" || [dict exists $destroyed_nets $net] || [live_net $net]} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    foreach inst $drivers {
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match *df* $master_name] || [string match *dlclkp* $master_name]} {
        continue
      }
      set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
      if {[llength [lmap output $outputs { expr {[live_net $output] ? $output : [continue]} }]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {([$iterm getIoType] eq "INPUT") && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend next [$iterm getNet]
          lappend lost_pin_nets [[$iterm getNet] getName]
        }
      }
      dict set removed [$inst getName] $master_name
      odb::dbInst_destroy $inst
      foreach output $outputs {
        if {$output ne $net} {
          remove_net $output
        }
      }
    }
    remove_net $net
  }
  set frontier $next
}

# every input of the change is driven
set floating {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {([$iterm getIoType] eq "INPUT") && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "inputs left open: $floating"
}

set report [open $reports_dir/eco_import.rpt w]
puts $report "cells added [llength $new_insts], of them registers [llength $new_registers]"
puts $report "pins reconnected [llength $reconnected]"
foreach pin $reconnected {
  puts $report "  $pin"
}
puts $report "cells removed [dict size $removed]"
dict for {name master_name} $removed {
  puts $report "  $name $master_name"
}
close $report
# nets to route again: those of the new cells and those that lost a pin
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
lappend touched_nets {*}$left_nets {*}$lost_pin_nets
set cells [open $reports_dir/eco_import_cells.txt w]
puts $cells [join [lmap inst $new_insts { $inst getName }] \n]
close $cells
set touched [open $reports_dir/eco_import_nets.txt w]
puts $touched [join [lsort -unique [lmap name $touched_nets { expr {[$block findNet $name] ne "NULL" ? $name : [continue]} }]] \n]
close $touched
puts "eco import: [llength $new_insts] cells added, [dict size $removed] removed, [llength $reconnected] pins reconnected"

save_stage eco_import
