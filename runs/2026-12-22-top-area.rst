Top cell area and repair buffers
================================

At release 1.0.1 the top held 3,820.6 um2 of standard cells, with 10,535
repair buffers and 1,036 tie cells. The release 1.1 targets are 3,440 um2 and
5,268 repair buffers, with setup, hold, limits, routing and the floorplan and
scan rules kept. We rebuilt the top from placement in the build copied from
the release run of a5ced25. The partition's layout and views were not
rebuilt.

Causes
------

- Repair on extracted wires. At release 1.0.1 the router's repair after
  detailed routing read 9,720 pins at or over a limit, where sign-off's
  electrical check passed the layout. In its first round it found 315 slews
  and 96 long wires, but 3,335 nets into or over the partitions and register
  files that its cures for crosstalk want to have sharper edges, and put in
  2,712 buffers. Sign-off times no crosstalk and sets no limit on it. On the
  rebuilt top's routed database, which extraction finds within every limit,
  the same repair with the cures on read 12,587 pins at or over a limit and
  put 3,664 buffers into its first round. With the cures off it read none and
  added no cell.
- Tie cells. Synthesis drives all 1,024 write mask pins of the 16 register
  files from one tie cell. The slew repair at placement then gave each pin a
  tie of its own (1,024 cells, 44.8 um2). A tie output has no timing arc, and
  neither the cell libraries nor the constraints limit its fanout or load, so
  sign-off's limits ask for no split. One tie a file, at the middle of its 64
  mask pins, serves the same.

Changes
-------

- ``flow/pingo_dil/placed.tcl`` turns off the crosstalk cures before global
  placement. The setting stays in the database for every later stage.
- ``flow/pingo_dil/placed.tcl`` gives each register file one tie cell for its
  mask pins before the slew repair, and marks ties and nets dont_touch.
- ``flow/pingo_dil/detailed.tcl`` calls a repair on extracted wires that mends
  setup and hold alone. Broken limits are left to the ECO stage, which repairs
  the nets that extraction finds over a limit. The partition's repair is as it
  was.

Results
-------

The first build (ef94f2f) named each mask tie and its net alike. Its
layouts passed the slack, electrical and routing groups of the sign-off
(``build/so_1``), but the power check stopped where its netlist reader met a
wire and an instance named ``mask_tie0``. The nets are now ``mask_highN``
(65c51ad), and the layouts of that commit are the same as before but for
these names. The detailed route ended with one short, so no repair on
extracted wires ran. The ECO stage found two slews over the limit and one
hold end under its aim, and added one buffer of each kind. Sign-off ran on
the slack, electrical, routing and power groups (``build/so_3``).

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.0.1 (a5ced25)
     - Rebuilt (65c51ad)
   * - standard cells, area
     - 28,417, 3,820.6 um2
     - 25,000, 3,363.6 um2
   * - repair buffers (rebuffer, load_slew, wire, max_length, clone)
     - 10,535 (6,496, 3,646, 352, 37, 4)
     - 7,733 (7,477, 253, 0, 0, 3)
   * - tie cells
     - 1,036
     - 28
   * - hold cells, share of area
     - 1,124, 2.43%
     - 1,591, 4.00%
   * - setup, func, SS / TT / FF (ps)
     - +29.6 / +309.5 / +447.0
     - +69.1 / +301.4 / +369.2
   * - hold besides the lane pins, func, SS / TT / FF (ps)
     - +28.9 / +20.4 / +10.2
     - +34.2 / +19.9 / +9.4
   * - lane pins, hold in shift at SS / TT / FF (ps)
     - -26.0 / -18.7 / -20.3
     - -1.9 / -3.5 / -9.5
   * - worst slew at SS, capacitance
     - 0.3009 ns, 9.2 fF
     - 0.2845 ns, 17.3 fF
   * - router violations, shorts, opens
     - 0
     - 0
   * - power at TT on the workload, of it the top's combinational cells
     - 242.0 mW, 16.1 mW
     - 240.8 mW, 14.7 mW

The sign-off's setup reads ``0.069133 ns (at least 0), u_status.row_count[3]
to u_status.row_count[31]``, and the crossbar is no longer the worst path. The
lane pins stay the only hold misses, on the pending row. In shift they are
the 1, 2 and 5 ends that miss at SS, TT and FF, so every other end meets
hold. The layout-targets
check and the floorplan and scan check pass (hold cells 4.00%, longest chain
238 flops).

The rise in hold cells came at the clock tree stage, where 450 ends missed
hold against 279 at the release run. The new cells pad the same groups
as before, most of them scan SI pins of the decoder port registers and the
bank read registers. We did not trace why more ends missed.

Repair buffers left
-------------------

Of the 7,733 repair buffers, about 6,300 sit on the 1,024 bank read nets,
each of which runs from a bank's read register past the eight half ports
across the die, some 430 um with eight loads. The repairs put a buffer
every 60 to 90 um along it. We tried six placements, each held against the
placement of the rebuilt top (7,728 repair buffers, 3,136.3 um2):

- No buffering inside global placement: the slew repair found 1,305 slews
  over the limit, nearly all on the read nets, and added 6,199 buffers on
  1,355 nets. The stage ended at 7,379 repair buffers and 3,131.4 um2.
- No BUFx2 and BUFx3 for the repairs: 6,819 buffers and 3,306.0 um2.
- The read registers sized up to SDFHx3 before placement: 7,599 buffers.
- The read nets held to M4 to M7: 7,238 buffers, hops of 75 to 86 um.
- Setup repair that gives slack beyond an aim of 35 ps back for area: 7,825
  buffers.
- A lower price of area against period in global placement: 7,502 buffers.

The read nets need these buffers for slew before any setup repair, and larger
buffers, stronger drivers or faster layers save few of them. The 5,268 target
is not met.

Not checked
-----------

- The repair on extracted wires as changed did not run inside the flow,
  because the route had a short. On the ECO stage's routed database it read
  setup +62.0 ps, hold +10.9 ps and no pin over a limit, and added no cell.
- IR drop, DRC, LVS, antennas, equivalence, gate-level simulation, flat
  timing and the hold groups were not run on the rebuilt top.
- The six placement trials were not routed.
