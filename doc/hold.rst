============
Hold closure
============

Pingo-DIL meets hold in two modes, ``func`` and ``shift``, at SS, TT and FF, with 5% OCV on cells and nets, 10% on the register files and 10 ps of hold uncertainty on every clock. Hold is hardest where short paths run between clock trees that are balanced apart, or into a macro clocked from its own tap. There are four such places: the scan chains, the register file inputs, the 2:1 paths between ``core_clk`` and ``fab_clk``, and the crossings between each partition's lane and core trees. This note gives, for each of them, the slack at each corner, the hold cells that repair added, and what the clock structure did so that it did not need more.

Every figure comes from the release run of 8b6ef95: ``make signoff`` from a clean checkout of commit 8b6ef95, which built both layouts from that commit and ran the sign-off on each level and the project's own checks. The flow's own measurements come from that run's layout logs. ``make hold-groups`` and ``make lane-pins`` were run afterwards on that run's sign-off outputs, layouts and views, without rebuilding any layout. Figures that rest on the register file's typical-only view or on the partition's timing views are marked as estimates.

How the figures were obtained
=============================

* ``make hold-groups`` (``scripts/hold_groups.tcl``) on the sign-off's output folder of each level. One OpenROAD session a level, mode and corner reads the sign-off's layout database, its libraries for that corner (with its own copies where it mends a view) and its extracted parasitics, then the committed constraints of the mode, with every clock propagated and OCV on. Groups are sets of start cells or ports and end pins or ports, and each group's worst hold path comes from ``find_timing_paths``. The clock trees are traced through the netlist from the clock ports, so a group is the same in both modes.
* The worst hold slack of each of the twelve sessions equals the sign-off's own figure (its timing folder's table, the same as ``hold_slack_MODE_CORNER_ns`` in its report) to 0.01 ps. The target fails a session that is more than 0.1 ps off.
* Hold cells are the repair's ``hold<N>`` buffers, the cells that the layout-targets check (``scripts/check_layout_targets.py``) counts. Each is classed by the worst hold path through its input at FF in each mode, and counted in the mode where that slack is least, or in both where the two are within 0.1 ps. A path falls in the first group that holds both its start and its end.
* Flat timing across the hierarchy from ``make flat-timing`` of the same run, and for the lane pins ``make lane-pins``, which runs the same flat sessions and lists the worst hold path from each lane port (see the lane-pin record in ``runs/``).

TT is timed in every session. The hold cells are classed at FF only.

Budget
======

.. list-table:: Hold cells against the specification's 10% of standard-cell area (release run of 8b6ef95, layout-targets check)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Standard-cell area
     - Hold cells
     - Hold-cell area
     - Share
   * - ``lane_partition``
     - 3,391.2 um2
     - 2,633
     - 211.7 um2
     - 6.24%
   * - ``pingo_dil`` own cells
     - 3,489.4 um2
     - 1,087
     - 89.4 um2
     - 2.56%
   * - block, eight partitions and the top
     - 30,619.0 um2
     - 22,151
     - 1,782.7 um2
     - 5.82%

Every hold cell is a BUFx2 or BUFx4 (RVT). No delay cell was used. The flow repairs hold only at ends that miss, with a margin of 10 ps, because at the default the scan shift paths alone had taken over 2,000 buffers for 50 failing ends.

The clock cells that the structure added for hold are not hold cells and are not counted above: 16 register file taps (BUFx16f, 5.1 um2), 13 fabric root delay buffers and 40 scan clock delay buffers (BUFx2, 3.9 um2) at the top, and 30 lockup latches in each partition (DLLx1, 6.6 um2). Counted in, the top's share would be 2.82% and the partition's 6.43%.

Where the cells went
--------------------

.. list-table:: Partition, 2,633 hold cells (release run of 8b6ef95, ``make hold-groups`` at FF)
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Paths
     - Cells
     - Area (um2)
     - Of cell area
     - Binding mode
     - Least slack
   * - configuration capture, core shadow to lane registers
     - 849
     - 69.8
     - 2.06%
     - shift
     - +31.0 ps
   * - word and status outputs, shift budget
     - 640
     - 54.3
     - 1.60%
     - shift
     - +54.7 ps
   * - scan SI between flops, lane tree
     - 615
     - 44.8
     - 1.32%
     - both
     - +18.0 ps
   * - lane inputs to the ingress register
     - 422
     - 34.2
     - 1.01%
     - shift
     - +13.6 ps
   * - configuration inputs
     - 48
     - 4.2
     - 0.12%
     - func
     - +12.9 ps
   * - scan SI between flops, core tree
     - 36
     - 2.6
     - 0.08%
     - both
     - +18.4 ps
   * - synchronizer first stages, core to lane
     - 16
     - 1.2
     - 0.04%
     - shift
     - +40.6 ps
   * - reset synchronizer removal, core to lane
     - 6
     - 0.4
     - 0.01%
     - shift
     - +33.1 ps
   * - into a lockup latch
     - 1
     - 0.1
     - 0.00%
     - both
     - +25.2 ps

.. list-table:: Top, 1,087 hold cells (release run of 8b6ef95, ``make hold-groups`` at FF)
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Paths
     - Cells
     - Area (um2)
     - Of cell area
     - Binding mode
     - Least slack
   * - ``scan_in`` ports to the first flop of each chain, shift budget
     - 787
     - 64.1
     - 1.84%
     - shift
     - +14.0 ps
   * - 2:1 paths, ``fab_clk`` to ``core_clk``
     - 127
     - 11.1
     - 0.32%
     - shift
     - +37.2 ps
   * - scan SI between top flops
     - 110
     - 9.2
     - 0.26%
     - both
     - +12.5 ps
   * - 2:1 paths, ``core_clk`` to ``fab_clk``
     - 40
     - 3.2
     - 0.09%
     - func
     - +10.0 ps
   * - other paths between top registers
     - 22
     - 1.7
     - 0.05%
     - both
     - +29.5 ps
   * - register file inputs (estimate)
     - 1
     - 0.1
     - 0.00%
     - both
     - +21.4 ps

Least slack is the worst hold slack through any cell of the group, in the binding mode. Two groups at each level are port budgets in shift, not paths between our own registers: the held word and status outputs of the partition, whose minimum output delay counts from the mean ``scan_clk`` arrival, and the top's ``scan_in`` ports, whose minimum input delay does the same. Together they hold 1.60% of the partition's area and 1.84% of the top's.

Scan shift
==========

In shift every clock root (the top's core and fabric muxes and each partition's lane mux) passes ``scan_clk``, so every register is clocked by it, but through different trees: the top's core tree, the fabric tree, each partition's core tree behind its ``core_clk`` pin, and each partition's lane tree behind its ``scan_clk`` pin. Flat, the block's 29,604 registers see ``scan_clk`` with 144.1 ps of skew at SS and 83.0 ps at FF, and a partition's 3,210 alone with 124.4 ps and 74.1 ps.

The chains follow the trees:

* A partition has 16 chains of 199 or 200 flops. Fifteen of them enter the lane tree through a DLLx1 lockup latch on the core tree (at the head of fourteen chains, and after 154 core flops in one) and leave it through another at the chain's tail, on the lane tree, 30 latches in all. The sixteenth stays on the core tree.
* The top has 128 chains of 25 to 39 top flops on the core tree, each followed by one partition chain, and 8 chains of 33 or 34 flops on the fabric tree. The top has no lockup latch. A chain changes tree only inside a partition, where the tree is known.

.. list-table:: Worst hold slack in shift, ps (release run of 8b6ef95, ``make hold-groups`` unless named)
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Paths
     - SS
     - TT
     - FF
     - Hold cells
   * - partition, SI within the core tree
     - +34.0
     - +19.7
     - +11.7
     - 36
   * - partition, SI within the lane tree
     - +47.7
     - +28.8
     - +14.8
     - 615
   * - partition, into a lockup latch
     - +48.6
     - +25.4
     - +14.5
     - 1
   * - partition, lockup latch to the next flop
     - +4,895.4
     - +4,913.1
     - +4,921.0
     - 0
   * - partition, ``scan_in`` pin to the first element
     - +77.5
     - +52.7
     - +36.8
     - 0
   * - partition, last element to the ``scan_out`` pin
     - +145.0
     - +90.5
     - +59.5
     - 0
   * - top, SI between top flops
     - +32.2
     - +16.1
     - +9.1
     - 110
   * - top, ``scan_in`` port to the first flop
     - +30.7
     - +24.1
     - +14.0
     - 787
   * - top, partition ``scan_out`` to the ``scan_out`` port (estimate, partition view)
     - +308.8
     - +207.4
     - +148.9
     - 0
   * - top, the fabric chains' last flops to their ``scan_out`` ports
     - +154.3
     - +96.4
     - +62.9
     - 0
   * - flat, ends inside the partitions (``make flat-timing``)
     - met
     - met
     - met
     -
   * - flat, the fabric chains' ``scan_out`` ports (``make flat-timing``)
     - met
     - -6.9
     - -19.0
     -
   * - flat, decoder outputs (``make flat-timing``)
     - not timed
     - not timed
     - not timed
     -

The lockup latches took the tree changes out of the repair. A latch passes its data while its own tree's clock is low, so the hop behind it has half a shift period of hold margin, and the hop into it meets hold at +14.5 ps at FF with a single cell.

The hop of a chip chain from the top's core tree into a partition has no hold check at the top's sign-off, because the partition's view carries no hold arc at its ``scan_in`` pins. Flat timing judges it. Flat, a partition's ``scan_clk`` and ``core_clk`` pins both bring the shift clock to constraints that take ``scan_clk`` at both pins at the same time. The ``core_clk`` pin hangs on the top's core tree behind the core mux, while the ``scan_clk`` pin is a leaf of the short ``scan_clk`` tree. The top therefore puts BUFx2 delay buffers in front of each partition's ``scan_clk`` pin until that pin leads the ``core_clk`` pin by no more than 40 ps at FF. The lead serves the paths from the core tree into the lane trees, a lane reset's removal among them, and the paths back have the margin to give it. The partitions' ``scan_clk`` pins sit behind 3 to 8 buffers each, 40 in all, with leads of 30.3 to 39.4 ps in the flow's measurement after the tree. After routing, flat timing finds leads of 12.4 to 37.3 ps at FF (the middle of early and late arrival at each pin), and no end inside the partitions misses at any corner.

The fabric chains' ``scan_out`` ports miss flat. Their minimum output delay counts from the mean ``scan_clk`` arrival over every register, most of which sit inside the partitions behind the lane trees, while the last flop of a fabric chain sits early on the fabric tree. The worst, ``scan_out[129]`` from ``u_register_file.marker[90]``, misses by 6.9 ps at TT and 19.0 ps at FF. The top's own sign-off, whose mean counts only the top's registers, meets every ``scan_out`` port by +154.3 ps at SS and +62.9 ps at FF.

The shift constraints bound the decoder outputs with a maximum delay and no hold check, because the tester does not strobe them while the chains shift. Their window would count from the same mean as the ``scan_out`` ports.

Shift also times the D pins, whose hold checks do not depend on ``scan_en``. Those checks stand for the capture pulse on ``scan_clk``, which no mode of its own times. This is why the crossings below need cells in shift.

Register file pins
==================

The 16 register files have 1,280 timed inputs (80 each, the write mask being tied). Their view is typical only, with 50 ps of hold on every input and the 10% macro derate, so every figure here is an estimate.

The tree builder would have clocked the files on a short tree of their own, far ahead of the registers that feed them. Instead, each file's two clock pins hang on a BUFx16f tap beside them, fed from the register tree at the level where the file's inputs meet hold at FF with a margin. The flow tries the leaf of the nearest launching register and up to three levels above it. In its measurement after the tree, on placement parasitics, the leaf left -19.2 to -70.9 ps at FF, file by file. Three levels up, the level that every file took, left -6.8 to +43.6 ps, and only the high file of column 4 was still short. After routing, hold repair has one buffer on a register file input (the read enable of the low file of column 0), and at FF no other hold cell has its worst path into a file.

.. list-table:: Register file inputs, worst hold slack, ps (release run of 8b6ef95, ``make hold-groups``; estimates)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Mode
     - SS
     - TT
     - FF
     - Hold cells
   * - func
     - +78.0
     - +35.5
     - +11.0
     - 1
   * - shift
     - +78.0
     - +35.5
     - +11.0
     - (the same)

The figures are equal in both modes because the files and their registers hang on the same tree below the core mux. The worst path at FF runs from the write stage's data register of column 4 to ``wdata_in`` of the high file of column 4, with the register clocked at 192.6 ps (early) and the file at 192.7 ps (late) in func.

2:1 paths between ``core_clk`` and ``fab_clk``
==============================================

``fab_clk`` is ``core_clk`` divided by two with its rising edges aligned at our pins, and the paths between the two are timed both ways: 104 ends from the core side into the AHB-Lite registers (``u_register_file``) and 39 ends from those registers into the configuration sweep.

The fabric tree, which clocks 269 registers, is short beside the core tree. Thirteen BUFx2 buffers between the fabric port buffer and the fabric mux hold it back until the fabric-facing core registers and the fabric registers are clocked together: in the flow's measurement after the tree, the fabric registers come 15.9 ps after the 84 fabric-facing core registers at SS and 4.5 ps before them at FF. The buffers stand on the functional side of the mux, so in shift the fabric tree is again ahead of the core tree, and the 2:1 paths from the fabric side take their hold cells there.

.. list-table:: 2:1 paths, worst hold slack, ps (release run of 8b6ef95, ``make hold-groups``)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Paths
     - SS
     - TT
     - FF
     - Hold cells
   * - ``core_clk`` to ``fab_clk``, func
     - +23.6
     - +14.9
     - +9.4
     - 40, bound here
   * - ``fab_clk`` to ``core_clk``, func
     - +185.8
     - +113.7
     - +70.9
     -
   * - ``core_clk`` to ``fab_clk`` paths, shift
     - +89.9
     - +63.2
     - +46.0
     -
   * - ``fab_clk`` to ``core_clk`` paths, shift
     - +126.4
     - +69.8
     - +37.2
     - 127, bound here

On the worst paths at FF in func, the core register launches at 201.2 ps and the fabric register captures at 251.5 ps (core to fabric), and the fabric register launches at 218.1 ps against a capture at 237.1 ps (fabric to core). In shift the fabric side launches at 289.1 ps and the core side captures at 356.7 ps.

Setup on the same paths is +235.1 ps (core to fabric) and +357.6 ps (fabric to core) at SS. The chip clock generator therefore has a window that hold sets at FF: at our pins, the rising edge of ``fab_clk`` may come up to 70.9 ps before that of ``core_clk`` and up to 9.4 ps after it. The integration notes carry this requirement to the chip.

Crossings between the lane and core trees
=========================================

In ``func``, every path between a partition's ``lane_clk`` and ``core_clk`` ends at a synchronizer's first stage, at a register qualified by one, or at a reset synchronizer, and is bounded with ``set_max_delay -ignore_clock_latency`` and no hold check. The FIFO's Gray pointers and the qualified reads carry the correctness, so these crossings take no hold cells in ``func``.

In ``shift`` both trees run from ``scan_clk`` and the same paths are timed as paths of one clock. The lane tree is rooted at its mux in the middle of the partition and reached from the ``scan_clk`` pin, the core tree from the ``core_clk`` pin. Under ``scan_clk`` at FF the lane registers are clocked later than the core registers: on the worst configuration capture path the lane register captures at 147.0 ps against a launch at 63.2 ps from its shadow, and on the worst FIFO read a FIFO entry launches at 120.9 ps against a capture at 77.9 ps in the register that reads it.

.. list-table:: Crossing paths in shift, worst hold slack, ps (release run of 8b6ef95, ``make hold-groups``)
   :header-rows: 1
   :widths: 46 10 10 10 10 14

   * - Paths
     - Ends
     - SS
     - TT
     - FF
     - Hold cells
   * - FIFO entries and the lock offset to the core side's read registers, lane to core
     - 134
     - +159.0
     - +107.1
     - +76.5
     - 0
   * - configuration shadow to the lane registers, core to lane
     - 150
     - +104.7
     - +58.9
     - +31.0
     - 849
   * - synchronizer first stages, lane to core
     - 7
     - +169.8
     - +115.0
     - +81.1
     - 0
   * - synchronizer first stages, core to lane
     - 2
     - +138.4
     - +76.2
     - +40.6
     - 16
   * - clock monitor to the lane reset synchronizer (removal)
     - 2
     - +114.6
     - +60.4
     - +33.1
     - 6

The FIFO's reads need nothing, because their launch comes later than their capture. For the same reason the configuration capture, which runs the other way, takes the partition's largest group of hold cells, 849 buffers and 2.06% of its area. This is the cost of timing capture on both trees from one clock.

Lane inputs
===========

Inside the partition, the 129 lane inputs meet their budget (input delay counted from the mean clock arrival at the lane registers) with 422 hold cells, about three a pin.

.. list-table:: Lane inputs, worst hold slack, ps (release run of 8b6ef95)
   :header-rows: 1
   :widths: 52 12 12 12

   * - Where
     - SS
     - TT
     - FF
   * - partition sign-off, func (``make hold-groups``)
     - +52.0
     - +34.9
     - +20.1
   * - partition sign-off, shift (``make hold-groups``)
     - +40.6
     - +27.0
     - +13.6
   * - top sign-off, func, against the partition's views (estimate)
     - -147.3
     - -115.0
     - -103.9
   * - top sign-off, shift, against the partition's views (estimate)
     - -35.4
     - -23.9
     - -20.4
   * - flat, func (``make lane-pins``)
     - +128.0
     - +89.9
     - +59.2
   * - flat, shift (``make lane-pins``)
     - +27.5
     - +20.1
     - +9.3

The top keeps the nets from its lane ports to the partition pins out of every repair. Its sign-off counts the lane ports' budget from the ``lane_clk`` ports, since all the registers behind them sit inside the partitions, and the partition's view carries its own lane tree into the hold arc. Flat, with the budget counted from the ingress registers, the lane pins meet hold. The lane-pin record in ``runs/`` sets the three paths side by side.

What this leaves
================

* Both levels are inside the budget: 6.24% in the partition and 2.56% at the top. The partition has 127.5 um2 (3.76 points) left, the top 259.5 um2 (7.44 points).
* The four places named in the specification together take 1,523 of the partition's cells (scan SI and the lockup latch input, configuration and synchronizer crossings, reset removal) and 278 of the top's (register files, 2:1 paths, scan SI). The rest of both budgets went to port budgets: the partition's lane and configuration inputs (470 cells), and in shift the partition's held outputs (640) and the top's ``scan_in`` ports (787). The top's other 22 cells pad 12 read data paths from column 0 into the register of decoder port 0 (20 cells) and one write-stage counter of column 6 (2 cells).
* Flat timing in shift misses at one end, the fabric chain port ``scan_out[129]`` (-6.9 ps at TT, -19.0 ps at FF), so ``make flat-timing`` of the release run of 8b6ef95 fails. No end inside the partitions misses flat at any corner in either mode.
* The capture pulse in scan is timed only through the D-pin checks of the shift mode, at the shift clock's period.
