source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch

estimate_parasitics -placement
buffer_ports

# port buffers
# sign-off wants a buffer at every port that switches, and a later timing repair may otherwise take one out
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set lib_cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      lappend port_buffers [sta::db_inst_to_sta [$iterm getInst]]
    }
  }
}
set_dont_touch $port_buffers
puts "[llength $port_buffers] port buffers held"

repair_design {*}$repair_design_options

save_stage repair_design
