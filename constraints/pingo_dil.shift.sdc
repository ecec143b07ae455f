source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Scan shift: every clock mux, here and in the partitions, passes scan_clk
# to its tree, the scan flops take SI and the clock gates are held open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are idle while the chains shift.
set_case_analysis 0 [get_ports {core_clk fab_clk lane_clk*}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macro has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# SCAN CHAINS
# A quarter of the shift period on each side, for the tester.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds the inputs while it shifts. They keep the scan ports'
# budget, so that no register input is left without one.
set held_inputs [get_ports {fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$outside -max 2500 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs

# The lane inputs reach only the partitions' ingress registers, at D pins
# that scan_en = 1 deselects while the chains shift, and the tester holds
# them through the load. They have no window to meet and no hold check, and
# are bounded like the asynchronous pins instead, as in the partition's
# constraints.
set lane_inputs [get_ports {lane*_valid lane*_data[*]}]
set_max_delay -ignore_clock_latency 1000 -from $lane_inputs
set_false_path -hold -from $lane_inputs

set held_outputs [get_ports {dec*_valid dec*_data[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
# The tester does not strobe these outputs while the chains shift, so they
# have no window to meet and no hold check. They are bounded like the
# asynchronous pins instead. A window from the mean scan_clk arrival would
# also differ between our own registers and the flat design, whose mean
# takes in the partitions' registers.
set_max_delay -ignore_clock_latency 1000 -to $held_outputs

# RESETS
# The reset pins stay asynchronous in shift and reach only the reset
# synchronizers, which stand outside the chains. Bounded as in func.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n lane*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane*_rst_n}]
