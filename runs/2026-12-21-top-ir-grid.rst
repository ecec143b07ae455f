Top static IR drop: the band's grid and its feed
==================================================

The release run of the top (layout of 94ae19d) failed the sign-off's drop
check with 38.3% on VDD and 39.0% on VSS against 2.0%, 181 mV on average and
268 mV at a register file of column 6.

.. code-block:: text

   Worstcase voltage: 4.32e-01 V
   Average IR drop  : 1.81e-01 V
   Worstcase IR drop: 2.68e-01 V
   Percentage drop  : 38.31 %

What we found
-------------

We read the drop map and the solver's wire currents, and counted the grid's
shapes and cuts by query on the release's database.

- The M7 straps had half their wires. Each strap was meant to be eight
  wires, two on the free tracks of each three-track group. The grid tool
  keeps a wide metal's spacing from a routing obstruction, so it moved each
  first wire 48 nm off its track, and it dropped every second wire without a
  message, since V6 cuts on two neighbouring tracks break the cut spacing.
  The query found four wires a strap, none of them on a track.
- The feed points were one 32 nm square on the first wire of each strap,
  every 60 um along it. The largest current, 4.7 mA, ran through the 1.25 um
  of 32 nm M7 between the point at y = 30 um and the first cut below it,
  which alone costs about 74 mV. No chip grid joins one wire of a strap.
- The register files carry most of the band's current. Each takes 8.0 mW at
  the workload (5.5 mW from its Liberty and the 2.5 mW the specification
  adds), 11.5 mA from an 8.4 x 33.6 um column, and the 16 files take
  129 mW of the top's 240 mW. Their only path was three 0.16 um M6 rungs per
  net, from straps up to 10 um away.

VDD shapes and cuts in the band (y > 108 um), release layout:

=========  =======  ======
Stack      Vias     Cuts
=========  =======  ======
M6 to M7   627      1,254
M5 to M6   657      2,628
M4 to M5   10,605   21,210
M2 to M5   8,493    8,493 stacks
=========  =======  ======

The band held six VDD M6 rungs and 104 VDD M7 wires.

Changes
-------

- Each strap wire stands on the first free track of a group, one a group,
  eight a strap. The M7 blockages over the partitions' span are lifted while
  the grid is built and put back after; a repair strap that the grid tool
  then puts on a blocked track is moved to a free one with its cuts, and
  any strap of ours on a blocked track stops the stage. Every third track
  stays free, as the check at the end of the stage confirms.
- M7 wires stand over every register file, one on each free group,
  shared evenly between VDD and VSS with the strap wires that cross the file
  (22 and 21 over the files of the west phase, 19 and 24 over the others).
- The files' own grid has M5 straps every 1.35 um and 0.16 um M6 rungs every
  5.4 um per net, joined to the M7 wires above.
- The band's M5 straps stand every 4.05 um instead of 5.4 um, for the cells
  beside the files, whose rails ran up to 7 um to a strap.
- The chip's feed is taken as its M8 straps, VDD every 10 um from
  y = 10 um and VSS every 10 um from y = 5 um, each joining every M7 supply
  wire of its net where they cross (see below for why 10 um). The feed
  points of both levels are generated from the finished layout by
  ``make power-sources`` into ``signoff/pingo_dil.power.toml`` and
  ``signoff/lane_partition.power.toml``; ``make power-sources-check`` fails
  when they no longer match the layout.

Trials
------

Each trial rebuilt the grid and placed the top again, then ran the trial
global route and the router's own drop solver with the sign-off's instance
powers, fed on every M7 wire every 20 um. These are not sign-off figures:
the router's solver reads lower than the sign-off's on this grid (1.66%
against 2.53% on the same layout and feed), so they only rank the trials.

==========================================  ======  ======  ===========  ========
Grid                                        VDD     VSS     busiest      overflow
                                                            band line
==========================================  ======  ======  ===========  ========
release grid (trial route of this flow)     n/a     n/a     71%          20
all changes, file rungs 2.7, band M5 2.7    1.21%   1.24%   84%          204
as above, band M5 5.4                       1.86%   1.25%   73%          2,320
as above, no file rungs                     3.09%   3.17%   75%          32
as above, no wires over the files           67.4%   57.6%   78%          103
file rungs 5.4, band M5 2.7                 1.43%   1.40%   76%          48
file rungs 4.05, band M5 2.7                1.36%   1.27%   77%          36
file rungs 4.05, band M5 5.4                1.64%   1.27%   79%          890
file rungs 5.4, band M5 4.05 (chosen)       1.43%   1.40%   75%          27
==========================================  ======  ======  ===========  ========

The band's M5 via stacks land on M4 at every rail, so a denser M5 took M4
tracks from the crossbar: at 2.7 um the busiest line rose to 84%.

The sign-off's solver
---------------------

The chosen grid, routed (trial v7 with the feed every 20 um for both nets),
read 2.53% on VDD in the sign-off's drop check, 17.7 mV at an output buffer
on the north edge and 8.8 mV on average. To see what that drop is made of,
we ran the sign-off's own drop script on the placed layout with one layer's
resistance set near zero at a time:

=============================  ==========  ============
Resistance taken out           VDD worst   VDD average
=============================  ==========  ============
none                           2.49%       8.3 mV
M7                             1.12%       0.9 mV
M5                             1.71%       4.5 mV
M1, M2 and V1                  1.72%       8.0 mV
M6                             1.91%       7.0 mV
V4 to V6                       2.04%       6.3 mV
=============================  ==========  ============

Nearly all of the average drop lies in the least-width M7 wires between a
feed point and the first cut below it, mostly over the register files,
which take 53% of the current. A wire of 32 nm carries 12.5 ohm/um, and no
wider M7 fits between the chip's tracks. Putting the band's M6 rungs under
the feed rows cut VDD only to 2.36%. A feed every 10 um per net brings the
whole die to 1.53% on VDD and 1.56% on VSS in the same script (VSS straps
half way between VDD's). With the files at about 28 W/mm2 the chip's M8
has to come that close, so the integration notes ask for M8 straps of each
net every 10 um over the block, VDD from y = 10 um and VSS from y = 5 um.
With both nets on the same rows every 20 um, VSS stands 5% lower when its
rows are moved to y = 20 + 20k um, since the files then lie between rows.
