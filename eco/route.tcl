source [file join [file dirname [info script]] .. flow common.tcl]

load_stage eco_scan_clock
set block [ord::get_db_block]
keep_trunk_layers

set touched {}
foreach list_file [list $reports_dir/eco_import_nets.txt $reports_dir/eco_scan_nets.txt] {
  set handle [open $list_file]
  foreach name [split [read $handle] \n] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      lappend touched [$block findNet $name]
    }
  }
  close $handle
}
set touched [lsort -unique $touched]

# The global router follows changes of connection only within its own session, so each net that the earlier stages
# changed is taken off one of its pins and put back after the incremental start. Their old wires are removed, and
# every other net keeps its route.
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_route_congestion.rpt
route_detailed $reports_dir/eco_route_drc.rpt

filler_placement $fill_masters
global_connect
check_placement -verbose
puts "eco route: [llength $touched] nets routed again"

save_stage eco_route
