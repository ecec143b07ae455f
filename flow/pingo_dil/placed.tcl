source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl

# GLOBAL PLACEMENT
# From the places the chains were stitched by, now timed.
global_placement -timing_driven -skip_initial_place -density 0.6

# REPAIR
estimate_parasitics -placement
buffer_ports

# Timing repair would otherwise take some port buffers out again: six AHB
# inputs once reached their logic with no buffer between.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_stage placed
write_db $build/placed.odb
write_def $build/placed.def
