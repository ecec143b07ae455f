Flow timing against sign-off
============================

On the release layout the top's flow read the crossbar as met at SS, with
148.4 ps of setup slack, where sign-off found twelve paths up to 31.3 ps
short. It also read hold on ``fab_clk`` (-36.3 ps) and in shift (-63.2 ps)
as missed where sign-off meets it. We timed the release layouts in the
flow's own sessions beside sign-off's results, end by end, then changed the
flow and rebuilt both levels: the partition from its clock tree on, and the
top from synthesis against the new views (commit 54f6696; the scripts that
ran differ from it in comments only). Sign-off ran its slack check on each
level of that build.

Causes
------

- **No wires in the top's last report.** The finished stage extracted
  without ``-for_timing``, so the timer never got the parasitics, and
  ``finished_scenes.rpt`` was timed on pin loads alone. On the same
  layout, with the extraction handed to the timer, the flow reads -24.3 ps
  where sign-off reads -31.3 ps, and hold within 2 ps at the worst ends.
  Read with sign-off's own SPEF, the flow's four-scene session gives -31.2
  ps, with most register and macro ends within 1 ps of sign-off (97% in
  setup at SS, 88% in hold at FF); the largest gaps, up to 22 ps, are
  below.
- **The lane pins blocked the top's repairs.** Through the partitions'
  views the 1,032 lane pins read up to 175 ps short of hold, since their
  budget counts from the ``lane_clk`` ports. Flat timing meets them, and
  sign-off lists them as a fault of its own. In the flow their misses
  made the repairs weigh every change against them. Rerun on the release
  tree, the global-route repair took back a setup repair that had reached
  +54.7 ps, as costing hold slack, and every hold buffer it placed, so the
  shift misses of that stage and the crossbar setup stayed. With the lane
  pins left out, the same repair kept +54.7 ps and met hold in shift with
  61 buffers. The repair on extracted wires never ran, as the router had
  left a short.
- **Global-route estimates by the layer values.** Against sign-off's
  extraction of the routed layouts, global-route setup read 70 ps (top) and
  22 ps (partition) worse on average at the nearest ends; by the extraction
  rules, 46 and 14 ps.

We checked and ruled out the other suspects. The 5% and 10% derates, the
case analysis of each mode and the partition's SS and FF views give the same
slack as sign-off on the same SPEF. One-scene sessions give the same slack
as the four-scene session within 0.5 ps: ``fab_clk`` is created on its own
port with no path from ``core_clk``, so its latency mixes no corners. Reading
the constraints again after extraction moves the worst ends by under 2 ps.

Fix
---

- The top's finished stage extracts with ``-for_timing``, and both finished
  stages read the constraints again after extraction, as sign-off does.
- The top's flow leaves the lane pins' hold out of its own timing (flow only;
  sign-off and flat timing still time them).
- Both levels estimate by the extraction rules. The tree stage's own clock
  wire setting takes placement estimates back to the layer values, so this
  acts from global route on.
- The scene reports list the 20 worst ends of each scene.

Worst ends, flow against sign-off
---------------------------------

Slack in ps, worst end and 20th worst end, and the largest difference at
sign-off's 20 worst ends. At the top the 1,032 lane pins are left out on
both sides. Before is the release layout with the release report; after is
the rebuilt layout with its own finished report.

======  ======  =====  ==================  ==================  ===========
Level   Mode    Check  Before: SO / flow   After: SO / flow    Largest gap
                       (worst, 20th)       (worst, 20th)       before/after
======  ======  =====  ==================  ==================  ===========
top     func    setup  -31.3/+148.4,       +53.2/+48.8,        499 / 24
        SS             +9.3/+252.7         +122.3/+118.7
top     func    hold   +27.1/-36.3,        +39.6/+41.1,        70 / 3
        SS             +44.6/-19.7         +48.4/+49.0
top     func    setup  +282.4/+360.8,      +314.1/+292.2,      95 / 26
        FF             +325.1/+375.5       +328.8/+305.4
top     func    hold   +6.8/-25.1,         +9.1/+10.2,         31 / 1
        FF             +10.4/-18.2         +12.8/+13.3
top     shift   hold   +26.0/-63.2,        +39.6/+41.1,        89 / 4
        SS             +46.1/-26.6         +47.9/+49.1
top     shift   hold   +4.9/-42.9,         +9.1/+10.2,         45 / 1
        FF             +10.4/-23.7         +12.8/+13.3
part.   func    setup  +54.8/+36.7,        +56.3/+35.3,        21 / 21
        SS             +63.0/+44.7         +63.0/+44.9
part.   func    hold   +10.3/+10.3,        +11.7/+12.1,        1 / 1
        FF             +11.3/+11.6         +13.1/+13.4
part.   shift   hold   +31.7/+32.3,        +34.0/+34.5,        1 / 1
        SS             +38.2/+38.6         +38.3/+38.7
part.   shift   hold   +10.3/+10.7,        +11.4/+11.0,        1 / 1
        FF             +11.4/+12.0         +13.2/+13.2
======  ======  =====  ==================  ==================  ===========

Shift setup is met by over 350 ps at both levels and both corners. After
the fix its worst ends agree within 12 ps; its 20th worst ends are scan
ports (below).

Hold cells and the rest of the run:

=========================  ======================  ======================
Figure                     Release layout          Rebuilt layout
=========================  ======================  ======================
top, hold cells            2.74% (1,161 cells)     1.94% (864 cells)
top, cell area             3,509 um2               3,763 um2
top, sign-off setup SS     -31.3 ps                +53.2 ps
top, sign-off hold         lane pins only          lane pins only
partition, hold cells      6.24%                   6.24%
partition, sign-off        +54.8 / +10.3 ps        +56.3 / +11.7 ps
setup SS / hold FF
=========================  ======================  ======================

At the top the tree stage now finds 217 ends short of hold and places 840
buffers, where the release run found 1,329 (1,032 of them lane pins) and
placed 1,098. Hold cells no longer feed the register files' data inputs (99
chains before), and the flow reads those inputs 18.2 ps clear of hold at
FF. The partition's flow was not held back by anything of this kind, and
its hold cells are the same.

What is left
------------

- **Port budgets against a reference pin.** The router's timer takes the
  reference pin's arrival as a capturing clock (early for setup, late for
  hold, with reconvergence credit), sign-off's timer takes it like the
  launch (late for setup, early for hold, no credit). On the same SPEF the
  flow therefore reads output ports 7 to 38 ps worse in setup and up to
  48 ps worse in hold than sign-off. The top's FF setup rows and the
  partition's SS setup row above are such ends (``dec*_data`` and
  ``word_data`` outputs). The partition pads its ``word_data`` outputs for
  shift hold with four buffers each, 26.5 ps beyond what sign-off needs at
  FF; we estimate the excess at about 26 um2 (two BUFx4 on each of 128
  bits), 0.8% of its cell area, and did not rebuild to measure it.
- **Extraction.** The router's extraction puts more capacitance on short
  nets than sign-off's (median 1.19 times below 2 fF, 1.08 from 2 to
  10 fF) and about the same on nets over 20 fF (median 1.00, a tenth of
  them 3.5% or more below). Among sign-off's 20 worst ends at SS, crossbar
  ends differ by -24 to +17.5 ps; on sign-off's SPEF 18 of them agree
  within 2 ps and the other two within 10 ps. No option of the extraction
  moved this.
- **Conditional arcs.** A few ``fab_clk`` hold ends through AO331 cells read
  up to 22 ps worse in the flow on the same SPEF, where the two timers
  choose different state-dependent arcs. None is among the worst 20.
- **Global-route pessimism.** By the rules, the top's global-route setup
  still reads about 46 ps worse than the extraction. The repair there now
  holds, and spent 3% of cell area on a miss of 13.4 ps that the extracted
  layout does not show; we did not test whether it was needed.
- **Routing.** After that repair the top's global route kept 120 edges over
  their adjusted capacity, and detailed routing left 144 markers (58
  shorts), so the repair on extracted wires was skipped again. The finished
  stage's second route cleared them: 0 markers, 0 antenna violations.
- **Flat timing in shift.** ``make flat-timing`` on the rebuilt layouts
  meets functional hold at every corner (lane clocks +15.3 ps at FF), so
  the lane pins need no padding. In shift at FF, 39 ends inside ``u_lane3``
  and ``u_lane6`` miss by up to 5.8 ps (2 ends in the release run): their
  ``scan_clk`` pins, balanced at the tree stage on placement estimates,
  arrive up to 14 ps after their ``core_clk`` pins at FF once extracted
  (45 ps at SS), which the partitions' core-to-lane paths must absorb. The decoder outputs' shift hold misses as before (-49.0 ps,
  835 ports).

What did not run: the whole sign-off, GDS, DRC and LVS of the rebuilt
layouts, and the TT corner in the comparison above. The pending row for the
top's setup at SS is not needed on this layout, and is left to the next
whole run.
