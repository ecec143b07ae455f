include = ["signoff/pingo_dil.limits.toml", "signoff/pingo_dil.power.toml"]
design = "designs/pingo_dil.json"

[files]
synth = "build/pingo_dil/synth.v"
def = "build/pingo_dil/final.def"
gds = "build/pingo_dil/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pingo_dil.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pingo_dil.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "lane_partition"
lef = "build/lane_partition/views/lane_partition.lef"
gds = "build/lane_partition/final.gds"
lib = { slow = "build/lane_partition/views/lane_partition_ss.lib", typical = "build/lane_partition/views/lane_partition_tt.lib", fast = "build/lane_partition/views/lane_partition_ff.lib" }

# PORT BUDGETS
[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 1.1]

# Scan ports, and functional ports while the tester shifts
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# SCAN
# The chip chains rewire the partitions' scan inputs after synthesis. They
# feed only the partitions' SI pins, which scan_en = 0 deselects, as the
# partition's own equivalence proves with its scan inputs left free.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "lane_partition/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# AHB-LITE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and never answers with an error"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every access is one 32-bit word, so the size, burst, protection and byte address are ignored, and NONSEQ and SEQ transfers are taken alike"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.hold_n"]
reason = "the asynchronous core reset meets the top's reset synchronizer, which asserts at once and releases after two core_clk edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "each partition synchronizes its reset pins into both of its clocks itself, which its own sign-off checks"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "a partition's scan inputs are deselected in functional mode, so a chain's hop into a partition carries nothing there"


# POWER
# The feed points stand in signoff/pingo_dil.power.toml, which make power-sources
# writes from the finished top.

# RELEASE 1.1 GOALS
[[goal]]
figure = "power_mw"                   # release 1.0.1: 242.0 mW at TT on the workload
max = 229.9

[[goal]]
figure = "cell_area_um2"              # release 1.0.1: 3,820.6 um2
max = 3440

[[goal]]
figure = "setup_slack_ns"             # margin kept at SS, not spent on power
min = 0.010
