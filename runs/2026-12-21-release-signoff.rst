First release run of both levels
================================

``make signoff`` on a clean checkout of commit 7a4cb0f built both levels to
GDS and ran the partition's whole sign-off. The top's layout then moved to
commit 94ae19d, which stands the register files two rows higher, so the top
was rebuilt in the same checkout and its whole sign-off ran on that layout.
The partition's layout is the same at both commits. Both runs used
``--record``, and ``runs/signoff.csv`` holds their figures. The project's own
checks ran on the same build.

Partition
---------

Every check passed but the mutant draw, 19 of 30 (63%), which ran on the
testbench before the directed runs of commit fba3a54. The rows for gate
simulation and the record failed only because they were still listed as
pending. A second run of bench, gate simulation, coverage and mutants on the
new testbench gave the mutant and coverage figures below; gate simulation
passed all 24 items there too.

=================================  ================  ==========
Figure                             Result            Limit
=================================  ================  ==========
setup, func, SS                    +54.8 ps          >= 0
hold, func and shift, FF           +10.3 ps          >= 0
static drop                        0.932%            1.0%
DRC, LVS                           0, pass           clean
lines and branches covered         99.0%, 98.6%      90%
mutants, all and control           100%, 95%         85%, 70%
hold cells of cell area            6.24%             < 10%
=================================  ================  ==========

Top
---

=================================  =========================  ==========
Figure                             Result                     Limit
=================================  =========================  ==========
setup, func, SS                    -31.3 ps (12 paths)        >= 0
hold, lane pins, SS / FF           -175 / -116 ps (1,032)     >= 0
hold, every other end              met                        >= 0
flat hold, func, FF                +7.2 ps                    >= 0
router markers, routing check      0, pass                    0
slew at the mux selects            0.383 ns                   0.32 ns
static drop, VDD / VSS             38.3% / 39.0%              2.0%
lines and branches covered         99.6%, 99.4%               90%
mutants, all and control           100%, 90%                  85%, 70%
hold cells of cell area            2.74%                      < 10%
=================================  =========================  ==========

The failures, each with its cause as far as it is known:

- **LVS and DRC.** The top's GDS had lost 97 of the partition cell's 130
  children in the merge, so LVS found the partition not drawn as in its
  library, and DRC reported 30,130 M1 area and 35 latch-up markers. The
  merge moved each instance through a copy, and deleted it with the cell.
  Commit 10068ef moves the instances in their parents; on the GDS that it
  merges from the same DEF, LVS and DRC pass (the deck ran on 191 of the
  die's 954 windows).
- **Setup.** Twelve crossbar paths from a bank's read register to a decoder
  port register at the far end of the die miss by up to 31.3 ps at SS
  (column 6 to decoder 0, column 0 to decoder 3). The flow's own timing read
  them as met, and flat timing finds the same paths (-24.3 ps).
- **Hold at the lane pins.** The command counts the lane ports' budget from
  the ``lane_clk`` ports, since the registers behind them sit inside the
  partitions, and reads each partition's lane tree as missing hold. Flat
  timing meets hold there at every corner. It is listed with a ``tool:``
  reason.
- **Slew.** The clock muxes' select pins, driven from ``scan_mode`` over
  about 80 um by one inverter, see 0.383 ns. The net is constant in both
  modes, and repair leaves it alone.
- **Drop.** The drop is large over the whole band, 181 mV on average, not
  only at the register files (268 mV), so the band's grid is fed too weakly
  from the feed points on our M7 straps. It has not been analysed further.

Own checks
----------

``make scan-shift`` passed both levels: 16 partition chains of at most 200
flops and 136 top chains of at most 236, each flushed through the
partitions. ``make layout-targets`` passed every figure. ``make
clock-hierarchy`` passed: core_clk 421.4 ps insertion and 49.4 ps skew at SS
through the hierarchy, the lane clocks 325.5 ps and 10.3 ps. ``make
flat-timing`` failed on the crossbar's setup at SS and, in shift, on the
decoder outputs' hold (up to -68.0 ps at SS), whose budget counts flat from
the mean ``scan_clk`` arrival over every register, most of them inside the
partitions; no end inside the partitions misses at SS or TT, and 2 do at FF.
The four-state check passed.

``make handoff`` collected both levels' views afterwards; the top's GDS among
them is the release's, from before the merge was corrected.
