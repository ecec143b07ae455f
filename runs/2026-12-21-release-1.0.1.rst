Release 1.0.1: release run of a5ced25
=====================================

``make signoff`` on a clean clone of commit a5ced25, 8 threads, not
continued by hand, took 2 h 8 min. Commit a5ced25 is release 1.0.1. The
sign-off command was version 1.6d, and both levels ran with ``--record``,
which left ``runs/signoff.csv`` as release 1.0 had written it. CI
(``.ci/run``) ran on another clean clone of the same commit beside the
layouts, with an empty ``HOME``, and passed its 14 steps in 13.1 minutes.

The release changes the hand-off and one own check. The top's abstract
obstructs on M7 only the top's own metal, the hand-off constraints are
written by the timer on the finished layouts and read back, the top has
Liberty views of shift mode, and the top's floorplan and scan check takes
the register files' height from the macro stage and runs in the release
run. No RTL, constraint, layout script or target changed.

=====================  ========  ======================================
Step                   Time      Result
=====================  ========  ======================================
partition_layout       203 s     pass
top_layout             826 s     pass
feed_points            6 s       pass
signoff_partition      1,041 s   SIGNOFF PASS
signoff_top            5,305 s   SIGNOFF OPEN, slack only
scan_shift             8 s       pass
layout_targets         7 s       pass
floorplan_scan         22 s      pass
flat_timing            135 s     pass
clock_hierarchy        31 s      pass
four_state             1 s       pass
handoff                117 s     pass
=====================  ========  ======================================

The script counts a level as passed only on SIGNOFF PASS, so the run ended
with ``signoff: 11 passed, 1 failed``.

Against release 1.0
-------------------

Both levels' layouts are those of the release run of 83848b5. The finished
DEFs are equal byte for byte. The GDS files differ in 792 bytes (partition)
and 1,044 bytes (top), all in the dates of the library and structure
records: with those dates cleared, both files give the same MD5 sum as
release 1.0's. The reason is that the release commit changes only the
hand-off rules, their scripts, one own check and the release script, none
of which is an input of a layout stage, and the flow repeats exactly at a
fixed thread count.

The sign-off figures are the same. Sorted and without run times, the two
verdicts of each level differ only in the build folder's name and, at the
top, in the figures that the pending row quotes, which this release took
from release 1.0. ``build/flat/summary.rpt`` and ``clock_hierarchy.rpt``
are equal byte for byte.

=================================  ==================  ==========================
Figure (both releases)             lane_partition      pingo_dil
=================================  ==================  ==========================
setup, func, SS                    +56.3 ps            +29.6 ps (crossbar)
hold, func, SS / TT / FF           +34.0 / +19.7 /     lane pins -144.9 / -112.5 /
                                   +11.7 ps            -100.0 ps, else met
hold, shift, SS / TT / FF          met                 lane pins -26.0 / -18.7 /
                                                       -20.3 ps, else met
static drop, VDD / VSS             0.695% / 0.572%     1.36% / 1.53%
power, TT                          11.04 mW            242.0 mW
mutants, all and control           100% and 95%        100% and 100%
standard cells, area               22,029, 3,391 um2   28,417, 3,821 um2
flat timing, worst setup / hold    met                 +16.4 ps (SS) / +8.1 ps (FF)
=================================  ==================  ==========================

The lane pins' hold misses were tried again with this run and stand as
before, in the pending row with its ``tool:`` reason.

The hand-off
------------

``make handoff`` wrote 33 files: for each level the GDS, LEF, netlist, and
Liberty and SPEF at SS, TT and FF, the top's three shift views, and 12
constraint files. Every file that release 1.0 also had is equal to it byte
for byte but for the top's LEF and the GDS dates. The new files equal those
that ``make handoff`` wrote while the changes were made, on a copy of
release 1.0's build.

::

    PASS  none of the 2718 reserved M7 tracks touched (26352 obstructions and 1009 pin shapes on M7, 0.048 um kept clear of each track's centre)

    level           mode   corner  setup committed  setup written  hold committed  hold written  read back
    lane_partition  func   SS               35.664         35.664          34.544        34.544  same
    pingo_dil       func   SS               16.363         16.363        -142.789      -142.789  same
    pingo_dil       shift  FF              738.413        738.413         -27.103       -27.103  same

The reserved-track check, run on release 1.0's abstract before it was
rewritten, found all 2,718 tracks touched (one obstruction over the whole
outline and 1,009 supply pin shapes on M7). All 12 rows of the constraint
check are in ``doc/integration.rst``. The top's LEF grew from 432 kB to
1.6 MB, since about 9,000 signal nets of the top use M7.

The floorplan and scan check of the finished top passed all 21 of its
rules, among them the new height of the register files:

::

    pass  macro orientation: upright 0.576 um above the partitions (2 rows, then onto the M4 tracks), MY west and R0 east, pin edges facing across 20 um
    pass  every third M7 track blocked over the whole die (2718 of 8154 blocked)
    PASS  floorplan and scan targets met

Not checked, or left as found
-----------------------------

- M7 end-of-line and corner spacing between our wires' ends and a chip
  wire on the reserved track beside them. The reserved-track check holds
  the side spacing only.
- Every ``make handoff`` writes the partition's three Liberty and SPEF
  views again, about 50 s, although nothing they read has changed. The
  rewritten files are equal to the earlier ones. The cause lies in how make
  treats the two-target pattern rule of those views, and was left alone.
- The hand-off constraints are read back on the flow's own extraction and
  the kit's Liberty files, not on the sign-off's data, so their slack
  differs from the sign-off's (16.4 against 29.6 ps of setup at the top).
