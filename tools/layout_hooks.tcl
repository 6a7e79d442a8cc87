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

# router's count of the violations that stand in the design, routing nothing
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
}
