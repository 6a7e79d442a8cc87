# router's own commands, sourced by flow/common.tcl through LAYOUT_HOOKS

# clock trunk layers
# set_net_routing holds the trunk nets to the trunk layers in global and detailed routing; only the ways into pins
# may leave them
proc hold_net_layers {names layers} {
  if {[llength $names] == 0} {
    return
  }
  set_net_routing -layers $layers [get_nets $names]
}

# hold repair of the ECO
# -hold_missed_only repairs only the ends below the hold margin. Without it the repair also pads ends that meet the
# margin narrowly (RSZ-9495), which put about 130 buffers on release paths that the ECO did not touch.
proc eco_hold_options {} {
  return {-hold_missed_only}
}
