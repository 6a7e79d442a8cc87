# the routed database with the vccd1 ring sides of one SRAM taken off the block pins and the special wiring, so that
# the chip's met5 lands nowhere on that ring
source [file join [file dirname [info script]] .. .. flow common.tcl]

set sram_name u_pulse_list.u_bank0_hi.u_macro
read_views
read_db $::env(TEST_DESIGN)
set block [ord::get_db_block]
set inst [$block findInst $sram_name]
if {$inst eq "NULL"} {
  error "no SRAM $sram_name"
}

set sides {}
foreach geometry [[$inst findITerm $power_net] getGeometries] {
  lassign $geometry layer rect
  if {[$layer getName] eq $strap_layer} {
    lappend sides [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

set removed 0
foreach pin [[$block findBTerm $power_net] getBPins] {
  foreach box [$pin getBoxes] {
    if {[lsearch -exact $sides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
      odb::dbBPin_destroy $pin
      incr removed
      break
    }
  }
}
foreach wire [[$block findNet $power_net] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [lsearch -exact $sides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
      odb::dbSBox_destroy $box
    }
  }
}
if {$removed != [llength $sides] || $removed == 0} {
  error "$removed of [llength $sides] ring sides of $sram_name were block pins"
}
write_db $::env(TEST_OUTPUT)
