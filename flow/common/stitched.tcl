source $::env(FLOW_DIR)/common/open.tcl

# SCAN CHAINS
# One chain for each scan_in pin. Partition chains hold at most 250 flops,
# so that a chip chain with 50 top flops ahead of one stays within 300.
set chains 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chains
  }
}
set ::env(SCAN_CHAINS) $chains
set ::env(SCAN_MAX_FLOPS) [dict get {lane_partition 250 pingo_dil 300} $level]
set ::env(SCAN_REPORT) $reports/scan_chains.rpt

source $::env(FLOW_DIR)/common/scan_stitch.tcl

global_connect
write_db $build/stitched.odb
