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

# SCAN CLOCK AT THE PARTITIONS
# The clock tree stage sizes each partition's scan_clk delay chain on
# placement estimates. With 7 to 16 buffers a chain, routed, two pins led
# their core_clk pins by only 5.9 and 8.1 ps at the fast corner, and flat
# hold missed inside those partitions in shift. Routing takes another 15 ps
# or so off the lead that global routes show, so on global routes each
# chain gives back buffers from its pin end while its pin leads by less
# than 30 ps.
proc scan_gap {partition} {
  set_mode shift
  set core [tcl::mathop::+ {*}[clock_arrival shift_fast [get_clocks scan_clk] [get_pins $partition/core_clk]]]
  set scan [tcl::mathop::+ {*}[clock_arrival shift_fast [get_clocks scan_clk] [get_pins $partition/scan_clk]]]
  set_mode func
  return [expr {($core - $scan) / 2}]
}

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_partition"} {
    lappend partitions [$inst getName]
  }
}
global_route -start_incremental
estimate_parasitics -global_routing
foreach partition $partitions {
  set inst [$block findInst $partition]
  set removed 0
  while {[scan_gap $partition] < 30.0} {
    set driver [[[$inst findITerm scan_clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match scan_clock_delay* [[$driver getInst] getName]]} {
      break
    }
    set delay [get_cells [[$driver getInst] getName]]
    unset_dont_touch $delay
    unset_dont_touch [get_nets -of_objects [get_pins -of_objects $delay]]
    remove_buffers [list [get_full_name $delay]]
    set_dont_touch [get_nets -of_objects [get_pins $partition/scan_clk]]
    estimate_parasitics -global_routing
    incr removed
  }
  puts [format "detailed: %s scan_clk chain gave back %d buffers, pin %.1f ps before its core_clk pin at the fast corner" \
    $partition $removed [scan_gap $partition]]
}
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
