Release 1.1 integration
=======================

We joined the register file gates, the correlator stopped in LOCKED, the
configuration capture's shift exception and the top's area changes, and built
both levels from synthesis in one build before the release run. The flow is
deterministic, and the release run of e06fe8a built the same DEFs.

First, the clock tree stage stopped: the register-file gate check followed
the enables and ``scan_en`` through buffers only, and with crosstalk cures off
the placement's repair builds the ``scan_en`` tree of inverter pairs, among
them CKINVDC cells. The check now follows inverters with their polarity
(556f952 and 0386a3f).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Integration build
   * - partition power at TT (full partition sign-off)
     - 11.04 mW
     - 3.97 mW
   * - partition standard-cell area
     - 3,391.2 um2
     - 3,301.9 um2
   * - partition setup SS, hold FF
     - +56.3 ps, +11.7 ps
     - +41.4 ps, +10.1 ps
   * - top power at TT (sign-off of slack, electrical, power, clocks, routing)
     - 242.0 mW
     - 166.1 mW
   * - top standard-cell area
     - 3,820.6 um2
     - 3,446.3 um2
   * - top setup SS
     - +29.6 ps
     - +71.5 ps
   * - lane-pin hold at the top through the views, func SS / shift SS
     - -144.9 ps / -26.0 ps (38 ends)
     - -145.4 ps / -115.0 ps (537 ends)

The partition's full sign-off failed only on its area goal and on the record,
which still held release 1.0.1's figures.

Top area
--------

Against the top built with the area changes alone on the partition of
release 1.0.1 (3,363.6 um2), the integration build's top holds 83 um2 more:
larger repair buffers on the crossbar's read paths (+54 um2, the same number
of cells), hold cells (1,739 against 1,591, +15 um2), larger registers
(+9 um2) and longer scan clock delay chains (97 buffers against 35, +4.5 um2),
less the 16 taps that the gates replace (-5.1 um2).

Power recovery by sizing after the repair on global routes gave back 91 um2
with the worst setup path at +35 ps, but the detailed route then stood at 250
violations after 22 iterations, against 9 without it, and we stopped the run
(6c36ac7, taken out in 5e6e57d).

Flat timing
-----------

``make flat-timing`` fails on this build, where release 1.0.1 met it:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst hold
     - Failing ends
     - Where
   * - func, FF
     - -17.5 ps
     - 3
     - top registers to a partition's lockup latch at a chain's head
   * - shift, SS
     - -31.7 ps
     - 7
     - inside partitions, core tree to lane tree (lane reset removal, synchronizer first stages)
   * - shift, TT
     - -22.4 ps
     - 8
     - as at SS
   * - shift, FF
     - -17.5 ps
     - 17
     - as at SS

In shift, the partitions' ``scan_clk`` pins are meant to lead their
``core_clk`` pins by 15 to 40 ps at FF, so that the paths from the core tree
into the lane trees meet hold. After routing, ``u_lane7`` and ``u_lane6`` lead
by only 5.9 and 8.1 ps (middle of early and late arrival), where the clock tree
stage had sized their chains of 16 and 15 delay buffers for 36.4 and 35.7 ps.
The chains grew from 3 to 6 buffers a partition to 7 to 16, because the core
tree now reaches the partitions' ``core_clk`` pins later, and the longer a
chain, the more of its lead routing takes. Three attempts did not mend it:

- Holding the ``scan_clk`` trunk dont_touch from the clock tree on gave a
  layout equal byte for byte, so no later repair had touched it (ff7e370, taken
  out in a9d281a).
- Trimming the chains on global routes while a pin leads by less than 15 ps
  found every pin 16.7 to 26.5 ps ahead at FF (``u_lane7`` at 21.2 ps, 5.9 ps
  routed) and took off 7 buffers in all, too few, and the stage then stopped on
  an instance that the trim had removed.
- The same trim to a lead of 30 ps (ab9a568, taken out in b6745ac) took off 18
  buffers and left leads of 30.9 to 39.3 ps on global routes. Flat hold in
  shift then met at SS and TT, but at FF 22 ends missed by up to 14.8 ps in
  shift and 3 in func, among them the chain hop from the top's write stage
  into ``u_lane2``'s first lockup latch, and ``lane_clk4``'s insertion rose to
  362.6 ps at SS, over the specification's 350 ps. Top area was 3,451.1 um2.

The chain hop into ``u_lane2`` misses by 17.5 ps at FF in both modes on the
release layout too. The partition's views have no hold arc at ``scan_in``, so
the top's repairs never see that path, and only flat timing does.

Routing takes about 15 ps more of the lead than global routes show. A chain
sized on extracted wires after routing, with hold arcs at the partitions'
``scan_in`` pins so that the top pads the chain hops, or a partition whose
trees need no chain at the top, is the next step. The release keeps the chains as the clock tree stage sizes them,
and the README lists flat timing as missed.
