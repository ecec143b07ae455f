Release 1.1.2: release run of b4a690d
=====================================

``make signoff`` on a clean clone of commit b4a690d, 8 threads, not continued
by hand, took 2 h 37 min. Commit b4a690d is release 1.1.2. The sign-off command
was version 1.6d, and both levels ran with ``--record``, which wrote the new
figures into ``runs/signoff.csv``. CI (``.ci/run``) ran on a clean checkout
of the same commit beside the layouts and the partition's sign-off, with an
empty ``HOME`` and 3 threads, and passed its 15 steps in 18.8 minutes.

The release mends three faults of release 1.1.1's RTL (see the record of the
mends and their tests). An integration build of commit 4219122, which holds
the mended RTL and release 1.1.1's benches, ran the same script first. Its
finished DEFs and synthesized netlists equal the release run's byte for
byte, so its layout figures are this run's. Its sign-off of the top ended
SIGNOFF FAIL on the top's area goal, which no row listed, and a first
release run of 5f8c0c6 was stopped by hand in its top sign-off once that was
known. Commit b4a690d lists the miss in ``signoff/pending``; nothing of the
stopped run is used here.

=====================  ========  ==============================================================================
Step                   Time      Result
=====================  ========  ==============================================================================
partition_layout       170 s     pass
top_layout             584 s     pass
feed_points            5 s       pass
signoff_partition      1,061 s   SIGNOFF OPEN, goals (area) only
signoff_top            5,956 s   SIGNOFF OPEN, slack (lane pins in func, the ``tool:`` row), goals (area), levels
scan_shift             6 s       pass
layout_targets         4 s       pass
floorplan_scan         17 s      pass
shift_exceptions       16 s      pass
flat_timing            127 s     pass, both levels, both modes, SS, TT and FF
clock_hierarchy        5 s       pass
hold_groups            1,267 s   pass
lane_pins              130 s     pass
four_state             1 s       pass
handoff                95 s      pass
=====================  ========  ==============================================================================

The run's summary counts the two sign-off steps as failed, since only SIGNOFF
PASS passes there; each is open on the items of ``signoff/pending`` alone.
A second ``make handoff`` in the same clone took 11.3 s and ran no tool.

Sign-off
--------

.. code-block:: text

   lane_partition  SIGNOFF OPEN (not signed off): 25 passed; open: goals
     fail cell_area_um2: 3321.8 (at most 3290)
     power_mw=3.949 setup_slack_ns=0.038854 hold_slack_ns=0.010264
     drop/VDD: 0.65357 % (at most 1), 4.57 mV at _21698_ (1.539, 106.65)
     drop/VSS: 0.57671 % (at most 1), 4.04 mV at clkbuf_0_core_clk (28.62, 86.94)
     mutants: survivor 105 (control), config_copy.sv '!request_address[3]' stuck at 1

   pingo_dil  SIGNOFF OPEN (not signed off): open: slack, levels, goals
     fail hold/func/SS: -0.13416 ns, lane7_data[63] to u_lane7/lane_data[63]; 1021 of 10493 endpoints
     fail hold/func/TT: -0.097914 ns, lane4_data[63] to u_lane4/lane_data[63]; 1002 of 10493 endpoints
     fail hold/func/FF: -0.083023 ns, lane4_data[63] to u_lane4/lane_data[63]; 1002 of 10493 endpoints
     pass hold/shift/SS: 0.031705 ns; TT 0.021429 ns; FF 0.009144 ns
     pass setup/func/SS: 0.120171 ns
     fail levels: lane_partition OPEN
     fail cell_area_um2: 3445.7 (at most 3440)
     power_mw=166.06; drop/VDD: 1.5923 % (at most 2); drop/VSS: 1.4529 % (at most 2)
     mutants: survivor 109 (control), configuration_sweep.sv cfg_valid[0] stuck at 1

The partition is open on its area goal alone. Its mutant draw leaves only
the known survivor (the ``cfg_addr[3]`` qualifier, which the top ties); the
two that the integration build's draw left with release 1.1.1's benches are
killed. The top is open on the lane-pin ``tool:`` row, in func alone, on its
area goal and on its levels check. Its shift hold items, judged now that the
row's key names func, pass by +31.7, +21.4 and +9.1 ps at SS, TT and FF.

Against release 1.1.1 the partition's area grew by 16.6 um2: the mends add
217 cells to its synthesis (17,509 to 17,726 cells, 2,757.9 to 2,771.2 um2).
The top's grew by 29.9 um2 to 3,445.7 um2, 5.7 um2 over the 3,440 um2 goal:
``make layout-targets`` counts 1,441 hold buffers (124.5 um2) against 1,262
(108.3 um2), and ``make breakdown`` on the run's data gives 7,487 repair
buffers (687.6 um2), 6,002 of them on the crossbar's bank read nets. The new
path from the scheduler's AND back to the eight write stages meets setup;
the top's worst setup at SS in the sign-off is +120.2 ps, against +85.4 ps.

Flat timing and clocks
----------------------

.. code-block:: text

   level           mode   corner     setup WNS                 hold WNS (worst clock)
   lane_partition  func   SS/TT/FF   +21.8 / +140.0 / +203.5   +33.4 / +18.2 / +10.6
   lane_partition  shift  SS/TT/FF   +291.4 / +361.3 / +398.3  +33.4 / +18.2 / +10.8
   pingo_dil       func   SS/TT/FF   +37.0 / +211.1 / +280.5   +28.6 / +18.2 / +10.2
   pingo_dil       shift  SS/TT/FF   +600.0 / +719.0 / +775.6  +28.5 / +18.2 / +10.2

   core_clk   SS insertion 449.6 ps, skew 67.0 ps; FF 276.2 ps, 49.1 ps
   lane_clkI  SS insertion 311.9 to 318.7 ps, skew 16.5 ps; FF 178.5 to 181.8 ps, 13.4 ps
   scan_clk pin less core_clk pin in shift: SS +28.4 to +29.6, TT +18.9 to +19.7, FF +13.3 to +14.0 ps

The core tree's skew through the hierarchy rose from 43.0 to 67.0 ps at SS,
within the 100 ps limit, and the lane insertion stays 31.3 ps under the
350 ps limit.

Integration figures
-------------------

``make hold-groups`` on the run's sign-off data gives the 2:1 paths' worst
hold in func at FF as +11.2 ps from ``core_clk`` into the fabric registers
and +26.8 ps from the fabric registers into the core, so the chip's
``fab_clk`` edge may come at most 26.8 ps early and 11.2 ps late at our pins
at FF (release 1.1: 82.0 and 18.3 ps). ``make lane-pins`` reports the lane
clocks' mean arrival at their registers in func: 280.2 to 286.7 ps at SS and
158.1 to 161.2 ps at FF (``lane_clk2`` 280.2 and 158.1 ps, against 296.7 and
173.6 ps in release 1.0). The integration notes carry both.

Not run or not checked
----------------------

The DRC deck ran on a sample of the top's windows, as the command draws
them. The four-state check passes but does not separate release 1.1.1's
configuration copy from the mended one (see the record of the mends).
