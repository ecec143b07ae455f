# Pingo-DIL

Pingo-DIL is a soft-decision lane deskew and deinterleaver for a 1.6T optical
DSP receiver, built in ASAP7 for a 1.0 GHz core clock. It finds the alignment
marker of each of eight PAM4 lanes, aligns and deskews the lanes, undoes the
transmitter's convolutional interleave in 16 two-port 128x64 register files and
hands soft Hamming(128,120) codewords to four 256-bit decoder ports. Eight copies
of a hardened lane partition stand in a row on the south edge; the top holds the
memories, the crossbar and the AHB-Lite register file.

![The top level at placement, commit 94ae19d](doc/layout.png)

## Targets and results

The figures come from the release run: `make signoff` from a clean checkout
of commit 7a4cb0f, continued by hand at commit 94ae19d, which moved only the
top's register files. It holds the partition's whole sign-off run, the top's
whole sign-off run on the rebuilt top, and the project's own checks on that
build. Two later
runs on the same layouts are named where they stand in: the partition's
bench, gate simulation, coverage and mutants on the testbench of commit
fba3a54, and the top's LVS and DRC on the GDS merged by commit 10068ef.
The partition's layout is the same at every commit since 7a4cb0f.

| target | limit | lane_partition | pingo_dil | source |
|---|---|---|---|---|
| setup slack, func, SS | >= 0 | +54.8 ps | -31.3 ps on 12 crossbar paths | sign-off |
| hold slack, func and shift, SS/TT/FF | >= 0 | +10.3 ps (FF) | lane pins only: -175 ps (SS), -116 ps (FF); flat: +7.2 ps (FF) | sign-off (tool row), flat timing |
| flat timing across the hierarchy | >= 0 | met | func setup -24.3 ps (SS); shift hold -68.0 ps at the decoder ports | `make flat-timing` |
| router and DRC violations | 0 | 0 and 0 | 0 router markers; DRC passes on the GDS of commit 10068ef (191 of 954 windows) | sign-off |
| LVS | clean | pass | pass on the GDS of commit 10068ef; the release's GDS had lost most of the partition in the merge | sign-off |
| slew, capacitance, port buffers | within limits | pass | mux selects 0.383 ns (0.32 ns) | sign-off |
| hold cells of standard-cell area | < 10% | 6.24% | 2.74% | `make layout-targets` |
| SLVT share of cells | <= 35% | 0% | 0% | `make layout-targets` |
| partition utilization | 58% | 57.8% placed, 63.0% final | | `make layout-targets`, sign-off |
| outline aspect, channels | 2:1, about 3:1, <= 12 um | 2.016 | 2.983, channels 11.52 um | `make layout-targets` |
| core insertion, skew through the hierarchy | < 600 ps, < 100 ps | 132.9 ps, 6.1 ps (SS) | 421.4 ps, 49.4 ps (SS) | `make clock-hierarchy` |
| lane insertion, skew | < 350 ps, < 80 ps | 240.7 ps, 10.3 ps (SS) | 325.5 ps, 10.3 ps (SS) | `make clock-hierarchy` |
| scan chain length, every chain flushed | <= 300 | 200, 16 chains pass | 236, 136 chains pass | `make scan-shift` |
| crossbar band, busiest line at trial route | <= 80% | | 75% | flow report |
| codewords per cycle, line rate | >= 3.30 | 3.3153 | 3.3153 | bench |
| codewords per cycle, full rate | >= 3.96 | 3.9922 | 3.9922 | bench |
| lines and branches covered | >= 90% | 99.0% and 98.6% | 99.6% and 99.4% (whole RTL) | sign-off |
| mutants caught, all and control | >= 85%, >= 70% | 100% and 95% | 100% and 90% | sign-off |
| static IR drop | 1.0% (partition), 2.0% (top) | 0.932% | 38.3% (VDD), 39.0% (VSS) | sign-off |

Insertion is the latest arrival at a register's clock pin, and skew the
spread of the middle of early and late arrival over the clock's registers,
with the partitions' registers counted at the top.

## Status

The design is **not signed off**. Neither level has SIGNOFF PASS.

- **Partition:** every check of its whole run passes except the mutant
  draw, which ran on the testbench before the directed runs of commit
  fba3a54. A run of the bench, gate simulation, coverage and mutants on that
  testbench passes all four, with 30 of 30 mutants caught. No whole run on
  that testbench has been made yet, so the partition has no SIGNOFF PASS.
- **Top:** the layout routes with no router marker, and the trees, scan
  chains, floorplan and cell targets are met. It fails the static drop
  (38.3% against 2.0%, weak over the whole band), setup at SS on 12
  crossbar paths (-31.3 ps) and the slew at the clock muxes' selects
  (0.383 ns against 0.32 ns). LVS and DRC pass on the GDS that the
  corrected merge writes; the release's own GDS had lost most of the
  partition.
- **The lane pins' hold at the top** is a fault of the command's view-based
  budget, listed with a `tool:` reason: the lane ports' budget counts from
  the mean clock arrival at their registers, all of which sit inside the
  partitions, which the command leaves out. Flat timing across the
  hierarchy, which counts from those registers, meets functional hold at
  every corner.
- **Flat timing** misses setup on the same crossbar paths, and in shift the
  decoder outputs' hold, whose budget flat counts from the mean `scan_clk`
  arrival over every register, most of them inside the partitions.

`signoff/pending` lists every open item with its figure. The records in
`runs/` give the causes and fixes behind these figures.

**RTL freeze** is declared at commit 63d8702, the last change to `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test,
and CI runs the coverage check from now on.

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the partition testbench at 8 offsets per cycle, the four-state reset
check and its self-test, the partition's flow through placement with its
equivalence proof, the early sign-off of both levels, the floorplan and scan
check with its self-test, and the self-tests of the scan shift simulation and
the layout targets, and ends with a count of passed and failed steps. The
function checks run beside all the other steps, with twice the threads for
their mutant runs at the end, and the partition's early run beside the top's
views, synthesis and early run. Each step prints its own length.

Both runs below are `.ci/run` on a clean clone with an empty `HOME` and 3
threads, while other runs shared the machine (load average about 14 before
and about 8 after). All 13 steps passed in both.

| step | commit b152cd8 | commit ed25320 |
|---|---|---|
| function (sign-off lock, design, bench, mutants, coverage) | 4225 s | 869 s, beside the others |
| partition_bench | 17 s | 17 s |
| four_state | 1 s | 1 s |
| four_state_selftest | 2 s | 2 s |
| flow (partition through placement, equivalence) | 53 s | 62 s |
| early_partition | 177 s | 198 s, beside the next three |
| partition_views | 22 s | 30 s |
| top_synthesis | 12 s | 13 s |
| early_top | 166 s | 189 s |
| floorplan_scan_selftest | 6 s | 6 s |
| floorplan_scan | 3 s | 3 s |
| scan_shift_selftest | 4 s | 3 s |
| layout_targets_selftest | 5 s | 4 s |
| whole run | 78 min | 14.5 min |

The function checks had waited on one generated C++ file of 11.6 MB, the
whole testbench as one process, which the bench, coverage and mutant builds
each compiled on one job. With a process for each run the bench check ends
after 141 s in place of 3,559 s. The mutant check's own preparation of the
design, 9.5 minutes, is now the longest part, followed by 4 minutes of
mutant runs.

The release run, outside CI:

    make signoff

It builds both levels from the checkout to GDS, runs the sign-off command on
the partition and then on the top with `--record`, then the scan shift
simulation, the layout targets, flat timing, the clock trees through the
hierarchy and the four-state check, and collects the hand-off views. A level
counts as passed only on SIGNOFF PASS. It took about three hours
on 8 threads, most of it the two sign-off runs.

Other targets:

| target | what it builds |
|---|---|
| `make lane_partition-place`, `make pingo_dil-place` | a level through scan stitching and placement |
| `make pingo_dil-grt` | the top's trial global route and its band report |
| `make lane_partition-gds`, `make pingo_dil-gds` | a level through clock trees, routing and fill to its GDS |
| `make views`, `make top-views` | the partition's views: LEF, Liberty and SPEF for each corner, netlist; or only the LEF and Liberty that the top reads |
| `make handoff` | each level's GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist and SDC of both modes, in `build/handoff` |
| `make flat-timing`, `make clock-hierarchy` | flat timing of both levels in both modes at SS, TT and FF; insertion and skew through the hierarchy |
| `make scan-shift`, `make layout-targets` | every chain of both levels flushed in the simulator; hold cells, SLVT, utilization, outlines and channels |
| `make partition-bench`, `make four-state` | the partition bench at 8 offsets, the four-state reset check |
| `make picture` | `doc/layout.png` from the placed top |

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
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the run table and a record of each run that decided something
