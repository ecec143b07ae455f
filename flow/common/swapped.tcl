source $::env(FLOW_DIR)/common/open.tcl

source $::env(FLOW_DIR)/common/scan_swap.tcl

global_connect
write_db $build/swapped.odb
