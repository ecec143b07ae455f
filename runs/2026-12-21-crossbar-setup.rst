Crossbar setup at the top
=========================

The release run's sign-off missed setup at SS in functional mode on 12
crossbar paths, by up to 31.3 ps (TNS -140.6 ps), and flat timing missed on 6
of them by up to 24.3 ps. Every one runs from a bank's read register to a
port register of decoder 0 (banks 5 to 7) or decoder 3 (bank 0), 340 to
443 um apart across the band. None ends at decoders 1 and 2.

The worst path
--------------

Column 6's ``read_word[9]`` to ``decoder[0].u_port.low_data[9]``, from the
sign-off's path report of the release (``timing/func/SS/setup.rpt``):

==============================================  ==========
Part                                            ps
==============================================  ==========
launch clock at the bank read register          369.4
clock to QN (SDFHx1, RVT)                       112.4
wire, 377 um west and 30 um north, through      673.7
six BUFx2 and BUFx3 RVT repeaters
select: OA332x1, OA331x1, NAND2x1 (RVT)         178.6
wire into D                                     0.3
capture clock at the port register              328.0
uncertainty, reconvergence pessimism            -30.0, +23.3
setup (SDFHx1)                                  18.2
slack                                           -31.3
==============================================  ==========

The wire takes 70% of the 965 ps between the clock and D. Five hops of 65 to
75 um came to 18 to 22 fF each as routed, on M6 with detours on M7 round the
register files and the blocked M7 tracks (one hop of 67 um took 97 um of
wire, 30 of them on M7). Each took 100 to 141 ps, with slews up to 171 ps.

Cause
-----

The repeaters were sized on estimates that priced the band's wires a third
too light. Estimated from the release's final layout with the platform's
average wire values, the five long hops of this path came to 12.3 to 15.4 fF
and the path to +77.9 ps, against 18.4 to 22.4 fF and -31.2 ps from the
sign-off's SPEF on the same cells. No step of the flow corrected it:

- Placement ran no timing repair, only ``repair_design``.
- The setup repair after the clock tree, started by one unrelated end,
  resized 12,181 cells on those values and left core_clk at +56 ps by them.
  This path went from six BUFx3 repeaters to four BUFx2 and two BUFx3.
- The repair on global routes reached +50 ps, but was taken back because it
  cost hold slack at the lane pins. The repair on extracted wires did not
  run, because the route had one short.
- The last stage's extraction never reached its timing report, which read
  +148 ps.

On the release's routed layout, with the wires as they are, LVT BUFx4f and
BUFx6f in place of the six repeaters left no path to that port register
under +75.1 ps, and LVT select cells added 44 ps.

Candidates
----------

- **Port registers and pins.** The port registers and their selects are
  already fenced over the column whose pins they drive, not drawn to the
  middle. Moving the end half ports inwards shortens the far bank runs but
  lengthens their outputs, whose worst margin at SS was 87.6 ps. With
  repeaters fit for the wires it is not needed.
- **SLVT.** Not needed, since LVT repeaters gain more than the miss. The
  flow reads LVT and RVT alone (the Liberty lists, the cell LEFs of the
  layout sessions and the GDS merge), so SLVT would need all three.
- **Layers and spacing.** The buses already run on M6, the lowest-resistance
  horizontal layer in our range, with repeaters 65 to 75 um apart.
- **Later clock at the port registers.** The capture register was clocked
  41 ps before the bank register. The port registers may lie 50 ps either
  side of their mean arrival (356 ps at SS), and this one stood 28 ps early,
  so a later clock there could gain some tens of ps, paid from the outputs'
  margin. Not tried.

Fix
---

Placement now estimates with the extraction rules, and repairs setup once
the placement is legal (``flow/pingo_dil/placed.tcl``). On the release's
final layout the estimate with the rules put this path at -52.4 ps, with
hops of 17 to 22 fF, against -31.2 ps extracted. Before legalization the
same estimate put a hop at 9 to 13 fF and after it at 17 to 20 fF: a repair
on the first left the crossbar 110.8 ps short on the second.

Runs on the release's flow
--------------------------

Runs A to D started from the release's stitched database and went to GDS
on the flow of commit b152cd8. Run A is the committed placement script.
The others are run A with local changes that are not committed: B gave the
placement repair a margin of 50 ps, C did so and also put the extraction
rules into the timing scenes of the later stages, and D put the rules into
the scenes and into the tree script's repair, without the margin. The
sign-off's slack check ran on each final layout, with the electrical check
from run B on.

======================================  ==========  ==========  ==========  ==========  ==========
Figure                                  Release     A           B           C           D
======================================  ==========  ==========  ==========  ==========  ==========
crossbar at placement, rules (ps)       -51.6       +81.7       +102.8      +102.8      +81.7
setup WNS, func SS, sign-off (ps)       -31.3       +66.7       +18.2       +87.6       +74.9
worst crossbar end, sign-off (ps)       -31.3       +97.2       +18.2       +129.5      +74.9
failing ends, TNS (ps)                  12, -140.6  0, 0        0, 0        0, 0        0, 0
hold, non-lane ends, func FF (ps)       +6.8        +7.7        +9.3        +3.8        +3.9
flat setup, func SS (ps)                -24.3       +61.2       +6.8        +82.3       +90.3
flat hold, shift SS, outputs (ps)       -68.0       -77.2       -89.8       -84.6       -85.7
cell area, finished (um2)               3,509.1     3,453.0     3,701.1     3,373.1     3,438.2
hold cells of cell area                 2.74%       2.36%       2.56%       2.81%       2.13%
LVT cells at placement                  11.9%       21.8%       27.0%       27.0%       21.8%
======================================  ==========  ==========  ==========  ==========  ==========

The sign-off outputs and flat timing of runs A to D were kept in the build
folder only, and are not part of the repository. The lane pins' hold misses stand as before in every run
(-149 to -175 ps at SS).

The margin of run B was given back after the clock tree. That stage's repair
estimates with the platform's values, and would even with the rules in the
timing scenes, since the tree script's ``set_wire_rc -clock`` replaces the
rules for every wire (on run C's tree, one crossbar end read +44.2 ps with
the rules and +146.8 ps after that call). It took out 159 buffers and put
in 199, which brought its worst end, a crossbar end, from +66.6 to +26.7 ps
by its own estimate. By the rules' estimate on global routes, the
crossbar's worst end after the tree stood at -61.8 ps in run B and -21.6 ps
in run A, so the margin was dropped. In run D the same repair, on the
rules, ended with its worst end, a crossbar end, at +22.0 ps.

Runs on the current flow
------------------------

The flow has since taken the rules into its timing scenes, left the lane
pins' hold out of its own repairs, handed the last extraction to the timer
and gained an ECO stage. We rebuilt both levels on it with the committed
placement script (run E), and then the top again from the same stitched
database with the placement script as it was (run F).

======================================  ==========  ==========
Figure                                  F (before)  E (after)
======================================  ==========  ==========
crossbar at placement, rules (ps)       -91.7       +74.3
setup WNS, func SS, flow's finish (ps)  +1.6        +56.9
setup WNS, func SS, sign-off (ps)       +22.2       +63.2
worst crossbar end, sign-off (ps)       +22.2       +146.4
hold, non-lane ends, func FF (ps)       +8.4        +9.1
electrical, sign-off                    pass        pass
flat setup, func SS (ps)                +1.6        +56.9
cell area, finished (um2)               3,971.2     3,489.4
hold cells of cell area                 2.58%       2.56%
LVT cells at placement                  12.1%       24.8%
======================================  ==========  ==========

Without the placement repair the crossbar was mended after global routing
and left within the ECO stage's aim of 20 ps at ten ends, which that stage
leaves as they are while they meet. With it the ECO stage found no setup
end under its aim, and the top took 482 um2 less cell area. The sign-off
outputs are in ``so_5`` (E) and ``so_6`` (F), flat timing in
``build/flat_runE`` and ``flat_runF``. Flat timing fails in both runs on
the same hold end in shift, ``scan_out[129]`` from
``u_register_file.marker[90]`` (-19.0 ps at FF in E, -16.8 ps in F), and in
F also on one lane input inside partition 7 (-1.1 ps at FF).

What is left
------------

- The tree stage's repair still estimates with the platform's values,
  because its own ``set_wire_rc -clock`` replaces the rules. Issued again
  before that repair (run D), the rules gave +74.9 ps at sign-off.
- In runs A and D the detailed route left 174 and 137 markers (71 and 53
  shorts), against 12 in the release, and took 12 to 15 minutes instead of
  2; in run E it left 25 (3 shorts) in 2 minutes. The finishing route
  cleared every one, but the repair on extracted wires did not run.
- Where that repair ran (runs B and F), its first round cut setup slack by
  its own extraction from +27.7 to +11.7 ps and from +50.4 to +7.8 ps, and
  was kept for the pins that it brought under their limits.
- Only slack and electrical ran at sign-off. Equivalence, the clocks check
  and the rest were not run on these layouts.
