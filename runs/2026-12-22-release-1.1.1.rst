Release 1.1.1: release run of 682b2a0
=====================================

``make signoff`` on a clean clone of commit 682b2a0, 8 threads, not continued
by hand, took 94 min. Commit 682b2a0 is release 1.1.1. The sign-off command
was version 1.6d, and both levels ran with ``--record``, which wrote the new
figures into ``runs/signoff.csv``. CI (``.ci/run``) ran on a clean checkout
of the same commit beside the layouts and the partition's sign-off, with an
empty ``HOME`` and 3 threads, and passed its 15 steps in about 10 minutes.

An earlier release run, of dfd20e5, was stopped by hand in its top layout:
the early sign-off of that commit in CI failed the constraints check on the
lane inputs' hold cut in shift, which the release run would have failed at
both levels. Commit 682b2a0 bounds those inputs like asynchronous pins and
the crossings through the partitions' ``scan_in`` pins with ``set_max_delay``
(see the record of the release 1.1.1 layouts). Nothing of the stopped run is
used here.

The release moves each partition's ``scan_clk`` pin onto the core tree, behind
a clock gate of its own joined to the leaf of its ``core_clk`` pin, keeps the
hold checks at ``scan_in`` in the partition's views, bounds the lane inputs in
shift like asynchronous pins, moves the partition's ``lane_clk`` pin to its
north edge and aims the register file taps at a 10 ps margin.

=====================  ========  ==============================================
Step                   Time      Result
=====================  ========  ==============================================
partition_layout       104 s     pass
top_layout             291 s     pass
feed_points            3 s       pass
signoff_partition      916 s     SIGNOFF OPEN, goals (area) only
signoff_top            3,326 s   SIGNOFF OPEN, slack (lane pins, the ``tool:`` row), levels
scan_shift             4 s       pass
layout_targets         3 s       pass
floorplan_scan         9 s       pass
shift_exceptions       12 s      pass
flat_timing            90 s      pass, both levels, both modes, SS, TT and FF
clock_hierarchy        4 s       pass
hold_groups            739 s     pass
lane_pins              92 s      pass
four_state             1 s       pass
handoff                58 s      pass
=====================  ========  ==============================================

The run's summary counts the two sign-off steps as failed, since only SIGNOFF
PASS passes there; each is open on the items of ``signoff/pending`` alone.
A second ``make handoff`` in the same clone took 7.8 s, ran no tool and left
the partition's Liberty and SPEF views as they were (same checksums, same
dates).

Sign-off
--------

.. code-block:: text

   lane_partition  SIGNOFF OPEN (not signed off): 25 passed; open: goals
     fail cell_area_um2: 3305.2 (at most 3290)
     power_mw=3.9066 setup_slack_ns=0.027487 hold_slack_ns=0.010051
     drop/VDD: 0.74686 % (at most 1), 5.23 mV at hold2697 (25.731, 106.65)
     drop/VSS: 0.68714 % (at most 1), 4.81 mV at clkbuf_leaf_24__03262_ (30.186, 83.7)

   pingo_dil  SIGNOFF OPEN (not signed off): 26 passed; open: slack, levels
     fail hold/func/SS: -0.12608 ns, lane0_data[114] to u_lane0/lane_data[114]; 1009 of 10493 endpoints
     fail hold/func/TT: -0.09653 ns, lane0_data[81] to u_lane0/lane_data[81]; 1001 of 10493 endpoints
     fail hold/func/FF: -0.086613 ns, lane0_data[114] to u_lane0/lane_data[114]; 1009 of 10493 endpoints
     pass hold/shift/SS: 0.006647 ns; TT 0.011604 ns; FF 0.010438 ns
     pass setup/func/SS: 0.085421 ns
     fail levels: lane_partition OPEN
     power_mw=165.61 cell_area_um2=3415.8
     drop/VDD: 1.4157 % (at most 2); drop/VSS: 1.3941 % (at most 2)

The top's hold misses are the lane pins in func alone, the ``tool:`` row of
``signoff/pending``: the command counts the lane ports' budget from the
``lane_clk`` ports, since the registers behind them sit inside the
partitions. In shift the lane inputs are now bounded like asynchronous pins,
so the 537 lane-pin misses in shift of release 1.1 are gone. Flat timing and
``make lane-pins``, which count from those registers, meet hold at every lane
pin in func by at least +127.7 ps at SS and +58.8 ps at FF. The top's area
goal of 3,440 um2 is met, and its row has left ``signoff/pending``.

Flat timing and clocks
----------------------

``make flat-timing`` passes; its summary and ``make clock-hierarchy`` are the
same, byte for byte, as those of the layout record's fifth layout, whose
DEFs equal the run's.

.. code-block:: text

   level           mode   corner   setup WNS   hold WNS (worst clock)
   lane_partition  func   SS/TT/FF   +9.9 / +132.8 / +199.0   +35.9 / +19.1 / +10.1
   lane_partition  shift  SS/TT/FF   +291.0 / +361.7 / +398.8 +35.9 / +20.3 / +11.0
   pingo_dil       func   SS/TT/FF   +29.0 / +220.8 / +288.3  +27.5 / +17.3 / +10.6
   pingo_dil       shift  SS/TT/FF   +451.8 / +646.2 / +748.3 +29.8 / +18.6 / +10.6

   core_clk   SS insertion 461.2 ps, skew 43.0 ps; FF 295.2 ps, 36.9 ps
   lane_clkI  SS insertion 296.2 to 322.1 ps, skew 12.3 ps; FF 171.9 to 184.7 ps, 9.2 ps
   scan_clk pin less core_clk pin in shift: SS +29.7 to +30.7, TT +20.5 to +21.4, FF +15.1 to +15.9 ps

In an own session with the flat timing script on the run's layouts, every
chain hop from the top into a partition meets hold at FF by at least
+13.8 ps in both modes (``u_lane7/scan_lockup_2_0``), and the partitions'
paths from the core tree into the lane trees in shift by at least +16.8 ps.

Hold cells
----------

``make hold-groups`` on the run's sign-off data: the top's 1,262 hold cells
(108.3 um2, 3.17%) go to the ``scan_in`` ports (790), the 2:1 paths (176),
the top's own register paths (99), scan hops between top flops (80), the
AHB-Lite inputs (66), the ``scan_out`` ports (29) and the chain hops into the
partitions' ``scan_in`` pins (22), which the partition's views now let the
top's repair see. The partition's 1,718 (133.8 um2; the layout targets check counts 1,722
buffers, 134.1 um2, 4.06%) go to the word and status outputs (753), scan hops on the
lane tree (649), the lane inputs in func (227) and a few small groups.
