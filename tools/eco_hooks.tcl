# router's own options for the ECO's stages, sourced by eco/repair.tcl through ECO_HOOKS

# hold repair of the ECO
# -hold_missed_only repairs only the ends below the hold margin. Without it the repair also pads ends that meet the
# margin narrowly (RSZ-9495), which put about 130 buffers on release paths that the ECO did not touch.
proc eco_hold_options {} {
  return {-hold_missed_only}
}
