Release 1.0: release run of 83848b5
===================================

``make signoff`` on a clean clone of commit 83848b5, 8 threads, not
continued by hand, took 2 h 26 min. Commit 83848b5 is release 1.0. The sign-off command was version 1.6d, and both levels ran with
``--record`` into ``runs/signoff.csv``.

=====================  ========  ======================================
Step                   Time      Result
=====================  ========  ======================================
partition_layout       175 s     pass
top_layout             801 s     pass
feed_points            5 s       pass
signoff_partition      1,182 s   SIGNOFF PASS
signoff_top            6,387 s   SIGNOFF OPEN, slack only
scan_shift             9 s       pass
layout_targets         8 s       pass
flat_timing            140 s     pass
clock_hierarchy        33 s      pass
four_state             1 s       pass
handoff                36 s      pass
=====================  ========  ======================================

The script counts a level as passed only on SIGNOFF PASS, so the run ended
with ``signoff: 10 passed, 1 failed``. The partition's layout, views and
sign-off figures are the same as in the release run of 8b6ef95, since no
partition input changed.

The top
-------

::

    OPEN  slack        36 of 42 items passed, 348 s
       fail hold/func/SS: -0.1449 ns (at least 0), lane1_data[127] to u_lane1/lane_data[127]; 1032 of 10333 endpoints miss
       fail hold/shift/FF: -0.02028 ns (at least 0), lane6_data[69] to u_lane6/lane_data[69]; 79 of 10469 endpoints miss
    PASS  ir           2 of 2 items passed, 6378 s
       pass  drop/VDD: 1.36 % (at most 2), 9.52 mV at load_slew11908 (103.302, 110.97)
       pass  drop/VSS: 1.525 % (at most 2), 10.7 mV at load_slew16551 (286.281, 142.56)
    SIGNOFF OPEN pingo_dil (not signed off): 27 passed; open: slack

The six failing slack items are the lane pins' hold, in func and shift at
SS, TT and FF, which ``signoff/pending`` lists with a ``tool:`` reason (see
``runs/2026-12-21-lane-pin-hold.rst``). Every other item of the top passed.

=================================  ==================  ==========================
Figure                             lane_partition      pingo_dil
=================================  ==================  ==========================
setup, func, SS                    +56.3 ps            +29.6 ps (crossbar)
hold, func, SS / TT / FF           +34.0 / +19.7 /     lane pins -144.9 / -112.5 /
                                   +11.7 ps            -100.0 ps, else met
hold, shift, FF                    +11.7 ps            lane pins -20.3 ps, else met
output hold, shift, FF             met                 +159.8 ps (scan_out[99])
static drop, VDD / VSS             0.695% / 0.572%     1.36% / 1.53%
power, TT                          11.04 mW            242.0 mW
mutants, all and control           100% and 95%        100% and 100%
lines and branches covered         99.0% and 98.6%     99.6% and 99.4%
hold cells of cell area            6.24%               2.43%
standard cells, area               22,029, 3,391 um2   28,417, 3,821 um2
flat timing, worst setup / hold    met                 +16.4 ps (SS) / +8.1 ps (FF)
=================================  ==================  ==========================

Against the release run of 8b6ef95
----------------------------------

The two flow changes of this release did what they were meant to. Flat
timing now passes in both modes at every corner, where ``scan_out[129]``
had missed shift hold by 19.0 ps at FF, and the sign-off's setup at the top
stays positive (+29.6 ps at SS against +63.2 ps).

One change came from elsewhere. The top's detailed route ended with no
shorts this time (the 8b6ef95 route had three, which the ECO stage mended),
so the repair on extracted wires ran, and added 3,235 buffers for slews
that its own estimate finds. The top grew from 24,816 cells and
3,489 um2 to 28,417 cells and 3,821 um2. The sign-off's electrical check
passes both layouts.

Not checked in this run: the top's trial global route, which the release
does not build, and the floorplan and scan check of the top, whose rule for
the register files' height above the partitions predates their move two
rows higher.
