First placement and trial route of the top
==========================================

The first top run placed the eight partitions from their placed views and the 16
register files flush above them, mirrored in pairs as the plan drew them, and
ran a trial global route.

Two faults decided the next changes.

- ``core_clk`` missed by 162 ps at placement and 259 ps after global route, on 16
  and 27 endpoints. Every failing path ended in the frame-start logic and began at
  a partition's ``sts_locked`` pin up to 250 um away, with about 370 ps of wire
  ahead of six gate levels.

- The crossbar band reached 108% of its horizontal tracks on the busiest line,
  over column 3's east register file, with 370 gcell edges over capacity. The plan
  turns the macros R90 when the band stays above 80%.

Fixes, each judged at placement and trial route:

- Each column's write stage now keeps its lane's status registers, start flag,
  write address and unread count beside its macros, and only registered flags
  cross the die.
- The register files of each bank are turned a quarter and stacked over their
  partition, pin edges facing, with the bank's registers between them.

=============================  =====================  ===================
Figure                         Before                 After
=============================  =====================  ===================
core_clk WNS, placed           -161.8 ps (16)         -89.6 ps (1)
core_clk WNS, trial route      -258.5 ps (27)         -143.3 ps (18)
fab_clk WNS, trial route       -174.2 ps              -2.2 ps
busiest band line              108%                   80%
gcell edges over capacity      370                    12
=============================  =====================  ===================

What remains at trial route is the configuration bus to lane 7 (-143 ps), port
0's outputs (-39 ps) and two reads of status over AHB (-16 ps and -2 ps). A
placement region for the configuration registers at the band's centre met every
clock but put the band at 88%, so it was not kept.
