source /opt/signoff/sdc.tcl

# Timing views of the top are written with timing_view set to 1, which leaves
# out the driving cells.
if {![info exists ::timing_view]} {
    set ::timing_view 0
}

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]

# The chip's clock generator divides core_clk by two and aligns the rising
# edges at our two ports, so the 2:1 paths are timed both ways.
create_generated_clock -name fab_clk -source [get_ports core_clk] -divide_by 2 [get_ports fab_clk]

foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk$lane -period 1204.5 [get_ports lane_clk$lane]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -setup 35 [get_clocks lane_clk*]
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_uncertainty -setup 60 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_clock_uncertainty -setup 60 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 10 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_clock_uncertainty -hold 10 -from [get_clocks fab_clk] -to [get_clocks core_clk]

# MODE
# Functional mode: the clock muxes pass the functional clocks, the scan flops
# take their D inputs and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester's clock is idle in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# Each partition's scan_clk pin takes the core clock through a clock gate
# that scan_mode closes, so in this mode the pin is held low and the
# partition's lane clock mux passes lane_clk. The timer does not carry the
# case analysis through the gate's latch and would time core_clk through
# the gate to the pin: into the partition's timing views, which are written
# with the mux live, and in the flat netlist into the mux's cell, which
# passes the clock from one of its two scan_clk inputs whatever scan_mode
# is. Left in, core_clk would time every lane register as well as
# lane_clkN. The pins are therefore disabled here, before any budget that
# counts from a mean clock arrival, so that the mean takes only the
# registers that the clock reaches in this mode.
set_disable_timing [get_pins u_lane*/scan_clk]

# PORT DRIVE AND LOAD
if {!$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macro has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# LANE INPUTS
foreach lane {0 1 2 3 4 5 6 7} {
    set lane_inputs [get_ports "lane${lane}_valid lane${lane}_data[*]"]
    set outside [at_mean_arrival lane_clk$lane]
    set_input_delay {*}$outside -max 540 $lane_inputs
    set_input_delay {*}$outside -min 0 $lane_inputs
}

# DECODER PORTS
set decoder_outputs [get_ports {dec*_valid dec*_data[*]}]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 500 $decoder_outputs
set_output_delay {*}$outside -min 0 $decoder_outputs

# AHB-LITE
# fab_rst_n is released on a fab_clk edge and is the fabric domain's
# synchronous reset, so it is timed like the bus.
set ahb_inputs [get_ports {fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 1100 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1100 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# RESETS
# core_rst_n and the lane resets are asynchronous and reach only reset
# synchronizers, here and in the partitions, which assert at once and
# release on their own clock. Their delay is bounded to one core cycle, and
# hold does not apply.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n lane*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane*_rst_n}]

# SCAN PORTS
# scan_in reaches only the SI pins that scan_en = 0 deselects, and scan_out
# changes only in shift. Both are bounded like asynchronous pins.
set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 1000 -to [get_ports scan_out*]

# A chain's hop into a partition ends at the D pin of a lockup latch on the
# partition's core tree, or at an SI pin that scan_en = 0 deselects. The
# partition's timing views carry setup and hold checks at its scan inputs
# against its core_clk pin, so each hop is timed here as in shift: a
# latch's D pin is live in this mode too. The views also carry setup arcs
# at these pins against the lane_clk pin, for the path through an open
# head latch on to the first flop of the lane tree. That path goes on
# inside the partition, whose own constraints bound it from the latch as a
# crossing. From here it would be timed between core_clk and the
# asynchronous lane_clkN, so it is bounded like the partition's other
# crossings, to one core cycle without clock latency, and hold does not
# apply to it.
set partition_scan_inputs [get_pins u_lane*/scan_in*]
set_max_delay -ignore_clock_latency 1000 -through $partition_scan_inputs -to [get_clocks lane_clk*]
set_false_path -hold -through $partition_scan_inputs -to [get_clocks lane_clk*]
