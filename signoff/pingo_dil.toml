include = "signoff/pingo_dil.limits.toml"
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
# The chip feeds the block from above, through its own grid's vias onto
# our M7 straps. A feed point every 60 um along each strap, on the strap's
# first wire: VDD straps start at 10.048 um and VSS straps at 20.032 um,
# both every 19.968 um, as the power grid script lays them out.
[power]
macro_mw = { fakeregfile_128x64 = 2.5 }
sources.VDD = [
    ["M7", 10.048, 30], ["M7", 10.048, 90], ["M7", 10.048, 150],
    ["M7", 30.016, 30], ["M7", 30.016, 90], ["M7", 30.016, 150],
    ["M7", 49.984, 30], ["M7", 49.984, 90], ["M7", 49.984, 150],
    ["M7", 69.952, 30], ["M7", 69.952, 90], ["M7", 69.952, 150],
    ["M7", 89.92, 30], ["M7", 89.92, 90], ["M7", 89.92, 150],
    ["M7", 109.888, 30], ["M7", 109.888, 90], ["M7", 109.888, 150],
    ["M7", 129.856, 30], ["M7", 129.856, 90], ["M7", 129.856, 150],
    ["M7", 149.824, 30], ["M7", 149.824, 90], ["M7", 149.824, 150],
    ["M7", 169.792, 30], ["M7", 169.792, 90], ["M7", 169.792, 150],
    ["M7", 189.76, 30], ["M7", 189.76, 90], ["M7", 189.76, 150],
    ["M7", 209.728, 30], ["M7", 209.728, 90], ["M7", 209.728, 150],
    ["M7", 229.696, 30], ["M7", 229.696, 90], ["M7", 229.696, 150],
    ["M7", 249.664, 30], ["M7", 249.664, 90], ["M7", 249.664, 150],
    ["M7", 269.632, 30], ["M7", 269.632, 90], ["M7", 269.632, 150],
    ["M7", 289.6, 30], ["M7", 289.6, 90], ["M7", 289.6, 150],
    ["M7", 309.568, 30], ["M7", 309.568, 90], ["M7", 309.568, 150],
    ["M7", 329.536, 30], ["M7", 329.536, 90], ["M7", 329.536, 150],
    ["M7", 349.504, 30], ["M7", 349.504, 90], ["M7", 349.504, 150],
    ["M7", 369.472, 30], ["M7", 369.472, 90], ["M7", 369.472, 150],
    ["M7", 389.44, 30], ["M7", 389.44, 90], ["M7", 389.44, 150],
    ["M7", 409.408, 30], ["M7", 409.408, 90], ["M7", 409.408, 150],
    ["M7", 429.376, 30], ["M7", 429.376, 90], ["M7", 429.376, 150],
    ["M7", 449.344, 30], ["M7", 449.344, 90], ["M7", 449.344, 150],
    ["M7", 469.312, 30], ["M7", 469.312, 90], ["M7", 469.312, 150],
    ["M7", 489.28, 30], ["M7", 489.28, 90], ["M7", 489.28, 150],
    ["M7", 509.248, 30], ["M7", 509.248, 90], ["M7", 509.248, 150],
]
sources.VSS = [
    ["M7", 20.032, 30], ["M7", 20.032, 90], ["M7", 20.032, 150],
    ["M7", 40.0, 30], ["M7", 40.0, 90], ["M7", 40.0, 150],
    ["M7", 59.968, 30], ["M7", 59.968, 90], ["M7", 59.968, 150],
    ["M7", 79.936, 30], ["M7", 79.936, 90], ["M7", 79.936, 150],
    ["M7", 99.904, 30], ["M7", 99.904, 90], ["M7", 99.904, 150],
    ["M7", 119.872, 30], ["M7", 119.872, 90], ["M7", 119.872, 150],
    ["M7", 139.84, 30], ["M7", 139.84, 90], ["M7", 139.84, 150],
    ["M7", 159.808, 30], ["M7", 159.808, 90], ["M7", 159.808, 150],
    ["M7", 179.776, 30], ["M7", 179.776, 90], ["M7", 179.776, 150],
    ["M7", 199.744, 30], ["M7", 199.744, 90], ["M7", 199.744, 150],
    ["M7", 219.712, 30], ["M7", 219.712, 90], ["M7", 219.712, 150],
    ["M7", 239.68, 30], ["M7", 239.68, 90], ["M7", 239.68, 150],
    ["M7", 259.648, 30], ["M7", 259.648, 90], ["M7", 259.648, 150],
    ["M7", 279.616, 30], ["M7", 279.616, 90], ["M7", 279.616, 150],
    ["M7", 299.584, 30], ["M7", 299.584, 90], ["M7", 299.584, 150],
    ["M7", 319.552, 30], ["M7", 319.552, 90], ["M7", 319.552, 150],
    ["M7", 339.52, 30], ["M7", 339.52, 90], ["M7", 339.52, 150],
    ["M7", 359.488, 30], ["M7", 359.488, 90], ["M7", 359.488, 150],
    ["M7", 379.456, 30], ["M7", 379.456, 90], ["M7", 379.456, 150],
    ["M7", 399.424, 30], ["M7", 399.424, 90], ["M7", 399.424, 150],
    ["M7", 419.392, 30], ["M7", 419.392, 90], ["M7", 419.392, 150],
    ["M7", 439.36, 30], ["M7", 439.36, 90], ["M7", 439.36, 150],
    ["M7", 459.328, 30], ["M7", 459.328, 90], ["M7", 459.328, 150],
    ["M7", 479.296, 30], ["M7", 479.296, 90], ["M7", 479.296, 150],
    ["M7", 499.264, 30], ["M7", 499.264, 90], ["M7", 499.264, 150],
    ["M7", 519.232, 30], ["M7", 519.232, 90], ["M7", 519.232, 150],
]
