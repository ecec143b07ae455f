============
Hold closure
============

Pingo-DIL meets hold in two modes, ``func`` and ``shift``, at SS, TT and FF, with 5% OCV on cells and nets, 10% on the register files and 10 ps of hold uncertainty on every clock. Hold is hardest where short paths run between clock trees that are balanced apart, or into a macro clocked from its own tap. There are four such places: the scan chains, the register file inputs, the 2:1 paths between ``core_clk`` and ``fab_clk``, and the crossings between each partition's lane and core trees. This note gives, for each of them, the slack at each corner, the hold cells that repair added, and what the clock structure did so that it did not need more.

Unless a table says otherwise, the figures come from the release run: the partition's layout of commit 7a4cb0f and the top's layout of commit 94ae19d, signed off at commit 5077a94 (see the release record in ``runs/``). Figures that rest on the register file's typical-only view or on the partition's timing views are marked as estimates.

How the figures were obtained
=============================

* The sign-off's own outputs for each level, mode and corner: the hold report and the table of every end's slack in its timing folder, and the count of hold cells from ``make layout-targets``.
* Our own timing sessions on the same data, one level, mode and corner a session: OpenROAD reads the sign-off's libraries for that corner, its database of the layout and its extracted parasitics, then the committed constraints of the mode, with every clock propagated and OCV on. Each session writes every end's worst path. Groups come from ``find_timing_paths`` with ``-from`` and ``-to`` clocks, ports or pins. The worst slack of each of the twelve sessions equals the sign-off's to 0.1 ps.
* Hold cells are the repair's ``hold<N>`` buffers, the cells that the layout check counts. Each is classed by the worst hold path through its input at FF in each mode, and counted where that slack is least.
* Flat timing across the hierarchy from ``make flat-timing`` of the release run, and for the lane pins a flat session of our own (see the lane-pin record in ``runs/``).

A new release run is refreshed by repeating these sessions on its sign-off folders. TT is timed in every session, but the hold cells are classed at FF only.

Budget
======

.. list-table:: Hold cells against the specification's 10% of standard-cell area (release run of ee4efab, layout-targets check)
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
     - 3,971.2 um2
     - 1,226
     - 102.6 um2
     - 2.58%
   * - block, eight partitions and the top
     - 31,100.8 um2
     - 22,290
     - 1,796.2 um2
     - 5.78%

Every hold cell is a BUFx2 or BUFx4 (RVT). No delay cell was used. The flow repairs hold only at ends that miss, with a margin of 10 ps, because at the default the scan shift paths alone had taken over 2,000 buffers for 50 failing ends.

The clock cells that the structure added for hold are not hold cells and are not counted above: 16 register file taps (BUFx16f, 5.1 um2), 12 fabric root delay buffers and 60 scan clock delay buffers (BUFx2, 5.2 um2) at the top, and 30 lockup latches in each partition (DLLx1, 6.6 um2). Counted in, the top's share would be 2.84% and the partition's 6.44%.

Where the cells went
--------------------

.. list-table:: Partition, 2,633 hold cells (release run of ee4efab, own sessions at FF)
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
     - +54.6 ps
   * - scan SI between flops, lane tree
     - 614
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
     - 37
     - 2.7
     - 0.08%
     - both
     - +18.4 ps
   * - synchronizer first stages across the trees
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

.. list-table:: Top, 1,161 hold cells (release run, own sessions at FF)
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Paths
     - Cells
     - Area (um2)
     - Of cell area
     - Binding mode
     - Least slack
   * - ``scan_in`` ports to the first flop of each chain, shift budget
     - 774
     - 63.9
     - 1.82%
     - shift
     - +9.0 ps
   * - register file inputs (estimate)
     - 224
     - 18.5
     - 0.53%
     - both
     - +8.8 ps
   * - 2:1 paths, ``fab_clk`` to ``core_clk``
     - 102
     - 8.7
     - 0.25%
     - shift
     - +30.3 ps
   * - scan SI between top flops
     - 43
     - 3.4
     - 0.10%
     - both
     - +14.4 ps
   * - 2:1 paths, ``core_clk`` to ``fab_clk``
     - 18
     - 1.6
     - 0.04%
     - func
     - +19.4 ps

Least slack is the worst hold slack through any cell of the group, in the binding mode. Two groups at each level are port budgets in shift, not paths between our own registers: the held word and status outputs of the partition, whose minimum output delay counts from the mean ``scan_clk`` arrival, and the top's ``scan_in`` ports, whose minimum input delay does the same. Together they hold 1.63% of the partition's area and 1.82% of the top's.

Scan shift
==========

In shift every clock root (the top's core and fabric muxes and each partition's lane mux) passes ``scan_clk``, so every register is clocked by it, but through different trees: the top's core tree, the fabric tree, each partition's core tree behind its ``core_clk`` pin, and each partition's lane tree behind its ``scan_clk`` pin. Flat, the block's 29,604 registers see ``scan_clk`` with 175.7 ps of skew at SS and 101.4 ps at FF, and a partition's 3,210 alone with 124.6 ps and 74.6 ps.

The chains follow the trees:

* A partition has 16 chains of 199 or 200 flops. Fifteen of them enter the lane tree, each through a DLLx1 lockup latch on the core tree, and leave it through another at the chain's tail, on the lane tree, 30 latches in all. The sixteenth stays on the core tree.
* The top has 128 chains of 25 to 36 top flops on the core tree, each followed by one partition chain, and 8 chains of 33 or 34 flops on the fabric tree. The top has no lockup latch. A chain changes tree only inside a partition, where the tree is known.

.. list-table:: Worst hold slack in shift, ps (release run; own sessions unless named)
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Paths
     - SS
     - TT
     - FF
     - Hold cells
   * - partition, SI within the core tree
     - +31.7
     - +18.3
     - +10.3
     - 22
   * - partition, SI within the lane tree
     - +39.6
     - +22.7
     - +10.5
     - 533
   * - partition, into a lockup latch
     - +45.9
     - +24.3
     - +13.4
     - 0
   * - partition, lockup latch to the first lane flop
     - +4,896.1
     - +4,913.6
     - +4,921.3
     - 0
   * - partition, ``scan_in`` pin to the first element
     - +75.7
     - +51.4
     - +36.1
     - 0
   * - top, SI between top flops
     - +36.1
     - +21.6
     - +9.0
     - 43
   * - top, ``scan_in`` port to the first flop
     - +26.0
     - +14.2
     - +5.0
     - 774
   * - top, partition ``scan_out`` to the ``scan_out`` port (estimate, partition view)
     - +347.0
     - +234.7
     - +169.4
     - 0
   * - flat, ends inside the partitions (``make flat-timing``)
     - met
     - met
     - 2 ends, worst -1.5
     -
   * - flat, decoder outputs (``make flat-timing``)
     - -68.0
     - -50.1
     - -46.0
     -

The lockup latches took the tree changes out of the repair. A latch passes its data on the falling edge of its own tree, so the hop behind it has half a shift period of hold margin and the hop into it meets hold at +13.4 ps at FF without a cell.

The hop of a chip chain from the top's core tree into a partition has no hold check at the top's sign-off, because the partition's view carries no hold arc at its ``scan_in`` pins. Flat timing judges it. Flat, a partition's ``scan_clk`` and ``core_clk`` pins must see the shift clock at the same time, because the partition's own constraints take ``scan_clk`` at both. The ``core_clk`` pin hangs on the top's core tree behind the core mux, while the ``scan_clk`` pin is a leaf of the short ``scan_clk`` tree. The top therefore puts 5 to 11 BUFx2 delay buffers in front of each partition's ``scan_clk`` pin, 60 in all, which bring the two pins within 6.4 ps of each other (the flow's measurement after the tree). On the build before them, flat timing found 1,062 hold misses inside the partitions, up to 99 ps at SS. On the release layout no end inside the partitions misses at SS or TT, and two do at FF.

Of the two ends inside the partitions that fail flat at FF, the report shows the worst: in partition 5, the removal check of the lane reset synchronizer, from the clock monitor on the core tree into the synchronizer on the lane tree, misses by 1.5 ps. The partition's own sign-off meets that check by +34.5 ps. A flat session of our own at FF in shift, on the sign-off's netlists, libraries and parasitics instead of the flat timing's own extraction, finds no failing end inside the partitions and a single failing end at the ports, ``dec3_valid`` at -4.4 ps, against -46.0 ps in ``make flat-timing``. We have not yet found which difference between the two sessions moves the decoder outputs' reference by 42 ps, and we keep the worse figures.

The decoder outputs' flat misses come from their budget rather than from a path. Flat, their minimum output delay counts from the mean ``scan_clk`` arrival over every register, most of which sit inside the partitions behind the lane trees, while the decoder port registers sit early on the top's core tree. The top's own sign-off, whose mean counts only the top's registers, meets them by +122.4 ps at SS and +48.6 ps at FF.

Shift also times the D pins, whose hold checks do not depend on ``scan_en``. Those checks stand for the capture pulse on ``scan_clk``, which no mode of its own times. This is why the crossings below need cells in shift.

Register file pins
==================

The 16 register files have 1,280 timed inputs (80 each, the write mask being tied). Their view is typical only, with 50 ps of hold on every input and the 10% macro derate, so every figure here is an estimate.

The tree builder would have clocked the files on a short tree of their own, far ahead of the registers that feed them. Instead, each file's two clock pins hang on a BUFx16f tap beside them, fed from the register tree at the level where the file's inputs meet hold at FF with a margin. The flow tries the leaf of the nearest launching register and up to three levels above it. In its measurement after the tree, on placement parasitics, the leaf left -27.8 to -61.6 ps at FF, file by file. Three levels up, the level that every file took, left -6.9 to +34.0 ps. Hold repair then added 224 buffers on 133 of the 1,280 inputs, most of them on write data.

.. list-table:: Register file inputs, worst hold slack, ps (release run, own sessions; estimates)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Mode
     - SS
     - TT
     - FF
     - Hold cells
   * - func
     - +75.3
     - +31.8
     - +6.8
     - 224
   * - shift
     - +75.3
     - +31.8
     - +6.8
     - (the same)

The figures are equal in both modes because the files and their registers hang on the same tree below the core mux. The worst path at FF runs from a bank's write data register (behind its clock gate) to ``wdata_in`` of the low macro of column 5.

2:1 paths between ``core_clk`` and ``fab_clk``
==============================================

``fab_clk`` is ``core_clk`` divided by two with its rising edges aligned at our pins, and the paths between the two are timed both ways: 104 ends from the core side into the register file and 39 ends from the register file into the configuration sweep.

The fabric tree is short beside the core tree: one root buffer and one level of leaves for 269 registers. Left alone, it would clock the register file about 150 ps ahead of the core registers that it talks to. Twelve BUFx2 buffers between the fabric port buffer and the fabric mux hold it back until the fabric-facing core registers and the fabric registers are clocked together (a gap of -23.5 ps at SS and -2.5 ps at FF after the tree). In the path report at FF they take 149 ps. They stand on the functional side of the mux, so in shift the fabric tree is again ahead of the core tree, and the 2:1 paths from the fabric side take their hold cells there.

.. list-table:: 2:1 paths, worst hold slack, ps (release run, own sessions)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Paths
     - SS
     - TT
     - FF
     - Hold cells
   * - ``core_clk`` to ``fab_clk``, func
     - +27.1
     - +15.5
     - +9.3
     - 18, bound here
   * - ``fab_clk`` to ``core_clk``, func
     - +156.3
     - +93.4
     - +53.4
     -
   * - ``core_clk`` to ``fab_clk`` paths, shift
     - +84.8
     - +53.5
     - +35.2
     -
   * - ``fab_clk`` to ``core_clk`` paths, shift
     - +105.0
     - +59.6
     - +30.3
     - 102, bound here

Setup on the same paths is +254.1 ps (core to fabric) and +368.2 ps (fabric to core) at SS. The chip clock generator therefore has a window: at our pins, the rising edge of ``fab_clk`` may come up to 53.4 ps before that of ``core_clk`` and up to 9.3 ps after it, at FF. The integration notes give this requirement.

Crossings between the lane and core trees
=========================================

In ``func``, every path between a partition's ``lane_clk`` and ``core_clk`` ends at a synchronizer's first stage, at a register qualified by one, or at a reset synchronizer, and is bounded with ``set_max_delay -ignore_clock_latency`` and no hold check. The FIFO's Gray pointers and the qualified reads carry the correctness, so these crossings take no hold cells in ``func``.

In ``shift`` both trees run from ``scan_clk`` and the same paths are timed as paths of one clock. The lane tree is rooted at its mux in the middle of the partition and reached from the ``scan_clk`` pin, the core tree from the ``core_clk`` pin. Under ``scan_clk`` at FF the lane tree clocks its registers 60 to 85 ps after the core tree: 148.3 ps at a configuration capture register against 63.2 ps at its shadow, and 121.0 ps at a FIFO entry against 78.3 ps at the register that reads it (worst paths of our own sessions).

.. list-table:: Crossing paths in shift, worst hold slack, ps (release run, own sessions)
   :header-rows: 1
   :widths: 46 10 10 10 10 14

   * - Paths
     - Ends
     - SS
     - TT
     - FF
     - Hold cells
   * - FIFO entries to the core side's read registers, lane to core
     - 97 to 120
     - +159.4
     - +107.2
     - +76.5
     - 0
   * - configuration shadow to the lane registers, core to lane
     - 152
     - +121.4
     - +66.9
     - +36.0
     - 932
   * - synchronizer first stages, both ways
     - 9
     - +139.0
     - +76.9
     - +41.9
     - 17
   * - clock monitor to the lane reset synchronizer (removal)
     - 2
     - +117.8
     - +62.5
     - +34.5
     - 6

The FIFO's reads need nothing, because their launch comes later than their capture. For the same reason the configuration capture, which runs the other way, takes the partition's largest group of hold cells, 932 buffers and 2.24% of its area. This is the cost of timing capture on both trees from one clock.

Lane inputs
===========

Inside the partition, the 129 lane inputs meet their budget (input delay counted from the mean clock arrival at the lane registers) with 422 hold cells, about three a pin.

.. list-table:: Lane inputs, worst hold slack, ps (release run)
   :header-rows: 1
   :widths: 52 12 12 12

   * - Where
     - SS
     - TT
     - FF
   * - partition sign-off, func (own sessions)
     - +50.5
     - +32.9
     - +18.6
   * - partition sign-off, shift (own sessions)
     - +38.3
     - +24.5
     - +13.5
   * - top sign-off, func, against the partition's views (estimate)
     - -174.8
     - -133.0
     - -115.6
   * - top sign-off, shift, against the partition's views (estimate)
     - -72.7
     - -49.8
     - -39.5

The top keeps the nets from its lane ports to the partition pins out of every repair. Its sign-off counts the lane ports' budget from the ``lane_clk`` ports, since all the registers behind them sit inside the partitions, and the partition's view carries its own lane tree into the hold arc. Flat, with the budget counted from the ingress registers, the lane pins meet hold. The lane-pin record in ``runs/`` sets the three paths side by side.

What this leaves
================

* Both levels are inside the budget: 6.24% in the partition and 2.74% at the top. The partition has 127.6 um2 (3.76 points) left, the top 254.8 um2.
* The four places named in the specification together take 1,510 of the partition's cells (scan SI, configuration and synchronizer crossings, reset removal) and 387 of the top's (register files, 2:1 paths, scan SI). The rest of both budgets went to port budgets: the partition's lane and configuration inputs (470 cells), and in shift the partition's held outputs (653) and the top's ``scan_in`` ports (774).
* Flat timing in shift still misses at two ends inside the partitions at FF (-1.5 ps at worst, a reset removal across the trees) and at the decoder outputs' budget. The release record lists both.
* The capture pulse in scan is timed only through the D-pin checks of the shift mode, at the shift clock's period.
