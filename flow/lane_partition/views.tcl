# The views' constraints define scan_clk too and leave the lane clock mux
# live, and drive no port, since a driving cell would enter every arc.
set timing_view 1
source $::env(FLOW_DIR)/common/open.tcl

set views $::env(VIEW_DIR)
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/lane_partition.lef
} else {
  estimate_parasitics -placement
  write_timing_model -library_name lane_partition_$corner $views/lane_partition_$corner.lib
}
