Partition utilization at placement
==================================

The first partition floorplan sized its core from the synthesized cell area at
58%. At placement the partition stood at 66.7%, and the floorplan check failed.

::

  MISS  utilization 66.7% against 58% +/- 2

The scan swap replaces every plain flop with a scan flop after the floorplan and
added about 233 um2 (5 points). Port buffers and repair added 6% of the swapped
area. The floorplan now counts each flop at its scan flop's area and plans the 6%
in, which moved the outline from 50.1 x 101.5 um to 53.6 x 108.0 um.

===============================  ================  ================
Figure                           Before            After
===============================  ================  ================
placed cell area                 3,163 um2         3,176 um2
utilization at placement         66.7%             58.4%
aspect (height over width)       2.03              2.02
lane_clk WNS, placed             +15.5 ps          -6.8 ps (1)
core_clk to lane_clk, placed     -87.0 ps (15)     +756 ps
===============================  ================  ================

The core-to-lane misses were lockup latches on the core tree that reach lane
flops only through SI pins, which ``scan_en`` deselects in functional mode. They
are now bounded like the other crossings. The one lane miss is the correlator's
first stage (XOR and 32-bit count) behind a fan-out of 33 on the window's hard
bits, at 1.134 ns of the 1.2045 ns period. It lies within the 5% that placement
may miss by and is left to the repair after the clock tree.
