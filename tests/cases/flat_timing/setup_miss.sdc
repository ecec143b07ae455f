# 300 ps of setup uncertainty on the core clock, far beyond the partition's
# slack.
set_clock_uncertainty -setup 300 [get_clocks core_clk]
