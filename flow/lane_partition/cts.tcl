source $::env(FLOW_DIR)/common/scenes.tcl
source $::env(FLOW_DIR)/common/scene_report.tcl

set block [ord::get_db_block]

# LANE CLOCK MUX
# The lane tree starts at the mux output. The mux stands at the centre of
# the registers and gates that it clocks, where the tree's root belongs:
# lane_clk and scan_clk, whose pins both stand in the middle of the north
# edge, then each run half the partition's height. Against a mux at the
# lane_clk pin, when that pin stood on the south edge,
# this took 50 ps off the gap between the two trees in shift, which the
# scan paths between them cover in hold, at no cost to the lane tree.
# The mux takes the LVT cell of its kind, as the tree's buffers do.
set lane_pin [$block findBTerm lane_clk]
set muxes [lsort -unique [lmap iterm [[$lane_pin getNet] getITerms] {$iterm getInst}]]
if {[llength $muxes] != 1} {
  error "cts: lane_clk reaches [llength $muxes] cells, not the clock mux alone"
}
set mux [lindex $muxes 0]
set sinks {}
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
  if {[$iterm getInst] ne $mux} {
    lappend sinks [$iterm getAvgXY]
  }
}
set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
$mux setLocation [expr {$x - [[$mux getMaster] getWidth] / 2}] [expr {$y - [[$mux getMaster] getHeight] / 2}]
$mux swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_L} [[$mux getMaster] getName]]]

# Like every other port that switches, lane_clk gets a buffer at its pin.
# It is the only cell between the pin and the mux, and the tree builder and
# the repairs leave both cells and both nets as they are.
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [$lane_pin getBPins] 0] getBBox]
set port_net [[$lane_pin getNet] getName]
set core_box [$block getCoreArea]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
set port_buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $port_net \
  -location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] [expr {double($pin_y) / $dbu}]] \
  -buffer_name lane_clk_port -net_name lane_clk_port]
set port_buffer [$block findInst [get_full_name $port_buffer]]
detailed_placement
set_dont_touch [list [$mux getName] [$port_buffer getName] $port_net [[[$port_buffer findITerm Y] getNet] getName]]

# CLOCK TREES
# Clock wires are estimated on M5, where the trunks run. The trees are
# built of LVT buffers from BUFx4 up, with up to 64 registers a leaf. That
# took a level off the lane tree and 50 ps off its insertion against the
# libraries' own choice, and keeps the core tree's gated branches, which
# set its insertion, to one level behind their gates. The skew limit holds
# both trees well inside the lane clock's 80 ps and keeps the core tree's
# share of the 100 ps through the hierarchy small.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_buffers {}
foreach cell [get_lib_cells BUFx*_ASAP7_75t_L] {
  if {[regexp {^BUFx(\d+)f?_} [get_name $cell] -> drive] && $drive >= 4 && [get_name $cell] ni $clock_buffers} {
    lappend clock_buffers [get_name $cell]
  }
}
clock_tree_synthesis -max_skew 60 -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 64

# Port budgets count from the mean arrival at the registers, which the
# constraints now find on the tree.
set ::clock_tree_built 1
read_modes

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes cts
write_db $build/cts.odb
