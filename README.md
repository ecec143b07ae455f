# Pingo-DIL

Pingo-DIL is a soft-decision lane deskew and deinterleaver for a 1.6T optical
DSP receiver, built in ASAP7 for a 1.0 GHz core clock. It finds the alignment
marker of each of eight PAM4 lanes, aligns and deskews the lanes, undoes the
transmitter's convolutional interleave in 16 two-port 128x64 register files and
hands soft Hamming(128,120) codewords to four 256-bit decoder ports. Eight copies
of a hardened lane partition stand in a row on the south edge; the top holds the
memories, the crossbar and the AHB-Lite register file.

![The routed top of release 1.1, commit e06fe8a](doc/layout.png)

The picture is drawn by `make picture` from the finished top DEF of the
release run of e06fe8a. The eight lane partitions are blue and the 16 register
files orange, two above each partition. The top's cell rows are grey where
they hold only fill, decap and tap cells, and the placed cells are drawn over
them, buffers in red and the other logic in dark grey. Wires, power straps and
pins are left out. The channels between the partitions hold no cell rows.

**Release 1.1** is commit e06fe8a. Its release run is `make signoff` on a
clean clone of that commit, on 8 threads, not continued by hand
([run record](runs/2026-12-22-release-1.1.rst)). Every figure below comes
from that run unless it names another. Release 1.0.1 is commit a5ced25 and
release 1.0 commit 83848b5. No release is tagged in this repository.

Release 1.1 recovers power and area at both levels. Each change answers a
line of the [breakdown of release 1.0.1](runs/2026-12-21-breakdown-1.0.1.rst):

- Each register file's `wclk` and `rclk` pass a clock gate on the enable that
  the file samples at the same edge (RTL). The files' Liberty charges every
  clock edge, and on the free-running core clock the 16 files took 86.2 mW of
  the top's 242.0 mW.
- The marker correlator stops in LOCKED between expected markers, and wakes
  five windows ahead of each (RTL). It took 6.94 mW of the partition's
  11.04 mW, on a search that serves nothing while the lane is locked.
- The partition's shift mode drops the hold check from the configuration
  shadows to the lane copy registers, whose scan enable holds them on their
  scan input there, and `make shift-exceptions` proves it on the finished
  netlist. That check had taken 849 hold buffers.
- The top's repairs no longer cure crosstalk, which no limit asks for, and
  the repair on extracted wires mends setup and hold alone. That repair had
  added 3,565 buffers.
- Each register file's 64 write-mask pins share one tie cell, in place of
  1,024 ties.

## Release 1.1 targets

Each figure is the release run's, against the release run of a5ced25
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
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: goals, area only | SIGNOFF OPEN: slack (lane pins, `tool:` row) and goals (area) | sign-off |
| setup slack, func, SS | >= 0 | +41.4 ps | +71.5 ps | sign-off |
| hold slack, func and shift, SS/TT/FF | >= 0 | +10.1 ps (FF) | lane pins -145.4 ps (SS), -102.8 ps (FF) in func, -115.0 ps (SS) in shift; every other end met | sign-off |
| flat timing across the hierarchy, both modes, SS/TT/FF | >= 0 | met: setup +21.8 ps (SS), hold +10.8 ps (FF) | missed: hold -31.7 ps (shift, SS), -17.5 ps (FF, both modes) | `make flat-timing` |
| static IR drop, VDD / VSS | 1.0% (partition), 2.0% (top) | 0.886% / 0.521% | 1.28% / 1.36% | sign-off |
| DRC, LVS, routing | clean | pass | pass | sign-off |
| slew, capacitance, port buffers | within limits | pass | pass | sign-off |
| hold cells of standard-cell area | < 10% | 3.55% | 4.33% | `make layout-targets` |
| SLVT share of cells | <= 35% | 0% | 0% | `make layout-targets` |
| partition utilization | 58% | 57.9% placed, 60.7% finished | | `make layout-targets` |
| outline aspect, channels | 2:1, about 3:1, <= 12 um | 2.016 | 2.983, channels 11.52 um | `make layout-targets` |
| die area | <= 5,900 um2, <= 93,000 um2 | 5,785 um2 | 91,304 um2 | sign-off goals |
| core insertion, skew through the hierarchy | < 600 ps, < 100 ps | 125.1 ps, 5.1 ps (SS) | 466.4 ps, 62.7 ps (SS) | `make clock-hierarchy` |
| lane insertion, skew | < 350 ps, < 80 ps | 260.8 ps, 15.2 ps (SS) | 348.0 ps, 15.2 ps (SS) | `make clock-hierarchy` |
| scan chains, every chain flushed | <= 250 (partition), <= 300 (top) flops | 16 chains, longest 200 | 136 chains, longest 238 | `make scan-shift` |
| codewords per cycle, line rate | >= 3.30 | 3.3153 | 3.3153 | bench |
| codewords per cycle, full rate | >= 3.96 | 3.9922 | 3.9922 | bench |
| lines and branches covered | >= 90% | 99.1% and 98.7% | 99.6% and 99.4% (whole RTL) | sign-off |
| mutants caught, all and control | >= 85%, >= 70% | 100% and 95% | 100% and 100% | sign-off |
| power at TT | | 3.97 mW | 166.1 mW | sign-off |
| floorplan and scan targets of the finished top | every rule met | | pass, 21 rules | `make pingo_dil-targets` |
| shift exceptions, each end pin ignored by its cell in shift | every pin | 150 of 150 | | `make shift-exceptions` |
| reserved M7 tracks touched in the top's abstract | none | | 0 of 2,718 | `make reserved-tracks` |
| hand-off constraints read back, worst setup and hold | the committed ones' to 0.1 ps | equal, 6 of 6 | equal, 6 of 6 | `make handoff-sdc` |

Insertion is the latest arrival at a register's clock pin, and skew the
spread of the middle of early and late arrival over the clock's registers,
with the partitions' registers counted at the top.

## Status

Neither level is signed off. The partition's sign-off ends SIGNOFF OPEN on
its area goal alone, and the top's on the lane-pin row and its area goal.

- **Flat timing is missed**, where release 1.0.1 met it. In shift, hold
  misses inside the partitions on paths from their core trees into their
  lane trees (lane reset removal, synchronizer first stages), by up to 31.7 ps
  at SS on 7 ends and 17.5 ps at FF on 17, and two lane pins of `u_lane7` miss
  by 2.4 ps at FF. At FF in both modes the chain hop from the top's write
  stage into the first lockup latch of `u_lane2` misses by 17.5 ps. The
  partitions' `scan_clk` pins lead their `core_clk` pins by only 5.9 and
  8.1 ps at FF in `u_lane7` and `u_lane6`, where the clock tree stage sized
  their delay chains for 36 ps: the chains grew from 3 to 6 buffers a
  partition to 7 to 16, and routing takes more of a long chain's lead than the
  estimates show. The partition's views carry no hold arc at `scan_in`, so
  the top's repairs never see the chain hop. Three attempts did not mend it
  ([integration record](runs/2026-12-22-integration-1.1.rst)). The scan
  shift simulation, which has no delays, passes.
- **Lane pins' hold at the top** stays a `tool:` row in `signoff/pending`.
  The sign-off reads hold misses at the lane pins (-145.4 ps at SS and
  -102.8 ps at FF in func, up to -115.0 ps at SS in shift) because the lane
  ports' budget counts from the mean clock arrival at their registers, all of
  which sit inside the partitions, and the command leaves blocks out of that
  mean. Flat timing, which counts from those registers, meets hold at every
  lane pin in func (+138.6 ps at SS, +64.7 ps at FF) and in shift at SS and
  TT, but misses at two pins at FF in shift (above), which is a miss of the
  layout. These lane-pin figures come from `make lane-pins` on the
  integration build, whose finished DEFs equal the release run's. The evidence for the rest is in
  [the lane-pin record](runs/2026-12-21-lane-pin-hold.rst).
- **Area goals** are missed by 6.3 um2 at the top and 11.9 um2 in the
  partition, each after three attempts listed in `signoff/pending`.
- Every other check of both levels and every own check passes.
- Estimates: paths and power that touch the register files rest on their
  typical-only view, and the top is timed through the partition's views.
- Known weaknesses, not judged by any check: a write and a read can meet on
  one register file address in the cycle after a return to ALIGNING (finding
  G1 of the design review, the same with or without the clock gates, and not
  covered by any test); a mutant that only keeps the correlator awake changes
  no port, so no bench can kill it; the partition bench fails run `lock` at
  seed 1 in the four-state simulator, on this RTL and on release 1.0.1's
  alike; the DRC deck ran on a sample of the top's windows; the partition's
  views have no hold arc at their `scan_in` pins; the top's shift views are
  written from a copy of the shift constraints without their driving cell;
  the reserved-track check holds the side spacing to the chip's wires on M7
  but not end-of-line or corner spacing; every `make handoff` writes the
  partition's Liberty and SPEF views again, to the same content.

`signoff/pending` lists the open items with their figures. The records in
`runs/` give the causes and fixes behind these figures; the
[run table](runs/README.rst) has a row for each.

**RTL freeze** is declared at commit c8b6720, the last change to `rtl/`.
Release 1.1 changed the RTL twice: the register files' clock gates, for the
86.2 mW of clock-edge energy that the breakdown found on the files, and the
correlator stopped in LOCKED, for the 6.94 mW that it took in the partition.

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

The run below is `.ci/run` on a clean clone of commit e06fe8a with an empty
`HOME` and 4 threads, beside the layouts of the release run on 8 threads and
a layout experiment on 6. All 15 steps passed in 17.6 minutes.

| step | time |
|---|---|
| function (sign-off lock, design, bench, mutants, coverage), beside the others | 1,055 s |
| partition_bench | 23 s |
| four_state | 5 s |
| four_state_selftest | 4 s |
| flow (partition through placement, equivalence) | 103 s |
| early_partition, beside the next three | 201 s |
| partition_views | 59 s |
| top_synthesis | 22 s |
| early_top | 178 s |
| floorplan_scan_selftest | 12 s |
| floorplan_scan | 4 s |
| scan_shift_selftest | 6 s |
| layout_targets_selftest | 8 s |
| reserved_tracks_selftest | 4 s |
| breakdown_selftest | 7 s |
| whole run | 17.6 min |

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
It took 2 h 8 min on 8 threads, most of it the top's sign-off.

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
