source [file join [file dirname [info script]] common.tcl]

load_timing_stage eco
set ::clock_tree_built 1
read_constraints
keep_trunk_layers
set block [ord::get_db_block]

# diodes at the pins that the open router's antenna check finds violated
# The layout tool's own check allowed an sram input a side-area ratio of 3,135 on met4 where sign-off's check allows
# 400, so the pins that sign-off's check fails get a diode beside them, which the router joins on the lower layers.
set entries {}
set pins_file [open $reports_dir/antenna_pins.txt]
while {[gets $pins_file line] >= 0} {
  if {[llength $line] == 2} {
    lappend entries $line
  }
}
close $pins_file
puts "antenna pins from the open check: [llength $entries]"

if {[llength $entries]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set index 0
  foreach entry $entries {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "antenna pin $pin_name of net $net_name is not in the layout"
    }
    while {[$block findInst antenna_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $diode_master antenna_diode_$index]
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "antenna diode antenna_diode_$index on $net_name beside $pin_name"
  }
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  hold_trunk_keepouts
  check_placement -verbose
  set_placement_padding -masters $tie_master -left 0 -right 0
  global_route -end_incremental
  route_detailed $reports_dir/antenna_drc.rpt
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}

save_stage antenna
