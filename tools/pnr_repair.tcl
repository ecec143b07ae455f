# REPAIRS OF THE ROUTER'S OWN
# The flow calls these by name, so that its scripts keep to OpenROAD's
# commands. Hold repair pads only the ends that miss the margin.
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

proc repair_after_route {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin
}
