source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

# GLOBAL PLACEMENT
# From the places the chains were stitched by, now timed.
global_placement -timing_driven -skip_initial_place -density 0.65

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_stage placed
write_db $build/placed.odb
write_def $build/placed.def
