First routed top and its first whole sign-off
=============================================

We built the top from synthesis against the finished partition's views and
took it through clock trees, repair in both modes at the slow and fast corners,
detailed routing, fill and GDS (the stages of commit b73cd92). The SRAM clock
pins hang on the register tree, each file fed from a buffer two to three levels
up, and the fabric tree has 12 delay buffers ahead of its mux to match the core
tree at the fabric-facing registers.

=====================================  ==================  ==================
Figure                                 Result              Limit
=====================================  ==================  ==================
setup, func, SS (core / fab)           +100.6 / +158.2 ps  >= 0
hold, func, FF (core / fab)            +9.5 / +2.1 ps      >= 0
hold, func, SS, lane inputs            -168 ps (1,032)     >= 0
hold, shift, SS                        -14.8 ps (2)        >= 0
register file inputs, hold at FF       +11.1 ps            >= 0
hold cells of cell area                2.4%                < 10%
core insertion at top registers, SS    361 ps mean         < 600 ps
router markers after fill              5,338               0
=====================================  ==================  ==================

The timing figures are the sign-off command's, from its first whole run of the
routed top; hold cells, insertion and router markers are the flow's.

Two faults decide the next work.

- The lane inputs miss hold at every corner. The partition's views fold its own
  lane tree (about 215 ps at SS) into the hold arcs of its ``lane_data`` pins,
  while the top's budget counts from the mean clock arrival at its own
  registers, and the lane registers sit inside the partition. Padding 1,032
  inputs by 100 to 150 ps would break the 10% hold budget, so the tree stage
  leaves those nets alone. The fix belongs in the partition's views or in the
  top's reference for the lane budget.
- The router stops with 5,506 markers (5,338 after fill), 97% of them on M4 at
  the register files' pin edges. Turned R90, the files' own M4 supply stripes
  end 24 nm from their pins. A trial with a run-time copy of the macro's
  abstract whose stripes stand 0.1 um further in reached 67 markers, then 58
  after fill, most of them M7 line-end markers on supply straps near the west
  edge. That copy is not in the flow yet.

What failed or went unchecked: DRC and LVS of the top did not run, because the
configuration looked for the partition's GDS among its views (corrected since).
The whole run was stopped before routing, power, drop, gate simulation,
mutants, coverage, the RTL check and the levels check reported. Six AHB inputs
lost their port buffers in repair after the tree, and two mux select pins carry
0.53 ns of slew against 0.32 ns.
