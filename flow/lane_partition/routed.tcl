set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/scenes.tcl
source $::env(FLOW_DIR)/common/scene_report.tcl

# GLOBAL ROUTE
# Signals and clocks on M2 to M6; M1 holds the cells' pins and rails.
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes global_route

# REPAIR
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt

# REPAIR ON EXTRACTED WIRES
# Rounds of repair, routing and extraction, each kept only if it gains.
# The hold margin covers the gap between this extraction and sign-off's.
set_extraction_rules_file $platform/rcx_patterns.rules
repair_after_route 5 10
write_db $build/routed.odb
