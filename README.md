# Pingo-DIL

Pingo-DIL is a soft-decision lane deskew and deinterleaver for a 1.6T optical
DSP receiver, built in ASAP7 for a 1.0 GHz core clock. It finds the alignment
marker of each of eight PAM4 lanes, aligns and deskews the lanes, undoes the
transmitter's convolutional interleave in 16 two-port 128x64 register files and
hands soft Hamming(128,120) codewords to four 256-bit decoder ports. Eight copies
of a hardened lane partition stand in a row on the south edge; the top holds the
memories, the crossbar and the AHB-Lite register file.

![The routed top of release 1.1.2, commit b4a690d](doc/layout.png)

The picture is drawn by `make picture` from the finished top DEF of the
release run of b4a690d. The eight lane partitions are blue and the 16 register
files orange, two above each partition. The top's cell rows are grey where
they hold only fill, decap and tap cells, and the placed cells are drawn over
them, buffers in red and the other logic in dark grey. Wires, power straps and
pins are left out. The channels between the partitions hold no cell rows.

**Release 1.1.2** is commit b4a690d. Its release run is `make signoff` on a
clean clone of that commit, on 8 threads, not continued by hand, with
`make hold-groups`, `make lane-pins` and `make handoff` in it
([run record](runs/2026-12-23-release-1.1.2.rst)). Every figure below comes
from that run unless it names another. Release 1.1.1 is commit 682b2a0,
release 1.1 commit e06fe8a, release 1.0.1 commit a5ced25 and release 1.0
commit 83848b5. No release is tagged in this repository.

Release 1.1.2 mends three faults of release 1.1.1's RTL at their causes, each
with a test that fails on release 1.1.1's RTL and passes now
([record of the faults and tests](runs/2026-12-23-rtl-mends-1.1.2.rst)):

- A lane clock absence that the clock monitor reports for a single core
  cycle could leave the lane's FIFO closed for good. Each FIFO side now keeps
  its ready flag low after its reset until it has seen the other side's flag
  low. Tests: the partition bench's lane clock stop run and the stops at the
  end of the top bench's `lane_clock` run.
- Two lanes with exactly one unread word each could hold a complete row
  while the lanes paused, because each write stage took its own ready flag
  for the issue that follows. The scheduler now sends the AND of the eight
  flags back to every write stage. Test: the top bench times every row from
  the lane pins, and its `skew` run pauses the lanes where two of them hold
  one word each.
- A core reset left the configuration copies' stored values as they were.
  They now take the registers' reset values. Tests: the partition bench's
  core reset run, and a THRESHOLD change while the lanes run in the top
  bench's `config` run for the mutant that the mend let survive.

The top bench's `lock` run now clears its steady-traffic flag before it
disables the lanes, and its pending row is gone. The top's pending row for
the lane pins covers hold in func alone, so every shift hold item of the top
is judged.

## Release 1.1.2 against release 1.1.1

Release 1.1.1's figures are from its release run of 682b2a0. Hold and setup
in flat timing are the worst of each level's ends, the top's including the
partitions inside it.

| figure | release 1.1.1 | release 1.1.2 |
|---|---|---|
| flat hold, top, func SS / TT / FF | +27.5 / +17.3 / +10.6 ps | +28.6 / +18.2 / +10.2 ps |
| flat hold, top, shift SS / TT / FF | +29.8 / +18.6 / +10.6 ps | +28.5 / +18.2 / +10.2 ps |
| flat setup, top, func SS / TT / FF | +29.0 / +220.8 / +288.3 ps | +37.0 / +211.1 / +280.5 ps |
| flat hold, partition, func SS / TT / FF | +35.9 / +19.1 / +10.1 ps | +33.4 / +18.2 / +10.6 ps |
| flat setup, partition, func SS / TT / FF | +9.9 / +132.8 / +199.0 ps | +21.8 / +140.0 / +203.5 ps |
| setup at SS in the sign-off, partition and top | +27.5 and +85.4 ps | +38.9 and +120.2 ps |
| hold in shift at the top in the sign-off, SS / TT / FF | +6.6 / +11.6 / +10.4 ps (waived by the lane-pin row) | +31.7 / +21.4 / +9.1 ps (judged) |
| hold cells of standard-cell area, partition and top | 4.06% and 3.17% | 3.82% and 3.61% |
| standard-cell area, partition and top | 3,305.2 and 3,415.8 um2 | **3,321.8** and **3,445.7** um2 |
| synthesized partition, cells | 17,509 | 17,726 |
| power at TT on the workload, partition and top | 3.91 and 165.6 mW | 3.95 and 166.1 mW |
| core insertion and skew through the hierarchy, SS | 461.2 and 43.0 ps | 449.6 and 67.0 ps |
| lane insertion and skew through the hierarchy, SS | 296.2 to 322.1 and 12.3 ps | 311.9 to 318.7 and 16.5 ps |
| static drop on VDD, partition and top | 0.747% and 1.42% | 0.654% and 1.59% |
| codewords per cycle, line rate and full rate | 3.3153 and 3.9922 | 3.3153 and 3.9922 |

Both standard-cell areas are over release 1.1.1's (see Status). The
partition's mends add 217 cells to its synthesis, and the top gains 179 hold
buffers and is placed and repaired anew around the new path from the
scheduler back to the write stages.

## Release 1.1 targets

Release 1.1 recovered power and area at both levels: the register files'
clock gates, the correlator stopped in LOCKED, the configuration capture's
shift exception, no crosstalk cures and one tie per register file's write
mask ([run record](runs/2026-12-22-release-1.1.rst)). Release 1.1's figures, from the release run of e06fe8a, against the release run of a5ced25
(release 1.0.1). The goals stand in the sign-off configurations of both
levels, so the sign-off measures them.

| target | release 1.0.1 | goal | release 1.1 |
|---|---|---|---|
| top power at TT on the workload (partitions and register files included) | 242.0 mW | <= 229.9 mW | **166.1 mW**, met |
| partition power at TT on the workload | 11.04 mW | <= 10.71 mW | **3.97 mW**, met |
| top standard-cell area | 3,820.6 um2 | <= 3,440 um2 | **3,446.3 um2**, missed by 6.3 um2 |
| partition standard-cell area | 3,391.2 um2 | <= 3,290 um2 | **3,301.9 um2**, missed by 11.9 um2 |
| top repair buffers | 10,535 | <= 5,268, or each class shown necessary | **7,623**, missed |
| partition verdict | SIGNOFF PASS | kept | SIGNOFF OPEN on the area goal alone |
| top verdict | SIGNOFF OPEN on the lane-pin row | kept | SIGNOFF OPEN on the lane-pin row and the area goal |
| setup slack at SS in the sign-off | +56.3 ps, +29.6 ps | >= +10 ps | +41.4 ps, +71.5 ps |
| flat timing, both modes, SS/TT/FF | met | kept | **missed**: hold in shift by up to 31.7 ps (SS) inside partitions, 17.5 ps (FF) at a chain hop into a partition |
| hold cells of standard-cell area | 6.24%, 2.43% | < 10% | 3.55%, 4.33% |
| codewords per cycle, line rate and full rate | 3.3153, 3.9922 | kept | 3.3153, 3.9922 |
| CI | 13.1 min | about 20 min | 17.6 min |

The three area and buffer misses are each listed with their best figure and
the three attempts at their causes: the two area goals in `signoff/pending`,
the buffers and flat timing below and in the
[integration record](runs/2026-12-22-integration-1.1.rst). Of the 7,623 repair
buffers, about 6,300 repeat the 1,024 bank read nets, each of which crosses some
430 um of the die to eight crossbar loads. Six placement trials, none routed,
kept between 6,819 and 7,825 of them, and with buffering off in global
placement the slew repair alone added 6,199 on 1,355 nets
([top area record](runs/2026-12-22-top-area.rst)).

### Before and after

Release 1.0.1's figures come from `make breakdown` on the release run of
a5ced25, release 1.1's from `make breakdown` on the release run of e06fe8a,
each on that run's sign-off outputs. Power is at TT on the workload.

| power (mW) | release 1.0.1 | release 1.1 |
|---|---|---|
| top, the sign-off's `power_mw` | 242.0 | 166.1 |
| register files at their Liberty (16) | 88.7 | 70.7 |
| register files, 2.5 mW added to each | 40.0 | 40.0 |
| partitions, 8 at their own sign-off's figure | 88.3 | 31.7 |
| top's own cells | 25.0 | 23.7 |
| of them repair buffers | 11.4 | 9.9 |
| partition, the sign-off's `power_mw` | 11.04 | 3.97 |
| partition's correlator | 6.94 | 0.28 |
| partition's registers, logic, clock trees | 3.52, 4.87, 1.09 | 1.94, 0.57, 0.89 |
| partition's repair and hold buffers | 1.10, 0.32 | 0.09, 0.28 |

| standard-cell area (um2) | partition 1.0.1 | partition 1.1 | top 1.0.1 | top 1.1 |
|---|---|---|---|---|
| registers | 1,178.8 | 1,178.1 | 1,439.2 | 1,445.3 |
| logic | 1,804.4 | 1,799.0 | 908.8 | 899.5 |
| clock network | 40.2 | 60.4 | 76.9 | 77.9 |
| repair buffers | 127.1 | 121.2 | 1,050.0 | 664.8 |
| port buffers | 28.7 | 25.6 | 207.4 | 208.2 |
| hold buffers | 211.7 | 117.3 | 92.9 | 149.3 |
| tie cells | 0.3 | 0.3 | 45.3 | 1.2 |
| total | 3,391.2 | 3,301.9 | 3,820.6 | 3,446.3 |

| cells | partition 1.0.1 | partition 1.1 | top 1.0.1 | top 1.1 |
|---|---|---|---|---|
| repair buffers | 1,434 | 1,484 | 10,535 | 7,623 |
| hold buffers | 2,633 | 1,508 | 1,124 | 1,739 |
| port buffers | 337 | 337 | 2,371 | 2,380 |
| tie cells | 8 | 8 | 1,036 | 28 |
| clock network | 178 | 179 | 380 | 419 |
| all standard cells | 22,029 | 20,939 | 28,417 | 25,052 |

| slack (ps) | partition 1.0.1 | partition 1.1 | top 1.0.1 | top 1.1 |
|---|---|---|---|---|
| setup, func, SS | +56.3 | +41.4 | +29.6 | +71.5 |
| hold, FF, sign-off | +11.7 | +10.1 | lane pins -100.0 | lane pins -102.8 |
| hold, SS, sign-off | +34.0 | +29.0 | lane pins -144.9 | lane pins -145.4 |
| hold, flat timing, worst of both modes | +11.2 | +10.8 | +8.1 | -31.7 |

The top's repair buffers now come from placement alone (4,566 in timing-driven
global placement, 3,050 in the repairs after the port buffers, 7 later). The
partition's clock network grew by the correlator's 33 clock gates. The top's
hold buffers grew at the clock tree stage, with the new trees and the longer
scan clock delay chains; the [hold note](doc/hold.rst) gives them by group.

## Targets and results

| target | limit | lane_partition | pingo_dil | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: goals, area only | SIGNOFF OPEN: slack (lane pins in func, `tool:` row), goals (area) and levels (the partition's open area goal) | sign-off |
| setup slack, func, SS | >= 0 (>= +10 ps kept) | +38.9 ps | +120.2 ps | sign-off |
| hold slack, func and shift, SS/TT/FF | >= 0 | +10.3 ps (FF) | lane pins in func -134.2 ps (SS), -97.9 ps (TT), -83.0 ps (FF); every other end met, shift +9.1 ps (FF) at worst | sign-off |
| flat timing across the hierarchy, both modes, SS/TT/FF | >= 0 | met: setup +21.8 ps (SS), hold +10.6 ps (FF) | met: setup +37.0 ps (SS), hold +10.2 ps (FF) | `make flat-timing` |
| static IR drop, VDD / VSS | 1.0% (partition), 2.0% (top) | 0.654% / 0.577% | 1.59% / 1.45% | sign-off |
| DRC, LVS, routing | clean | pass | pass | sign-off |
| slew, capacitance, port buffers | within limits | pass | pass | sign-off |
| hold cells of standard-cell area | < 10% | 3.82% | 3.61% | `make layout-targets` |
| SLVT share of cells | <= 35% | 0% | 0% | `make layout-targets` |
| partition utilization | 58% | 58.1% placed, 61.1% finished | | `make layout-targets` |
| outline aspect, channels | 2:1, about 3:1, <= 12 um | 2.016 | 2.983, channels 11.52 um | `make layout-targets` |
| die area | <= 5,900 um2, <= 93,000 um2 | 5,785 um2 | 91,304 um2 | sign-off goals |
| standard-cell area | release 1.1's goals 3,290 and 3,440 um2 | 3,321.8 um2, missed | 3,445.7 um2, missed | sign-off goals |
| power at TT on the workload | <= 10.71 mW, <= 229.9 mW | 3.95 mW | 166.1 mW | sign-off |
| core insertion, skew through the hierarchy | < 600 ps, < 100 ps | 121.8 ps, 6.2 ps (SS) | 449.6 ps, 67.0 ps (SS) | `make clock-hierarchy` |
| lane insertion, skew | < 350 ps, < 80 ps | 258.3 ps, 16.5 ps (SS) | 318.7 ps, 16.5 ps (SS) | `make clock-hierarchy` |
| partition's two clock pins in shift, `scan_clk` less `core_clk` | reported | | +28.4 to +29.6 ps (SS), +13.3 to +14.0 ps (FF) | `make clock-hierarchy` |
| scan chains, every chain flushed | <= 250 (partition), <= 300 (top) flops | pass | 136 chains, longest 237, 0 misses | `make scan-shift` |
| codewords per cycle, line rate | >= 3.30 | 3.3153 | 3.3153 | bench |
| codewords per cycle, full rate | >= 3.96 | 3.9922 | 3.9922 | bench |
| mutants caught, coverage | as the sign-off sets | pass | pass | sign-off |
| floorplan and scan targets of the finished top | every rule met | | pass | `make pingo_dil-targets` |
| shift exceptions, each end pin ignored by its cell in shift | every pin | pass | | `make shift-exceptions` |
| hold cells by group, agreeing with the sign-off's worst hold | agree | 1,593 cells | 1,441 cells | `make hold-groups` |
| lane pins' hold, flat | >= 0 | | +120.1 ps (SS), +62.9 ps (FF) in func; no hold check in shift | `make lane-pins` |
| lane clocks' mean arrival at their registers, func | reported | | 280.2 to 286.7 ps (SS), 158.1 to 161.2 ps (FF) | `make lane-pins` |
| hand-off, second `make handoff` with nothing changed | rebuilds nothing | 11.3 s, no tool ran | | `make handoff` |

Insertion is the latest arrival at a register's clock pin, and skew the
spread of the middle of early and late arrival over the clock's registers,
with the partitions' registers counted at the top.

## Status

Neither level is signed off. The partition's sign-off ends SIGNOFF OPEN on
its area goal alone, and the top's on the lane-pin `tool:` row, on its area
goal and on its levels check, which repeats the partition's open goal. Flat
timing across the hierarchy is met at both levels, in both modes, at SS, TT
and FF.

- **Lane pins' hold at the top** stays a `tool:` row in `signoff/pending`,
  tried again on this release. The sign-off reads hold misses at the lane
  pins in func (-134.2 ps at SS, -83.0 ps at FF) because the lane ports'
  budget counts from the mean clock arrival at their registers, all of which
  sit inside the partitions, and the command leaves blocks out of that mean.
  Flat timing, which counts from those registers, meets hold at every lane
  pin (`make lane-pins`: +120.1 ps at SS, +62.9 ps at FF). The row's key
  covers hold in func alone; the top's shift hold items are judged and pass.
  The evidence for the rest is in [the lane-pin record](runs/2026-12-21-lane-pin-hold.rst).
- **The partition's area** is 3,321.8 um2, missed against release 1.1's goal
  of 3,290 um2 by 31.8 um2 and over release 1.1.1's 3,305.2 um2 by 16.6 um2.
  The mends of the configuration copy and the FIFO add 217 cells to the
  synthesized partition (2,757.9 to 2,771.2 um2 of synthesis). The pending
  row lists the three attempts of release 1.1 and the layouts of release
  1.1.1.
- **The top's area** is 3,445.7 um2, missed against release 1.1's goal of
  3,440 um2 by 5.7 um2 and over release 1.1.1's 3,415.8 um2 by 29.9 um2, of
  which 16.2 um2 are 179 more hold buffers. The top was placed and repaired
  anew around the new path from the scheduler back to the write stages. No
  attempt at this miss was made in this release; its row stands in
  `signoff/pending`.
- The window for `fab_clk`'s rising edge against `core_clk`'s at the pins, which the 2:1 paths' hold sets, is 26.8 ps early to 11.2 ps late at FF (`make hold-groups`), against release 1.1's 82.0 and 18.3 ps; the integration notes give it at every corner.
- Every other check of both levels and every own check passes.
- Estimates: paths and power that touch the register files rest on their
  typical-only view, and the top is timed through the partition's views.
- Known weaknesses, not judged by any check: a write and a read can meet on
  one register file address in the cycle after a return to ALIGNING (finding
  G1 of the design review, not covered by any test); a mutant that only keeps
  the correlator awake changes no port, so no bench can kill it; the top's
  mutant that holds the west half's `cfg_valid` at 1 survives and is
  equivalent for every core reset that the reset pulse rule allows (see
  Verification in the specification); the four-state check does not
  separate release 1.1.1's configuration copy from the mended one, since the
  simulator takes the else branch of an unknown condition, so no four-state
  test covers that fault; the top's lane clock stops reach the FIFO fault's
  window with one or two of their 13 stops, where the partition bench's run
  has far more margin; the second stall case reported before the
  scheduler's mend (after three core resets with lane clocks stopped) has
  no test of its own; the partition's VDD drop sits at a corner that its
  grid feeds from one side, and the pin order that decides its current
  there is left to pin placement
  ([drop record](runs/2026-12-22-partition-static-drop.rst)); the scan clock
  gate puts each partition's lane tree 28 to 30 ps (SS) and 13 to 14 ps (FF)
  behind its core tree in shift, which the partition's own sign-off, with
  both pins at one time, does not see and flat timing does; a capture pulse
  is not timed from the lane inputs; the DRC deck ran on a sample of the
  top's windows; the top's shift views are written from a copy of the shift
  constraints without their driving cell; the reserved-track check holds the
  side spacing to the chip's wires on M7 but not end-of-line or corner
  spacing; no stage's stamp counts the router's repair procedures, so a
  change there alone does not redo a layout.

`signoff/pending` lists the open items with their figures. The records in
`runs/` give the causes and fixes behind these figures; the
[run table](runs/README.rst) has a row for each.

**RTL freeze** is declared at commit c8b6720. Release 1.1 changed the RTL
twice: the register files' clock gates, for the 86.2 mW of clock-edge energy
that the breakdown found on the files, and the correlator stopped in LOCKED,
for the 6.94 mW that it took in the partition. Release 1.1.1 changes it once
more, at the top alone: each partition's `scan_clk` pin takes the muxed core
clock through a clock gate of its own, for the flat timing report of release
1.1, whose hold misses in shift between the partitions' core and lane trees
came from the two clock pins' separate paths. Release 1.1.2 changes it at
both levels to mend three faults: the FIFO sides' ready flags, the issue
sent back to the write stages, and the configuration copy's reset. The
sign-off's equivalence proof passes on both levels, and the bench, the
partition bench, the scan shift and four-state checks pass.

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the partition testbench at 8 offsets per cycle, the four-state reset
check and its self-test, the partition's flow through placement with its
equivalence proof, the early sign-off of both levels, the floorplan and scan
check with its self-test, and the self-tests of the scan shift simulation,
the layout targets, the reserved-track check and the breakdown, and ends with a count of
passed and failed steps. The function checks run beside all the other steps, with twice the threads for
their mutant runs at the end, and the partition's early run beside the top's
views, synthesis and early run. Each step prints its own length.

The run below is `.ci/run` on a clean checkout of commit b4a690d with an
empty `HOME` and 3 threads, beside the layouts and the partition's sign-off
of the release run on 8 threads and the hold groups of another build. All 15
steps passed in 1,130 s (18.8 min), from the first step's start to its exit.
The same checks on commit 682b2a0, beside the release run alone, took about
10 minutes.

| step | time |
|---|---|
| function (sign-off lock, design, bench, mutants, coverage), beside the others | 1,129 s |
| partition_bench | 17 s |
| four_state | 1 s |
| four_state_selftest | 1 s |
| flow (partition through placement, equivalence) | 43 s |
| early_partition, beside the next three | 152 s |
| partition_views | 20 s |
| top_synthesis | 10 s |
| early_top | 183 s |
| floorplan_scan_selftest | 4 s |
| floorplan_scan | 2 s |
| scan_shift_selftest | 3 s |
| layout_targets_selftest | 4 s |
| reserved_tracks_selftest | 2 s |
| breakdown_selftest | 3 s |
| whole run | 18.8 min |

The function checks' preparation of the design for the mutant runs is the
longest part. Before the bench was split into a process per run, the same
steps took 78 minutes (commit b152cd8).

The release run, outside CI:

    make signoff

It builds both levels from the checkout to GDS, checks the supply feed
points against the layout, runs the sign-off command on the partition and
then on the top with `--record`, then the scan shift simulation, the layout
targets, the floorplan and scan check of the finished top, flat timing, the
clock trees through the hierarchy, the hold groups on the run's own sign-off
outputs, the lane pins on its own flat timing and the four-state check, and
writes and checks the hand-off views. A level counts as passed only on
SIGNOFF PASS.
It took 2 h 37 min on 8 threads, most of it the top's sign-off (its drop analysis alone 99 min).

Other targets:

| target | what it builds |
|---|---|
| `make lane_partition-place`, `make pingo_dil-place` | a level through scan stitching and placement |
| `make pingo_dil-grt` | the top's trial global route and its band report |
| `make lane_partition-gds`, `make pingo_dil-gds` | a level through clock trees, routing, the ECO stage and fill to its GDS |
| `make views`, `make top-views` | the partition's views: LEF, Liberty and SPEF for each corner, netlist; or only the LEF and Liberty that the top reads |
| `make power-sources`, `make power-sources-check` | the sign-off's supply feed points (`signoff/*.power.toml`) from the finished top, or their check against it |
| `make handoff` | each level's GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, and constraints for each mode and corner, in `build/handoff`, with the top's shift views; it runs the two checks below |
| `make reserved-tracks`, `make handoff-sdc` | the top's abstract held to the M7 tracks left to the chip; the hand-off constraints written and read back to the committed ones' slack |
| `make lane_partition-targets`, `make pingo_dil-targets` | the floorplan and scan targets of the placed partition or the finished top |
| `make flat-timing`, `make clock-hierarchy` | flat timing of both levels in both modes at SS, TT and FF; insertion and skew through the hierarchy |
| `make hold-groups`, `make lane-pins` | worst hold slack by group of paths and the hold cells by the paths they serve, on the sign-off's own data; the worst flat hold path from each lane pin |
| `make scan-shift`, `make layout-targets` | every chain of both levels flushed in the simulator; hold cells, SLVT, utilization, outlines and channels |
| `make partition-bench`, `make four-state` | the partition bench at 8 offsets, the four-state reset check |
| `make picture` | `doc/layout.png` from the routed top |
| `make breakdown` | power at TT on the workload and standard-cell area of both levels by role and unit, and the top's repair buffers by the stage that added them and the nets that they repeat, from a sign-off's outputs and the stage databases (`BREAKDOWN_SIGNOFF`, `BREAKDOWN_BUILD`) |

Each own check has a `-selftest` target that shows it failing on bad inputs
from `tests/cases/`. Results go to `build/`, which may be a link to a cache
folder. A stage is redone only when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys,
OpenROAD, Verilator, KLayout and Python 3, and the ASAP7 platform of the
OpenROAD flow scripts in `$FLOW_HOME`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): function, formats, clocks, resets, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): ports, protocol and registers
- [doc/hold.rst](doc/hold.rst): hold closure across the clock domains, register files and scan chains
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/): the run table and a record of each run that decided something
