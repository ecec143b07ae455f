source /opt/signoff/sdc.tcl

# The top's timing views of this partition are written with timing_view set
# to 1: scan_clk is then defined too and the lane clock mux is left live, so
# that the top sees the scan pins' arcs in shift as well as in func.
if {![info exists ::timing_view]} {
    set ::timing_view 0
}

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name lane_clk -period 1204.5 [get_ports lane_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks lane_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lane_clk}]

if {$::timing_view} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 60 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]

    # The lane clock mux passes only one of these to the lane tree at a time.
    set_clock_groups -physically_exclusive -group lane_clk -group scan_clk
}

# MODE
# Functional mode: the lane clock mux passes lane_clk, the scan flops take
# their D inputs and the clock gates follow their own enables.
if {!$::timing_view} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]

    # The tester's clock is idle in functional mode.
    set_case_analysis 0 [get_ports scan_clk]
}

# PORT DRIVE AND LOAD
# Views are written without the driving cell, which would otherwise be
# counted into every arc of the view.
if {!$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# LANE INPUTS
# These pins are the top's lane pins, so they keep the top's budget.
set lane_inputs [get_ports {lane_valid lane_data[*]}]
set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside -max 540 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# CONFIGURATION INPUTS
# The top's sweep register drives all eight partitions across the band. Of
# the 970 ps of a core cycle after uncertainty, the top needs 550 ps before
# our pins: 60 ps clock to output, 390 ps of buffered wire over up to 480 um,
# and 100 ps for skew between its tree and ours. We keep 420 ps for the
# address decode, the compare and the shadow write.
set configuration_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 550 $configuration_inputs
set_input_delay {*}$outside -min 0 $configuration_inputs

# WORD AND STATUS OUTPUTS
# Every one leaves a register. The top captures the words at our north edge
# and the status in its alignment control, up to 270 um away. It needs 600 ps
# after our pins: 250 ps of buffered wire, 200 ps of logic, 50 ps of setup
# and 100 ps for skew between the trees. That leaves us 370 ps of the 970 ps
# for clock to output and the pin buffer.
set core_outputs [get_ports {word_valid word_sof word_data[*] sts_*}]
set_output_delay {*}$outside -max 600 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RESETS
# Both reset pins are asynchronous and reach only reset synchronizers, which
# assert at once and release on their own clock. Their delay is bounded to
# half a core cycle, the rest of the top's 1000 ps being its wire, and hold
# does not apply.
set_max_delay -ignore_clock_latency 500 -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# SCAN PORTS
# scan_in reaches only the SI pins that scan_en = 0 deselects and the D pins
# of the lockup latches, whose outputs reach SI pins alone; scan_out changes
# only in shift. In this mode both are bounded like asynchronous pins.
#
# The timing views keep the setup and hold checks at scan_in against the
# clock pins whose registers and latches take it, so that the top's
# repairs and sign-off time each hop of a chain into the partition in both
# modes. Without them the hops were timed only flat. The views also carry
# setup arcs against lane_clk and scan_clk, for the paths through an open
# head latch on to the lane tree; the top's constraints say why they do
# not apply there.
if {!$::timing_view} {
    set_max_delay -ignore_clock_latency 500 -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
}
set_max_delay -ignore_clock_latency 500 -to [get_ports scan_out*]

# The lockup latches at the head of the lane tree's chains sit on the core
# tree and reach lane flops only through SI pins, which scan_en = 0
# deselects. These paths carry no data in functional mode, so they are
# bounded like the other crossings rather than timed between unrelated
# clocks. The latches exist from the scan stitch on.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups]} {
    set_max_delay -ignore_clock_latency 1000 -from $scan_lockups -to [get_clocks lane_clk]
    set_false_path -hold -from $scan_lockups -to [get_clocks lane_clk]
}

# CROSSINGS
# Every path between lane_clk and core_clk ends at a synchronizer's first
# stage, at a register qualified by one, or at a reset synchronizer. Each
# is bounded to one core cycle, the shorter period, without clock latency,
# and hold does not apply to it.
set crossing_delay 1000

# The FIFO's Gray write pointer, its ready flag, the lock state and the
# clock monitor's toggle go through two-flop synchronizers.
set lane_launch [get_cells {u_fifo.write_gray* u_fifo.write_ready* u_lock.locked* u_clock_monitor.toggle*}]
set core_first_stages [get_cells {u_fifo.g_pointer_sync*first_stage* u_fifo.u_write_ready_sync.first_stage* u_status.u_locked_sync.first_stage* u_clock_monitor.u_toggle_sync.first_stage*}]
set_max_delay -ignore_clock_latency $crossing_delay -from $lane_launch -to $core_first_stages
set_false_path -hold -from $lane_launch -to $core_first_stages

# The read side's ready flag and the effective enable cross the other way.
set core_launch [get_cells {u_fifo.read_ready* u_config.enabled*}]
set lane_first_stages [get_cells {u_fifo.u_read_ready_sync.first_stage* u_config.u_enable_sync.first_stage*}]
set_max_delay -ignore_clock_latency $crossing_delay -from $core_launch -to $lane_first_stages
set_false_path -hold -from $core_launch -to $lane_first_stages

# FIFO words are read only after the synchronized write pointer has passed
# them, and the offset only while the synchronized lock is set.
set lane_held [get_cells {u_fifo.g_entry*stored* u_lock.offset*}]
set core_readers [get_cells {u_fifo.word_data* u_fifo.word_sof* u_status.sts_offset*}]
set_max_delay -ignore_clock_latency $crossing_delay -from $lane_held -to $core_readers
set_false_path -hold -from $lane_held -to $core_readers

# The configuration shadow has been stable for a whole sweep when the
# synchronized enable rises and the lane captures it.
set core_held [get_cells {u_config.g_marker*stored* u_config.threshold_shadow* u_config.frame_blocks_shadow*}]
set lane_captures [get_cells {u_config.marker[* u_config.threshold[* u_config.frame_blocks[*}]
set_max_delay -ignore_clock_latency $crossing_delay -from $core_held -to $lane_captures
set_false_path -hold -from $core_held -to $lane_captures

# The clock monitor holds the lane in reset through the asynchronous stages
# of its reset synchronizer, the only lane_clk register that it reaches.
set clock_absent [get_cells u_clock_monitor.present*]
set_max_delay -ignore_clock_latency $crossing_delay -from $clock_absent -to [get_clocks lane_clk]
set_false_path -hold -from $clock_absent -to [get_clocks lane_clk]
