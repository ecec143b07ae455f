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
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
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
# The chip feeds the block from above on our M7 straps at a 20 um pitch.
[power]
macro_mw = { fakeregfile_128x64 = 2.5 }
# One feed point every 60 um along each strap; the places follow the power
# grid script once the floorplan is fixed.
sources.VDD = [
    ["M7", 10, 30], ["M7", 10, 90], ["M7", 10, 150],
    ["M7", 30, 30], ["M7", 30, 90], ["M7", 30, 150],
    ["M7", 50, 30], ["M7", 50, 90], ["M7", 50, 150],
    ["M7", 70, 30], ["M7", 70, 90], ["M7", 70, 150],
    ["M7", 90, 30], ["M7", 90, 90], ["M7", 90, 150],
    ["M7", 110, 30], ["M7", 110, 90], ["M7", 110, 150],
    ["M7", 130, 30], ["M7", 130, 90], ["M7", 130, 150],
    ["M7", 150, 30], ["M7", 150, 90], ["M7", 150, 150],
    ["M7", 170, 30], ["M7", 170, 90], ["M7", 170, 150],
    ["M7", 190, 30], ["M7", 190, 90], ["M7", 190, 150],
    ["M7", 210, 30], ["M7", 210, 90], ["M7", 210, 150],
    ["M7", 230, 30], ["M7", 230, 90], ["M7", 230, 150],
    ["M7", 250, 30], ["M7", 250, 90], ["M7", 250, 150],
    ["M7", 270, 30], ["M7", 270, 90], ["M7", 270, 150],
    ["M7", 290, 30], ["M7", 290, 90], ["M7", 290, 150],
    ["M7", 310, 30], ["M7", 310, 90], ["M7", 310, 150],
    ["M7", 330, 30], ["M7", 330, 90], ["M7", 330, 150],
    ["M7", 350, 30], ["M7", 350, 90], ["M7", 350, 150],
    ["M7", 370, 30], ["M7", 370, 90], ["M7", 370, 150],
    ["M7", 390, 30], ["M7", 390, 90], ["M7", 390, 150],
    ["M7", 410, 30], ["M7", 410, 90], ["M7", 410, 150],
    ["M7", 430, 30], ["M7", 430, 90], ["M7", 430, 150],
    ["M7", 450, 30], ["M7", 450, 90], ["M7", 450, 150],
    ["M7", 470, 30], ["M7", 470, 90], ["M7", 470, 150],
    ["M7", 490, 30], ["M7", 490, 90], ["M7", 490, 150],
    ["M7", 510, 30], ["M7", 510, 90], ["M7", 510, 150],
    ["M7", 530, 30], ["M7", 530, 90], ["M7", 530, 150],
]
sources.VSS = [
    ["M7", 20, 30], ["M7", 20, 90], ["M7", 20, 150],
    ["M7", 40, 30], ["M7", 40, 90], ["M7", 40, 150],
    ["M7", 60, 30], ["M7", 60, 90], ["M7", 60, 150],
    ["M7", 80, 30], ["M7", 80, 90], ["M7", 80, 150],
    ["M7", 100, 30], ["M7", 100, 90], ["M7", 100, 150],
    ["M7", 120, 30], ["M7", 120, 90], ["M7", 120, 150],
    ["M7", 140, 30], ["M7", 140, 90], ["M7", 140, 150],
    ["M7", 160, 30], ["M7", 160, 90], ["M7", 160, 150],
    ["M7", 180, 30], ["M7", 180, 90], ["M7", 180, 150],
    ["M7", 200, 30], ["M7", 200, 90], ["M7", 200, 150],
    ["M7", 220, 30], ["M7", 220, 90], ["M7", 220, 150],
    ["M7", 240, 30], ["M7", 240, 90], ["M7", 240, 150],
    ["M7", 260, 30], ["M7", 260, 90], ["M7", 260, 150],
    ["M7", 280, 30], ["M7", 280, 90], ["M7", 280, 150],
    ["M7", 300, 30], ["M7", 300, 90], ["M7", 300, 150],
    ["M7", 320, 30], ["M7", 320, 90], ["M7", 320, 150],
    ["M7", 340, 30], ["M7", 340, 90], ["M7", 340, 150],
    ["M7", 360, 30], ["M7", 360, 90], ["M7", 360, 150],
    ["M7", 380, 30], ["M7", 380, 90], ["M7", 380, 150],
    ["M7", 400, 30], ["M7", 400, 90], ["M7", 400, 150],
    ["M7", 420, 30], ["M7", 420, 90], ["M7", 420, 150],
    ["M7", 440, 30], ["M7", 440, 90], ["M7", 440, 150],
    ["M7", 460, 30], ["M7", 460, 90], ["M7", 460, 150],
    ["M7", 480, 30], ["M7", 480, 90], ["M7", 480, 150],
    ["M7", 500, 30], ["M7", 500, 90], ["M7", 500, 150],
    ["M7", 520, 30], ["M7", 520, 90], ["M7", 520, 150],
]
