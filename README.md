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

## Targets and results

| target | limit | lane_partition | pingo_dil | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN: slack, lane pins only (`tool:` row) | sign-off |
| setup slack, func, SS | >= 0 | +56.3 ps | +29.6 ps (crossbar) | sign-off |
| hold slack, func and shift, SS/TT/FF | >= 0 | +11.7 ps (FF) | lane pins -144.9 ps (SS), -100.0 ps (FF); every other end met | sign-off |
| flat timing across the hierarchy, both modes, SS/TT/FF | >= 0 | met: setup +35.7 ps (SS), hold +11.2 ps (FF) | met: setup +16.4 ps (SS), hold +8.1 ps (FF) | `make flat-timing` |
| static IR drop, VDD / VSS | 1.0% (partition), 2.0% (top) | 0.695% / 0.572% | 1.36% / 1.53% | sign-off |
| DRC, LVS, routing | clean | pass | pass | sign-off |
| slew, capacitance, port buffers | within limits | pass | pass | sign-off |
| hold cells of standard-cell area | < 10% | 6.24% | 2.43% | `make layout-targets` |
| SLVT share of cells | <= 35% | 0% | 0% | `make layout-targets` |
| partition utilization | 58% | 57.8% placed, 62.3% finished | | `make layout-targets` |
| outline aspect, channels | 2:1, about 3:1, <= 12 um | 2.016 | 2.983, channels 11.52 um | `make layout-targets` |
| die area | <= 5,900 um2, <= 93,000 um2 | 5,785 um2 | 91,304 um2 | sign-off goals |
| core insertion, skew through the hierarchy | < 600 ps, < 100 ps | 132.5 ps, 5.9 ps (SS) | 428.2 ps, 59.5 ps (SS) | `make clock-hierarchy` |
| lane insertion, skew | < 350 ps, < 80 ps | 240.5 ps, 9.9 ps (SS) | 327.8 ps, 9.9 ps (SS) | `make clock-hierarchy` |
| scan chains, every chain flushed | <= 250 (partition), <= 300 (top) flops | 16 chains, longest 200 | 136 chains, longest 238 | `make scan-shift` |
| codewords per cycle, line rate | >= 3.30 | 3.3153 | 3.3153 | bench |
| codewords per cycle, full rate | >= 3.96 | 3.9922 | 3.9922 | bench |
| lines and branches covered | >= 90% | 99.0% and 98.6% | 99.6% and 99.4% (whole RTL) | sign-off |
| mutants caught, all and control | >= 85%, >= 70% | 100% and 95% | 100% and 100% | sign-off |
| power at TT | | 11.04 mW | 242.0 mW | sign-off |
| floorplan and scan targets of the finished top | every rule met | | pass, 21 rules | `make pingo_dil-targets` |
| reserved M7 tracks touched in the top's abstract | none | | 0 of 2,718 | `make reserved-tracks` |
| hand-off constraints read back, worst setup and hold | the committed ones' to 0.1 ps | equal, 6 of 6 | equal, 6 of 6 | `make handoff-sdc` |

Insertion is the latest arrival at a register's clock pin, and skew the
spread of the middle of early and late arrival over the clock's registers,
with the partitions' registers counted at the top.

## Status

The partition is **signed off** (SIGNOFF PASS). The top, and so the block,
is **not signed off**: its sign-off ends SIGNOFF OPEN.

- **Lane pins' hold at the top** is the only open item. The sign-off reads
  hold misses at all 1,032 lane pins (-144.9 ps at SS, -112.5 ps at TT and -100.0 ps at FF in func, up to -26.0 ps in shift), and
  `signoff/pending` lists them with a `tool:` reason. The lane ports'
  budget counts from the mean clock arrival at their registers, all of
  which sit inside the partitions, and the command leaves blocks out of that
  mean, so it counts from the `lane_clk` port and reads each partition's own
  lane tree as missing hold. Flat timing across the hierarchy, which counts
  from those registers, meets hold at every lane pin (+129.9 ps at SS and +61.4 ps at FF in func, +8.1 ps at FF in shift). The
  evidence is in [the lane-pin record](runs/2026-12-21-lane-pin-hold.rst).
  The block meets hold at these pins only if the chip keeps to that
  reference, as the integration notes state. The release run of a5ced25
  tried the row again and read the same figures.
- Every other check of both levels and every own check passes.
- Estimates: paths and power that touch the register files rest on their
  typical-only view, and the top is timed through the partition's views.
- Known weaknesses, not judged by any check: the DRC deck ran on 191 of the
  die's 954 windows; the partition's views have no hold arc at their
  `scan_in` pins, so only flat timing checks hold into the partitions'
  chains; the top's shift views are written from a copy of the shift
  constraints without their driving cell, since the layout stages read
  those constraints and any change to them would redo the top's layout;
  the reserved-track check holds the side spacing to the chip's wires on
  M7 but not end-of-line or corner spacing; every `make handoff` writes the
  partition's Liberty and SPEF views again, to the same content.

`signoff/pending` lists the open item with its figure. The records in
`runs/` give the causes and fixes behind these figures; the
[run table](runs/README.rst) has a row for each.

**RTL freeze** is declared at commit 63d8702, the last change to `rtl/`.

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
clock trees through the hierarchy and the four-state check, and writes and
checks the hand-off views. A level counts as passed only on SIGNOFF PASS.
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
