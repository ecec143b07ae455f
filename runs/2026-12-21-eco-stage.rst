ECO stage on the routed databases
=================================

The release run left two misses at the top that no stage of the flow could
see or reach: 12 crossbar paths from a bank's read register to a decoder
port register at the far end of the die, -31.3 ps at SS, and the clock mux
selects at 0.383 ns of slew against 0.32 ns. We added a stage, ``eco``,
between each level's routed database and its fill: ``routed`` to ``eco`` to
``finished`` at the partition, ``detailed`` to ``eco`` to ``finished`` at the
top. One script, ``flow/common/eco.tcl``, serves both levels.

We tried it on copies of the release run's databases, with their stamps, so
that make went on from the routed stage. The stamps matched the scripts of
commit b152cd8.

The stage
---------

- It extracts the routed database with the flow's own rules and writes
  ``eco_before.rpt``: worst slack, TNS, failing ends and ends under the
  repair's aim, for setup and hold in every mode and corner, and the pins over
  their slew, capacitance or fanout limit.
- Limits are read with the case analysis taken off every input that is not
  a clock in some mode. With it on, the timer gives the constant scan_mode net
  83 ps at the mux selects and repair leaves the net alone. Without it the
  timer reads the same three pins that sign-off fails, at 398 ps.
- Ends on nets that no repair may touch (the top's lane inputs, which are
  dont_touch from placement on) are listed as held and do not start a repair.
- With nothing to mend, the input database is copied through unchanged and
  the report says so.
- Else, inside one incremental global route: repair_design on the nets over a
  limit, setup repair, hold repair of the ends under the aim, placement with
  every unchanged cell LOCKED (PLACED again after), the wires of every changed
  net taken off, and the detailed route. ``eco_after.rpt`` and
  ``eco_scenes.rpt`` follow.
- The aims are in ``flow/common/margins.tcl``: setup 20 ps, hold 10 ps.

Two trials decided the details:

- Left free, repair_design timed the routed top by its own estimate, found
  323 slews, 850 long wires and 3,268 nets over blocks, and put in 3,316
  buffers. Setup fell from -23.5 to -176.5 ps, and 179 ends still failed after
  the route. repair_design is now held to the nets that extraction finds over
  a limit, and to their drivers, by marking all other nets and cells
  dont_touch while it runs. It then puts in one buffer and resizes the
  inverter that drives the scan_mode net.
- Aimed at 5 ps of setup slack, the flow's margin on routed wires, the ECO
  closed the six failing ends in its own timing, and sign-off still read one
  end at -12.2 ps. The end was at +5.5 ps in the flow and was not touched.
  On the 29 ends that sign-off read under 25 ps in the release run, it read
  setup 1 to 18 ps worse than the flow's extraction, 8 ps at the median. An
  aim of 20 ps covers that. Further from zero the gap reaches 31 ps (an end
  at +58 ps in the flow and +28 ps at sign-off), so the aim holds only for
  ends near zero.

Partition
---------

Extraction finds no failing end and no broken limit (setup +35.2 ps at
SS, hold +9.7 ps at FF). The stage copies ``routed.odb`` through in 16 s.
The finished database that follows is byte for byte the release run's, so
the release sign-off figures stand: setup +54.8 ps, hold +10.3 ps, no pin
over its limit.

Top
---

From ``eco_before.rpt``::

    func_slow   setup     -23.5       -65.7       6      15     0
    func_slow   slew    -78.06  _15167_/A1, 398.06 against 320.00

The top's ``detailed`` stage had ended its route with one short. It
therefore skipped the repair on extracted wires, so the crossbar ends were
never repaired on routed wires. The ECO added 14 hold buffers and one slew
buffer, resized 32 cells (the scan_mode inverter and the crossbar path cells)
and routed 99 changed nets again, with no marker left. It took two minutes,
and the finished stage after it left 0 router markers and 0 antenna
violations. Run on its own output, the stage finds nothing and copies the
database through in 32 s.

Sign-off ran with ``--only slack,electrical`` on each finished layout. Flat
timing (``make flat-timing FLAT_LEVELS=pingo_dil``) ran on the final layout.

======================================  ===================  ===================  ===================
Figure                                  Release              ECO, aim 5 ps        ECO, aim 20 ps
======================================  ===================  ===================  ===================
sign-off setup, func, SS                -31.3 ps (12 ends)   -12.2 ps (1 end)     +10.4 ps
sign-off setup, func, TT / FF           +213.3 / +282.4 ps   +213.3 / +282.4 ps   +213.1 / +282.0 ps
sign-off slew, SS, pins over            3 (0.383 ns)         0                    0
sign-off hold, lane pins, SS / FF       -174.8 / -115.6 ps   unchanged            unchanged
flow setup, func_slow, worst            -23.5 ps             +5.7 ps              +21.6 ps
flow hold, func_fast, worst not held    +7.1 ps              +10.2 ps             +10.2 ps
flat setup, func, SS                    -24.3 ps (6 ends)    not run              +21.4 ps
flat hold, func, FF (core, fabric)      +8.6 / +7.2 ps       not run              +10.5 / +10.3 ps
cells added / resized                   \-                   15 / 17              15 / 32
hold cells of cell area                 2.74%                2.77%                2.77%
======================================  ===================  ===================  ===================

The frozen check of the sign-off command, run with ``detailed.odb`` as its
start, passes logic, pins and outline. Its placement item counts 17 moved
cells, all of them resized cells that the legalizer moved. Only new and
resized cells were free to move.

Left open
---------

- Hold at the 1,032 lane pins is the command's view-based budget, listed as
  a fault of the command. The ECO holds those nets like the flow does, and
  reports them as held.
- Flat timing in shift still misses hold at the decoder outputs, -68.1 ps at
  SS on 515 ends. That comes from the flat budget, and the top's own timing
  has no such miss, so the ECO does not see it.
- The whole sign-off was not run. Only slack, electrical and frozen ran, and
  the GDS was not merged again. DRC, LVS, antennas and drop of the top after
  the ECO rest on the router's own checks.
- The retry after a route that stops on a pin with no access point (DRT-1231)
  did not come up, and is not exercised.
- The flow times a slow and a fast corner only. TT was read at sign-off.
- With this stage in the build, the pending rows for the top's setup at SS
  and its electrical check were left with nothing under them, and are
  dropped. On the final layout sign-off's electrical check then passes, and
  its slack check is open only on the lane pins' hold.
