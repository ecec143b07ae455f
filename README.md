# Pingo-DIL

Pingo-DIL is a soft-decision lane deskew and deinterleaver for a 1.6T optical
DSP receiver, built in ASAP7 for a 1.0 GHz core clock. It finds the alignment
marker of each of eight PAM4 lanes, aligns and deskews the lanes, undoes the
transmitter's convolutional interleave in 16 two-port 128x64 register files and
hands soft Hamming(128,120) codewords to four 256-bit decoder ports. Eight copies
of a hardened lane partition stand in a row on the south edge; the top holds the
memories, the crossbar and the AHB-Lite register file.

![The top level at placement](doc/layout.png)

## Targets and results

Figures are from the sign-off command unless the source column says
otherwise. Partition figures come from its whole run on the layout of commit
1cb70c8, with the drop from a later run of that check on commit 32bc47c. Top
figures come from the flow's reports of the routed top (the stages that
commit b73cd92 adds) and from its first whole sign-off run; the band figure
from the trial route of commit 00231f2. Bench, coverage and mutant figures
are from commit 10d5424.

| target | limit | lane_partition | pingo_dil | source |
|---|---|---|---|---|
| setup slack, func, SS | >= 0 | +54.8 ps | +100.6 ps (core), +158.2 ps (fab) | sign-off |
| hold slack, func and shift | >= 0 | +10.3 ps (FF) | -168 ps at SS on the lane inputs, -14.8 ps shift | sign-off |
| routing and DRC violations | 0 | 0 and 0 | 5,338 router markers after detailed route | sign-off, flow report |
| LVS | clean | pass | not run | sign-off |
| hold cells of cell area | < 10% | 6.2% | 2.4% | flow report |
| SLVT share of cells | <= 35% | 0% | 0% | flow report |
| utilization | 58% | 58.4% placed, 63.0% final | 59.8% placed | check script, sign-off |
| core insertion, skew | < 600 ps, < 100 ps (partition tree <= 150 ps) | 104 to 133 ps, 29 ps | 361 ps mean at top registers, about 400 ps at partition registers | flow report |
| lane insertion, skew | < 350 ps, < 80 ps | 187 to 241 ps, 54 to 69 ps | not measured | flow report |
| scan chain length | <= 250 (partition), <= 300 (chip) | 200 | 236 (36 top flops and a partition chain) | check script, chain report |
| crossbar band, busiest line at trial route | <= 80% | | 69% | flow report |
| codewords per cycle, line rate | >= 3.30 | 3.3153 | | bench |
| codewords per cycle, full rate | >= 3.96 | 3.9922 | | bench |
| lines and branches covered | >= 90% | 99.0% and 97.3% | 99.6% and 98.8% (whole RTL) | sign-off |
| mutants caught, all and control | >= 85%, >= 70% | 63% and 90% (before the offsets run) | 100% and 90% | sign-off |
| static IR drop | 1.0% (partition), 2.0% (top) | 0.932% (VDD), 0.760% (VSS) | not judged yet | sign-off |

## Status

The design is **not signed off**. Neither level has a SIGNOFF PASS yet.

- **Closed at the partition:** layout, timing in both modes at all three
  corners, electrical, crossings, equivalence with the RTL, DRC, LVS and static
  drop all pass their own items in sign-off.
- **Open at the partition:** gate simulation of the synthesized netlist, which
  has not been judged again on the settled testbench. The mutant figure of its
  last whole run (63%) predates the directed offset runs, which took the top's
  draw to 30 of 30. The run record is also still to be written.
- **Open at the top:** the top is routed to GDS, but its first whole sign-off
  fails hold at every corner on the 1,032 lane inputs (-168 ps at SS). The top
  reads the partition's hold arcs against its `lane_clk` pin, while the budget
  counts from the ingress registers inside the partition. The other open items
  are listed in `signoff/pending` with their figures. The router also leaves
  5,338 markers, nearly all at the turned register files' pin edges, where the
  files' own M4 supply stripes end 24 nm from the pins.
- **Not yet run:** the flat timing across the hierarchy, the hierarchy's
  insertion and skew, the scan shift simulation of the real top through the
  partitions, and the top's drop.
- **RTL freeze** has not been declared.

`signoff/pending` lists every open sign-off item with its reason. The records
in `runs/` give the causes and fixes behind these figures.

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the partition
testbench at 8 offsets per cycle, the four-state reset check, the partition's
flow through placement with its equivalence proof, the early sign-off of both
levels, and the floorplan and scan check with its self-test, and ends with a
count of passed and failed steps. On a clean clone it took about 35 minutes
on 4 threads, most of it the testbench's compile and the mutant runs.

Other targets:

| target | what it builds |
|---|---|
| `make lane_partition-place`, `make pingo_dil-place` | a level through scan stitching and placement |
| `make pingo_dil-grt` | the top's trial global route and its band report |
| `make lane_partition-gds`, `make pingo_dil-gds` | a level through clock trees, routing and fill to its GDS |
| `make views` | the partition's hand-off views: LEF, Liberty and SPEF for each corner, netlist |
| `make top-views` | only the LEF and Liberty views that the top reads |
| `make partition-bench`, `make four-state` | the partition bench at 8 offsets, the four-state reset check |
| `make picture` | `doc/layout.png` from the placed top |

There is no `make signoff` target yet. The sign-off runs recorded in `runs/`
were started by hand as `signoff run signoff/LEVEL.toml`.

Results go to `build/`, which may be a link to a cache folder. A stage is
redone only when the content of its inputs changes.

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
