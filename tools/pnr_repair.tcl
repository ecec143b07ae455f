# REPAIRS OF THE ROUTER'S OWN
# The flow calls these by name, so that its scripts keep to OpenROAD's
# commands. Hold repair pads only the ends that miss the margin.
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

proc repair_after_route {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin
}

# Setup and hold alone. At the top the slew repair of the call above
# buffered 3,335 nets into or over the blocks for sharper edges against
# crosstalk, and timed other nets by its own estimate, where sign-off's
# extraction found no limit broken. The ECO stage mends what extraction
# does find.
proc repair_timing_after_route {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design
}

# No cures for nets that switching neighbours could throw: sign-off times
# no crosstalk and sets no limit on it. The setting is kept in the database
# for every later stage.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}
