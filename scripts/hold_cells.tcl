# hold cells of a layout, by the pin that each one drives: repair names them hold*, and a chain of them ends on the
# pin whose hold it mends
if {![file readable $::env(HOLD_CELLS_ODB)]} {
  error "cannot read $::env(HOLD_CELLS_ODB)"
}
read_db $::env(HOLD_CELLS_ODB)

set kinds [dict create scan 0 data 0 macro 0 chain 0 other 0]
set masters [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]
  set kind other
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [[$load getMTerm] getName]
      if {$pin eq "SCD"} {
        set kind scan
      } elseif {[[[$load getInst] getMaster] isBlock] && $kind eq "other"} {
        set kind macro
      } elseif {[string match hold* [[$load getInst] getName]] && $kind eq "other"} {
        set kind chain
      } elseif {$pin eq "D" && $kind eq "other"} {
        set kind data
      }
    }
  }
  dict incr kinds $kind
}

set report [open $::env(HOLD_CELLS_REPORT) w]
puts $report "hold cells $total"
puts $report "driving a scan input (SCD) [dict get $kinds scan]"
puts $report "driving a data input (D) [dict get $kinds data]"
puts $report "driving an SRAM pin [dict get $kinds macro]"
puts $report "driving the next hold cell [dict get $kinds chain]"
puts $report "driving other pins [dict get $kinds other]"
dict for {master count} $masters {
  puts $report "  $master $count"
}
close $report
