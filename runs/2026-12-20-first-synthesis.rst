First synthesis and the correlator's size
=========================================

We synthesized ``lane_partition`` at the slow corner with LVT and RVT cells for
each legal width of the correlator, to set ``OFFSETS_PER_CYCLE`` to the value whose
cell count comes nearest the planned 24,000.

==================  ======  =====  ============================
Offsets per cycle   Cells   Flops  Timing estimate at synthesis
==================  ======  =====  ============================
32                  16,944  3,209  met, 1 ps spare
16                  11,512  2,833  met, 1 ps spare
8                    8,742  2,636  met, 4 ps spare
==================  ======  =====  ============================

All three stay under the plan, so 32 (the plan's value) is nearest and stays the
default. The partition is therefore about 30% smaller than planned, and we
neither pad nor cut function to reach the plan. The top's own logic came to
12,285 cells (3,655 flops) against 18,000 planned, with the partition as a black
box.

The longest stage in the partition is the correlator's first stage, the XOR of
32 hard bits against the marker and their count. Synthesis put it at about
0.53 ns when mapped for speed. The balanced mapping that the flow uses lets the
slack go for area, which later showed at placement (see the run of the partition
at its new size).
