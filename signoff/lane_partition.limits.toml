# Pingo-DIL lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # planned 24,000, ceiling twice that

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lane_clk"              # 830.08 MHz plus 100 ppm
modes = ["func"]
period_ns = 1.2045
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[limits]
ir_drop_pct = 1.0              # partition share of the 3% per rail; the top holds 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"                     # outline at RTL freeze: 53.568 x 108.0 um = 5,785 um2 at 58% utilization
max = 5900
