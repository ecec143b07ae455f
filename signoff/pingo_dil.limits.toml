# Pingo-DIL top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # own cells of the top: planned 18,000, ceiling twice that

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"               # core_clk divided by two at the chip clock generator
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "lane_clk*"             # 830.08 MHz plus 100 ppm
modes = ["func"]
period_ns = 1.2045
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# PORTS
[[timing.port]]
name = "lane*_data"            # south edge, on each lane's own clock
modes = ["func"]
input_ns = [0.0, 0.54]
against = "mean"

[[timing.port]]
name = "lane*_valid"
modes = ["func"]
input_ns = [0.0, 0.54]
against = "mean"

[[timing.port]]
name = "dec*"                  # north edge, on core_clk
modes = ["func"]
output_ns = [0.0, 0.5]
against = "mean"

[[timing.port]]
name = "ahb_*"                 # west edge, on fab_clk
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
against = "mean"

[limits]
ir_drop_pct = 2.0              # top share of the 3% per rail; the partitions hold 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_codewords_per_cycle"        # workload at line rate: 4 x 0.83008 x 1024/1026 = 3.314
min = 3.30

[[goal]]
figure = "bench_peak_codewords_per_cycle"   # lane clocks at the core frequency: 4 x 1024/1026 = 3.992
min = 3.96

[[goal]]
figure = "die_area_um2"                     # outline at RTL freeze: 521.856 x 174.96 um = 91,304 um2, partitions at 58%
max = 93000
