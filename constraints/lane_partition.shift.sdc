source /opt/signoff/sdc.tcl

# CLOCKS
# In shift the top's core clock mux passes scan_clk to our core_clk pin, so
# both trees run from the one clock.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Scan shift: the lane clock mux passes scan_clk, the scan flops take SI and
# the clock gates are held open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The lane clock is idle while the chains shift.
set_case_analysis 0 [get_ports lane_clk]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN CHAINS
# A quarter of the shift period on each side of the partition.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The top holds them while it shifts. They keep the scan ports' budget, so
# that no register input is left without one.
set held_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max 2500 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs

# The lane inputs reach only the ingress registers, at their D pins, and
# these are scan flops that take SI while the chains shift: scan_en = 1
# deselects every pin that the lane inputs reach, and the tester holds them
# through the load. They have no window to meet and no hold check, and are
# bounded like the asynchronous pins instead.
set lane_inputs [get_ports {lane_valid lane_data[*]}]
set_max_delay -ignore_clock_latency 500 -from $lane_inputs
set_false_path -hold -from $lane_inputs

set held_outputs [get_ports {word_valid word_sof word_data[*] sts_*}]
set_output_delay {*}$outside -max 2500 $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs

# CONFIGURATION CAPTURE
# The lane registers that copy the configuration shadow are scan flops whose
# SE pins scan_en holds at 1 here, so they take SI and never D, the only pin
# that the shadow reaches. Their SI pins are reached from lane flops and
# lockup latches only, and keep their hold check. make shift-exceptions shows on the
# finished netlist that every pin that these paths end at is one that its
# cell's function ignores under this mode's case analysis.
set core_held [get_cells {u_config.g_marker*stored* u_config.threshold_shadow* u_config.frame_blocks_shadow*}]
set lane_captures [get_cells {u_config.marker[* u_config.threshold[* u_config.frame_blocks[*}]
set_false_path -hold -from $core_held -to $lane_captures

# RESETS
# The reset pins stay asynchronous in shift and reach only the reset
# synchronizers, which stand outside the chains. Bounded as in func.
set_max_delay -ignore_clock_latency 500 -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]
