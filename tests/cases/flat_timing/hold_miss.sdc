# 100 ps of hold uncertainty on the lane clock, beyond the partition's
# hold slack.
set_clock_uncertainty -hold 100 [get_clocks lane_clk]
