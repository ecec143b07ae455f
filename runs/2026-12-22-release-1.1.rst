Release 1.1: release run of e06fe8a
===================================

``make signoff`` on a clean clone of commit e06fe8a, 8 threads, not continued
by hand, took 2 h 23 min. Commit e06fe8a is release 1.1. The sign-off command
was version 1.6d, and both levels ran with ``--record``, which wrote the new
figures into ``runs/signoff.csv``. CI (``.ci/run``) ran on another clean clone
of the same commit beside the layouts, with an empty ``HOME``, and passed its
15 steps in 17.6 minutes. A layout experiment ran beside the sign-off on 6
threads, so the partition's layout and the top's sign-off took longer than
they would alone.

The release recovers power and area: the register files' clocks are gated on
their own enables, the marker correlator stops in LOCKED between expected
markers, the partition's shift mode drops the configuration capture's hold
check with its proof, and the top's repairs no longer cure crosstalk or mend
limits on extracted wires, and share one write-mask tie a register file.

=====================  ========  ==============================================
Step                   Time      Result
=====================  ========  ==============================================
partition_layout       503 s     pass
top_layout             966 s     pass
feed_points            7 s       pass
signoff_partition      1,157 s   SIGNOFF OPEN, goals (area) only
signoff_top            5,592 s   SIGNOFF OPEN, slack (lane pins), levels, goals (area)
scan_shift             9 s       pass
layout_targets         6 s       pass
floorplan_scan         24 s      pass
shift_exceptions       25 s      pass, 150 of 150 pins, selftest passes
flat_timing            129 s     fail, hold in shift and at one chain hop
clock_hierarchy        34 s      pass
four_state             1 s       pass
handoff                109 s     pass
=====================  ========  ==============================================

The script counts a level as passed only on SIGNOFF PASS, so the run ended
with ``signoff: 10 passed, 3 failed``. The top's ``levels`` item is open
because the partition's run is open, on its area goal.

Both finished DEFs are equal byte for byte to those of the integration build
of the same content (``runs/2026-12-22-integration-1.1.rst``), and the
sign-off figures equal that build's.

Figures
-------

=================================  ======================  ==========================
Figure                             lane_partition          pingo_dil
=================================  ======================  ==========================
power at TT on the workload        3.97 mW (11.04)         166.1 mW (242.0)
standard-cell area                 3,301.9 um2 (3,391.2)   3,446.3 um2 (3,820.6)
placed cells                       20,939 (22,029)         25,052 (28,417)
setup, func, SS                    +41.4 ps                +71.5 ps
hold, func, SS / TT / FF           +29.0 / +16.7 / +10.1   lane pins -145.4 / -114.0 / -102.8
hold, shift, SS / TT / FF          as in func              lane pins -115.0 / -72.1 / -49.4
static drop, VDD / VSS             0.886% / 0.521%         1.28% / 1.36%
coverage, lines and branches       99.1%, 98.7%            99.6%, 99.4%
mutants caught, all and control    100%, 95%               100%, 100%
bench, codewords per cycle         3.3153 and 3.9922       3.3153 and 3.9922
hold cells of cell area            3.55%                   4.33%
=================================  ======================  ==========================

Release 1.0.1's figures stand in parentheses. Every other sign-off check of
both levels passed, DRC, LVS, routing, electrical, clocks and the constraint
checks among them.

Flat timing failed, where release 1.0.1 met it:

.. code-block:: text

   FAIL pingo_dil func FF core_clk: hold WNS -17.5 ps, 3 failing ends
   FAIL pingo_dil shift SS scan_clk: hold WNS -31.7 ps, 7 failing ends
   FAIL pingo_dil shift TT scan_clk: hold WNS -22.4 ps, 8 failing ends
   FAIL pingo_dil shift FF scan_clk: hold WNS -17.5 ps, 17 failing ends
   FLAT TIMING FAIL

The partition alone meets flat timing (setup +21.8 ps at SS, hold +10.8 ps at
FF). The misses lie inside the partitions in shift, between their core and
lane trees, and at the chain hop from the top's write stage into the first
lockup latch of ``u_lane2``. The integration record gives the cause and the
three attempts at it. Lane insertion through the hierarchy is 348.0 ps at SS
against the limit of 350 ps.

The hand-off passed: no reserved M7 track is touched in the top's abstract
(16,588 obstructions), and every hand-off constraint file reads back to the
committed worst setup and hold slack at each level, mode and corner.

Not checked here: ``make hold-groups`` and ``make lane-pins`` were run on the
integration build's equal layouts, not on this run's outputs. Chip-level hold
into the partitions' chains rests on flat timing alone, since the partition's
views have no hold arc at ``scan_in``.
