Configuration capture in shift
==============================

The partition of release 1.0.1 held 2,633 hold buffers, 849 of them (69.8 um2)
on the configuration capture from the core shadow registers to the lane
registers, which binds only in shift. We traced what the path carries there
and rebuilt the partition (commits 98894fc and f4c59a6).

Cause
-----

The 150 lane copy registers are scan flops whose D pin is reached only from
the shadows, through one inverter. In shift, ``scan_en`` holds their SE pins
at 1, so they take SI and never D. Their Liberty view keeps a hold check at D
with no condition, and the lane tree clocks about 84 ps after the core tree at
FF, so repair padded each path with 3 to 8 buffers. The chains feed these
registers' SI pins from lane flops and lockup latches only, so the chain order
does not touch the D paths.

Change
------

``constraints/lane_partition.shift.sdc`` drops the hold check from the
shadows to the lane copy registers in shift, with its reason above it.
``make shift-exceptions`` proves on the finished netlist that every pin that
such an exception ends at is one that its cell's Liberty function ignores
under the mode's case analysis (150 of 150). Its selftest fails, as it must,
with ``scan_en`` held at 0, with the exception on SI pins, on whole lane
registers read at SI, and on a clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (partition)
     - Release 1.0.1
     - Capture check dropped
   * - cells
     - 22,029
     - 21,371
   * - standard-cell area
     - 3,391.2 um2
     - 3,325.1 um2
   * - hold cells
     - 2,633 (6.24%)
     - 1,975 (4.55%)
   * - setup, SS
     - +56.3 ps
     - +34.7 ps
   * - power at TT
     - 11.04 mW
     - 11.04 mW

The removed buffers drew almost nothing, since the configuration is static in
the workload. Setup fell because the tree builder, no longer bound by the
capture, built the core tree about 10 ps faster, and the word outputs' hold
budget in shift, which counts from the mean ``scan_clk`` arrival over both
trees, then took 169 more buffers. A full sign-off of this partition passed
every check but the record. Two trials did not help and were not kept: power
recovery by sizing resized no cell, and taking out the 1,288 buffers of
timing-driven placement left setup 604 ps short.

Consequence: a capture pulse is no longer hold-timed into these registers, so
a test pattern whose capture writes a shadow word and opens the lane's capture
must treat the lane copy as unknown, as the hold note says.
