Top rebuilt clean, register files upright
=========================================

We rebuilt both levels from an empty build folder. The partition came out
exactly as before (setup +36.7 ps at SS, hold +10.3 ps at FF in the flow's
report), but its views were now written from the routed partition, one
corner a session. The views of the first routed top's sign-off had been
overwritten by views of the placed partition, so the top had been timed
against hold arcs that did not belong to the routed block. Four faults of the
top then decided the work.

Router markers at the register files
------------------------------------

Turned R90 and stacked, every register file pin is reached from M5, and the
V4 landing on M4 comes within the spacing of the file's own M4 supply
stripes, which end 24 nm inside the pins. A trial with the files upright, each
bank's pair facing across a gap of rows, routed with 42 markers after
detailed routing against 5,312 turned. We took that floorplan. The last
markers were of two kinds:

- 24 M7 line-end markers on the supply straps in the die's west margin. The
  grid's repair of the margins beside the end partitions lays those straps in
  pieces 32 nm apart. The grid script now joins the pieces.
- 16 M4 spacing markers, one at each file's lowest pin, whose wire runs 48 nm
  above the partition's edge. A lift of two M4 tracks left the bank's
  unread-count fence without room among the gap's taps, and so did a lift of
  two rows. Two rows higher, with that fence filled to a quarter instead of
  half, the router leaves no marker (commit 94ae19d).

===========================================  ==========  ==========
Figure                                       Turned      Upright
===========================================  ==========  ==========
router markers after fill                    5,312       0
busiest line across the band, trial route    66%         75%
trial route overflow (tracks on gcell edges) 8           431
===========================================  ==========  ==========

Hold cells at the lane inputs
-----------------------------

The first upright build had 14.6% of the top's cell area in hold cells,
against 10% allowed. About 5,000 of its 9,700 hold buffers stood in front of
the lane inputs' port buffers. The lane nets had been kept out of repair only
after the clock tree, by which time placement's repair had put buffers
between the port buffers and the partitions, so the port nets themselves were
open to hold repair, which padded them against the partitions' views. The
nets are now protected right after the port buffers go in:

===================================  ===============  ==============
Figure                               Before           After
===================================  ===============  ==============
hold buffers at the top              9,697            1,161
hold cells of standard-cell area     14.6%            2.62%
===================================  ===============  ==============

Scan clock at the partitions
----------------------------

Flat timing of the previous build in shift found 1,062 hold misses inside
the partitions, up to -99 ps at SS, on paths between the partitions' lane and
core trees. A partition's shift constraints take ``scan_clk`` at its
``scan_clk`` and ``core_clk`` pins at once, and its ``core_clk`` pin hangs on
the top's core tree. Each ``scan_clk`` pin now gets 8 to 11 BUFx2 delay
buffers, which bring the two pins within 8 ps at SS and FF.

Flat timing of the new build
----------------------------

``make flat-timing`` on this build (the layout of commit 7a4cb0f):

- Functional mode meets hold at every corner flat, +31.0 ps at SS, +17.9 ps
  at TT and +3.3 ps at FF at worst, the lane inputs included, and setup at TT
  and FF.
- Setup at SS misses by 30.6 ps on two ends of the status block's 32-bit row
  counter (``u_status.row_count[31]`` from ``row_count[2]``), a chain of 20 OR
  gates.
- Shift misses hold on 807 ends at SS, 1,021 at FF, up to -97.6 ps. They are
  now the decoder ports: flat, the ports' budget counts from the mean
  ``scan_clk`` arrival over all registers, most of which sit inside the
  partitions behind their lane trees, while the decoder port registers sit
  early on the top's core tree.
- The trees meet their limits: core_clk 322.6 ps insertion and 45.6 ps skew
  at TT, the lane clocks 241.9 ps and 9.3 ps.

The flat figures above are from the layout of commit 7a4cb0f. The sign-off
command's runs, and flat timing of the layout with the files two rows
higher, are in the record of the release run.
