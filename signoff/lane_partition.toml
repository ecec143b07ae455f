include = ["signoff/lane_partition.limits.toml", "signoff/lane_partition.power.toml"]
design = "designs/lane_partition.json"

[files]
synth = "build/lane_partition/synth.v"
def = "build/lane_partition/final.def"
gds = "build/lane_partition/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_partition.shift.sdc"]

# PORT BUDGETS
# The lane pins are the top's, with the top's budget. The core_clk pins
# share a core cycle with the top's registers beyond our north edge; the
# derivation stands in the SDC.
[[timing.port]]
name = ["lane_valid", "lane_data"]
modes = ["func"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = ["cfg_valid", "cfg_addr", "cfg_data"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["word_valid", "word_sof", "word_data", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

# Scan ports, and functional ports while the top shifts
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes between the lane and core trees and at the scan pins"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
reason = "asynchronous reset pins; each meets only reset synchronizers, which assert at once and release after two edges of their own clock"

[[crossing]]
scheme = "reset"
from = ["u_clock_monitor.present"]
reason = "a lane clock found absent holds the lane domain in reset through the asynchronous stages of its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_ready", "u_fifo.read_ready"]
gated_by = ["u_clock_monitor.present"]
reason = "the FIFO's Gray write pointer and each side's ready flag; the read side's stages clear while a lane clock is absent"

[[crossing]]
scheme = "synchroniser"
from = ["u_lock.locked", "u_clock_monitor.toggle", "u_config.enabled"]
reason = "lock state and clock monitor toggle into the core clock, and the effective enable into the lane clock"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].stored"]
reason = "FIFO words are read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_lock.offset"]
reason = "the offset is steady while locked, and is taken only while the synchronized lock is set"

[[crossing]]
scheme = "qualified"
from = ["u_config.g_marker[*].stored", "u_config.threshold_shadow", "u_config.frame_blocks_shadow"]
reason = "the lane captures the configuration shadow when the synchronized enable rises, after a whole sweep without a change"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["scan_lockup_*"]
reason = "the lockup latches at the scan inputs feed scan flops that functional mode deselects, so nothing crosses there"


# POWER
# The feed points stand in signoff/lane_partition.power.toml, which make power-sources
# writes from the finished top.

# RELEASE 1.1 GOALS
[[goal]]
figure = "power_mw"                   # release 1.0.1: 11.04 mW at TT on the workload
max = 10.71

[[goal]]
figure = "cell_area_um2"              # release 1.0.1: 3,391.2 um2
max = 3290

[[goal]]
figure = "setup_slack_ns"             # margin kept at SS, not spent on power
min = 0.010
