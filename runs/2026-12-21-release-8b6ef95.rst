Release run of 8b6ef95
======================

``make signoff`` on a clean clone of commit 8b6ef95, 8 threads, not
continued by hand. It carried the redesigned top grid, the flow's timing
fixes, the ECO stage and the crossbar repair at placement through a whole
run for the first time. It took 2 h 17 min: layouts 14 min, the partition's
sign-off 22 min, the top's 98 min, own checks and hand-off
3 min.

Results
-------

The partition reached SIGNOFF PASS (26 passed). The top ended SIGNOFF OPEN
with one open check, slack, whose only failing items are the lane pins'
hold that ``signoff/pending`` lists with a ``tool:`` reason. Every other top
check passed, the static drop among them.

::

    PASS  ir           2 of 2 items passed, 5849 s
       pass  drop/VDD: 1.3824 % (at most 2), 9.68 mV at memory_clock_tap12688 (221.13, 142.29)
       pass  drop/VSS: 1.6333 % (at most 2), 11.4 mV at memory_clock_tap12690 (286.2, 142.56)
    OPEN  slack        36 of 42 items passed, 596 s
       fail  hold/func/SS: -0.14731 ns (at least 0), lane6_valid to u_lane6/lane_valid; 1032 of 10333 endpoints miss
    SIGNOFF OPEN pingo_dil (not signed off): 27 passed; open: slack

One own check failed, flat timing, on a single port in shift:

::

    FAIL pingo_dil shift TT scan_clk: hold WNS -6.9 ps, 1 failing ends
    FAIL pingo_dil shift FF scan_clk: hold WNS -19.0 ps, 1 failing ends
         -19.0 scan_out[129] u_register_file.marker[90]$_SDFFE_PP0P_/QN

=================================  ==================  ==================
Figure                             lane_partition      pingo_dil
=================================  ==================  ==================
setup, func, SS                    +56.3 ps            +63.2 ps
hold, func, FF                     +11.7 ps            lane pins -103.9 ps, else met
hold, shift, FF                    +11.7 ps            lane pins -20.4 ps, else met
static drop, VDD / VSS             0.695% / 0.572%     1.38% / 1.63%
power, TT                          11.04 mW            240.7 mW
mutants, all and control           100% and 95%        100% and 100%
lines and branches covered         99.0% and 98.6%     99.6% and 99.4%
hold cells of cell area            6.24%               2.56%
flat timing                        met                 shift hold -19.0 ps (FF), one port
=================================  ==================  ==================

Cause of the flat miss
----------------------

The sign-off counts the scan ports' budget from the mean ``scan_clk``
arrival at the top's own registers, and chose
``u_sweep.cfg_data_shared[58]`` as the reference. Flat timing counts it from
the mean over every register, the partitions' included, and chose a
register inside ``u_lane4`` that the clock reaches later. The same path
from ``u_register_file.marker[90]`` to ``scan_out[129]`` therefore met hold by 62.9 ps in the sign-off and missed by 19.0 ps flat (96.5 and
-6.9 ps at TT). The other two top-level chains end at ``scan_out[128]`` and
``scan_out[130]`` with 94.5 and 85.7 ps at FF in the sign-off, and met flat
by a few ps. The partitions' own chains end later on the tree and meet
both.

Fix
---

Commit adcdb99 has the flow's repairs hold every scan output 100 ps past
the top's own reference (a flow-only ``-min`` output delay of -100 ps in the
shift scene), which covers the 82 ps at FF and 103 ps at TT between the two
references. Commit e578132 lets the ECO stage mend ends under its aim as
well as failing ones, since the same layout rebuilt with the margin read
the crossbar at +8.6 ps of setup in the flow; after the ECO it read
+16.4 ps. On that layout flat timing passed in both modes at every corner,
with +8.1 ps of shift hold at FF at worst. The release run of 83848b5
carries both.

Not checked in this run: the top's trial global route (the release does not
build it), and the floorplan and scan check of the top, whose rule for the
register files' height above the partitions predates their move two rows
higher and is not run on the release layout.
