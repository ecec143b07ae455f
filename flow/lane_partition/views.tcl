# The views' constraints define scan_clk too and leave the lane clock mux
# live, and drive no port, since a driving cell would enter every arc. The
# port budgets count from the finished tree.
set timing_view 1

# CI writes views of the placed partition, which has neither a tree nor
# wires. Its parasitics are then estimated from placement, and no SPEF is
# written. Each stage's database carries the stage's name.
set routed [expr {[file rootname [file tail $::env(STAGE_IN)]] in {routed finished}}]
set clock_tree_built $routed
source $::env(FLOW_DIR)/common/open.tcl

set views $::env(VIEW_DIR)
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/lane_partition.lef

  # The netlist leaves out the cells without logic: taps, decaps, fillers.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/lane_partition.v
} else {
  # One corner a session, so that no view takes another corner's delays.
  # The kit has one set of extraction rules for all corners.
  if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/lane_partition_$corner.spef
    read_spef $views/lane_partition_$corner.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name lane_partition_$corner $views/lane_partition_$corner.lib
}
