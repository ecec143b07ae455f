set ::clock_tree_built 1
source $::env(FLOW_DIR)/pingo_dil/scenes.tcl

# GLOBAL ROUTE
# Signals on M2 to M7, with every third M7 track kept out by the
# floorplan's blockages. A quarter of each layer is kept back for the
# detailed router, as in the trial route. The clock trees were balanced on
# M5's resistance and stay on M4 to M7. Free to use M2 and M3, the clock
# came 39 ps later at the registers than the tree's estimate, and setup
# missed by 57 ps before repair; on M4 to M7, 24 ps later and 3 ps short.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $reports/detailed_congestion.rpt
estimate_parasitics -global_routing
report_scenes global_route

# REPAIR
# Hold as after the tree: a margin of 10 ps, and no padding of ends that
# already meet it.
global_route -start_incremental
repair_timing -setup
repair_hold_missed 10
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_scenes repaired

# DETAILED ROUTE
detailed_route -output_drc $reports/detailed_drc.rpt

# REPAIR ON EXTRACTED WIRES
# The routed clock trees differ from their estimate most in shift, where
# hold missed by up to 57 ps, and at 815 ends at the fast corner, once
# extracted. Rounds of repair, routing and extraction, each kept only if it
# gains. Setup and hold alone are repaired here, and the ECO stage mends
# the limits that extraction finds broken. Extraction refuses a route with
# shorts, so a route with shorts goes on without them, and the next stage
# fails on its violations.
set file [open $reports/detailed_drc.rpt]
set shorts [regexp -all -line {^violation type: Short} [read $file]]
close $file
if {$shorts} {
  puts "detailed: $shorts shorts, no repair on extracted wires"
} else {
  set_extraction_rules_file $platform/rcx_patterns.rules
  repair_timing_after_route 5 10
}
write_db $build/detailed.odb
