============
Hold closure
============

Pingo-DIL meets hold in two modes, ``func`` and ``shift``, at SS, TT and FF, with 5% OCV on cells and nets, 10% on the register files and 10 ps of hold uncertainty on every clock. Hold is hardest where short paths run between clock trees that are balanced apart, or into a macro clocked from its own tap. There are four such places: the scan chains, the register file inputs, the 2:1 paths between ``core_clk`` and ``fab_clk``, and the crossings between each partition's lane and core trees. This note gives, for each of them, the slack at each corner, the hold cells that repair added, and what the clock structure did so that it did not need more.

Unless a table says otherwise, the figures come from the release run of ee4efab: ``make signoff`` from a clean checkout of commit ee4efab, which built both layouts and ran the sign-off on each level. Figures marked as the earlier release run come from the run before it (the partition's layout of commit 7a4cb0f, the top's of commit 94ae19d, signed off at commit 5077a94). Figures that rest on the register file's typical-only view or on the partition's timing views are marked as estimates.

How the figures were obtained
=============================

* The sign-off's own outputs for each level, mode and corner: the hold report and the table of every end's slack in its timing folder, and the count of hold cells from the layout-targets check (``scripts/check_layout_targets.py``) on the release layouts.
* Our own timing sessions on the same data, one level, mode and corner a session: OpenROAD reads the sign-off's libraries for that corner, its database of the layout and its extracted parasitics, then the committed constraints of the mode, with every clock propagated and OCV on. Each session writes every end's worst path. Groups come from ``find_timing_paths`` with ``-from`` and ``-to`` clocks, ports or pins. The worst slack of each of the twelve sessions equals the sign-off's to 0.1 ps.
* Hold cells are the repair's ``hold<N>`` buffers, the cells that the layout check counts. Each is classed by the worst hold path through its input at FF in each mode, and counted where that slack is least.
* Flat timing across the hierarchy from ``make flat-timing`` of the release run of ee4efab, and for the lane pins a flat session of our own (see the lane-pin record in ``runs/``).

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

.. list-table:: Top, 1,226 hold cells (release run of ee4efab, own sessions at FF)
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Paths
     - Cells
     - Area (um2)
     - Of cell area
     - Binding mode
     - Least slack
   * - ``scan_in`` ports to the first flop of each chain, shift budget
     - 811
     - 67.9
     - 1.71%
     - shift
     - +17.0 ps
   * - register file inputs (estimate)
     - 202
     - 16.5
     - 0.41%
     - both
     - +20.1 ps
   * - 2:1 paths, ``fab_clk`` to ``core_clk``
     - 116
     - 10.0
     - 0.25%
     - shift
     - +35.8 ps
   * - scan SI between top flops
     - 73
     - 6.1
     - 0.15%
     - both
     - +15.6 ps
   * - 2:1 paths, ``core_clk`` to ``fab_clk``
     - 24
     - 2.1
     - 0.05%
     - func
     - +13.2 ps

Least slack is the worst hold slack through any cell of the group, in the binding mode. Two groups at each level are port budgets in shift, not paths between our own registers: the held word and status outputs of the partition, whose minimum output delay counts from the mean ``scan_clk`` arrival, and the top's ``scan_in`` ports, whose minimum input delay does the same. Together they hold 1.60% of the partition's area and 1.71% of the top's.

Scan shift
==========

In shift every clock root (the top's core and fabric muxes and each partition's lane mux) passes ``scan_clk``, so every register is clocked by it, but through different trees: the top's core tree, the fabric tree, each partition's core tree behind its ``core_clk`` pin, and each partition's lane tree behind its ``scan_clk`` pin. Flat, the block's 29,604 registers see ``scan_clk`` with 185.3 ps of skew at SS and 97.7 ps at FF, and a partition's 3,210 alone with 124.4 ps and 74.1 ps.

The chains follow the trees:

* A partition has 16 chains of 199 or 200 flops. Fifteen of them enter the lane tree, each through a DLLx1 lockup latch on the core tree, and leave it through another at the chain's tail, on the lane tree, 30 latches in all. The sixteenth stays on the core tree.
* The top has 128 chains of 25 to 39 top flops on the core tree, each followed by one partition chain, and 8 chains of 33 or 34 flops on the fabric tree. The top has no lockup latch. A chain changes tree only inside a partition, where the tree is known.

.. list-table:: Worst hold slack in shift, ps (release run of ee4efab; own sessions unless named)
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
     - 37
   * - partition, SI within the lane tree
     - +47.7
     - +28.8
     - +14.8
     - 614
   * - partition, into a lockup latch
     - +48.6
     - +25.4
     - +14.4
     - 1
   * - partition, lockup latch to the first lane flop
     - +4,895.4
     - +4,913.1
     - +4,921.0
     - 0
   * - partition, ``scan_in`` pin to the first element
     - +77.5
     - +52.8
     - +36.8
     - 0
   * - top, SI between top flops
     - +39.7
     - +23.2
     - +10.3
     - 73
   * - top, ``scan_in`` port to the first flop
     - +53.0
     - +30.4
     - +17.0
     - 811
   * - top, partition ``scan_out`` to the ``scan_out`` port (estimate, partition view)
     - +362.2
     - +245.8
     - +177.4
     - 0
   * - flat, ends inside the partitions (``make flat-timing``)
     - met
     - met
     - 1 end, -1.1
     -
   * - flat, the fabric chains' ``scan_out`` ports (``make flat-timing``)
     - met
     - -8.6
     - -16.8
     -
   * - flat, decoder outputs (``make flat-timing``)
     - not timed
     - not timed
     - not timed
     -

The lockup latches took the tree changes out of the repair. A latch passes its data on the falling edge of its own tree, so the hop behind it has half a shift period of hold margin and the hop into it meets hold at +14.4 ps at FF with a single cell.

The hop of a chip chain from the top's core tree into a partition has no hold check at the top's sign-off, because the partition's view carries no hold arc at its ``scan_in`` pins. Flat timing judges it. Flat, a partition's ``scan_clk`` and ``core_clk`` pins both bring the shift clock to constraints that take ``scan_clk`` at both pins at the same time. The ``core_clk`` pin hangs on the top's core tree behind the core mux, while the ``scan_clk`` pin is a leaf of the short ``scan_clk`` tree. The top therefore puts BUFx2 delay buffers in front of each partition's ``scan_clk`` pin until that pin leads the ``core_clk`` pin by no more than 40 ps at FF. The lead serves the paths from the core tree into the lane trees, a lane reset's removal among them, and the paths back have the margin to give it. At the release run of ee4efab the chains hold 5 to 10 buffers, 60 in all, with leads of 30.3 to 39.9 ps in the flow's measurement after the tree. After routing, flat timing finds leads of 4.5 to 30.5 ps at FF. On the build before these buffers, flat timing found 1,062 hold misses inside the partitions, up to 99 ps at SS. At the earlier release run, with the two pins balanced to within 6.4 ps, two ends inside the partitions missed at FF, the worst a lane reset's removal across the trees by 1.5 ps. At the release run of ee4efab no end inside the partitions misses at SS or TT, and one does at FF.

That end is a lane input in shift: ``lane7_data[61]`` into partition 7's ingress register misses by 1.1 ps. Flat, the lane inputs' minimum input delay in shift counts from the mean ``scan_clk`` arrival over every register of the block. The partition's own sign-off, whose mean counts only the partition's registers, meets its lane inputs in shift by +13.6 ps at FF.

The fabric chains' ``scan_out`` ports miss flat for the same reason. Their minimum output delay counts from the mean ``scan_clk`` arrival over every register, most of which sit inside the partitions behind the lane trees, while the last flop of a fabric chain sits early on the fabric tree. The worst, ``scan_out[129]`` from the register file's ``marker[90]``, misses by 8.6 ps at TT and 16.8 ps at FF. The top's own sign-off, whose mean counts only the top's registers, meets every ``scan_out`` port by +153.5 ps at SS and +65.3 ps at FF.

The decoder outputs missed flat in shift by up to 68.0 ps at SS at the earlier release run, for the same reason. The shift constraints now bound the functional outputs with a maximum delay and no hold check, because the tester does not strobe them while the chains shift.

A flat session of our own at FF in shift, on the sign-off's netlists, libraries and parasitics instead of the flat timing's own extraction, finds no failing end. At the earlier release run the same session found one (``dec3_valid``, -4.4 ps) where ``make flat-timing`` found 656. We have not yet found which difference between the two sessions moves these budgets, and we keep the worse figures.

Shift also times the D pins, whose hold checks do not depend on ``scan_en``. Those checks stand for the capture pulse on ``scan_clk``, which no mode of its own times. This is why the crossings below need cells in shift.

Register file pins
==================

The 16 register files have 1,280 timed inputs (80 each, the write mask being tied). Their view is typical only, with 50 ps of hold on every input and the 10% macro derate, so every figure here is an estimate.

The tree builder would have clocked the files on a short tree of their own, far ahead of the registers that feed them. Instead, each file's two clock pins hang on a BUFx16f tap beside them, fed from the register tree at the level where the file's inputs meet hold at FF with a margin. The flow tries the leaf of the nearest launching register and up to three levels above it. In its measurement after the tree, on placement parasitics, the leaf left -33.7 to -63.0 ps at FF, file by file. Three levels up, the level that every file took, left +3.3 to +41.1 ps. Hold repair then added 202 buffers on 102 of the 1,280 inputs, all of them on write data.

.. list-table:: Register file inputs, worst hold slack, ps (release run of ee4efab, own sessions; estimates)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Mode
     - SS
     - TT
     - FF
     - Hold cells
   * - func
     - +81.1
     - +35.1
     - +8.8
     - 202
   * - shift
     - +81.1
     - +35.1
     - +8.8
     - (the same)

The figures are equal in both modes because the files and their registers hang on the same tree below the core mux. The worst path at FF runs from the write stage's data register of column 6 (behind its clock gate) to ``wdata_in`` of the low macro of column 6.

2:1 paths between ``core_clk`` and ``fab_clk``
==============================================

``fab_clk`` is ``core_clk`` divided by two with its rising edges aligned at our pins, and the paths between the two are timed both ways: 104 ends from the core side into the register file and 39 ends from the register file into the configuration sweep.

The fabric tree is short beside the core tree: one root buffer and one level of leaves for 269 registers. Left alone, it would clock the register file about 150 ps ahead of the core registers that it talks to. Twelve BUFx2 buffers between the fabric port buffer and the fabric mux hold it back until the fabric-facing core registers and the fabric registers are clocked together (the fabric registers 11.9 ps late at SS and 0.3 ps early at FF after the tree). In the path report at FF they take about 154 ps. They stand on the functional side of the mux, so in shift the fabric tree is again ahead of the core tree, and the 2:1 paths from the fabric side take their hold cells there.

.. list-table:: 2:1 paths, worst hold slack, ps (release run of ee4efab, own sessions)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Paths
     - SS
     - TT
     - FF
     - Hold cells
   * - ``core_clk`` to ``fab_clk``, func
     - +38.2
     - +17.6
     - +8.4
     - 24, bound here
   * - ``fab_clk`` to ``core_clk``, func
     - +163.5
     - +101.6
     - +65.9
     -
   * - ``core_clk`` to ``fab_clk`` paths, shift
     - +91.8
     - +56.1
     - +36.7
     -
   * - ``fab_clk`` to ``core_clk`` paths, shift
     - +108.6
     - +61.7
     - +35.8
     - 116, bound here

Setup on the same paths is +368.3 ps (core to fabric) and +378.8 ps (fabric to core) at SS. The chip clock generator therefore has a window: at our pins, the rising edge of ``fab_clk`` may come up to 65.9 ps before that of ``core_clk`` and up to 8.4 ps after it, at FF. The integration notes give this requirement.

Crossings between the lane and core trees
=========================================

In ``func``, every path between a partition's ``lane_clk`` and ``core_clk`` ends at a synchronizer's first stage, at a register qualified by one, or at a reset synchronizer, and is bounded with ``set_max_delay -ignore_clock_latency`` and no hold check. The FIFO's Gray pointers and the qualified reads carry the correctness, so these crossings take no hold cells in ``func``.

In ``shift`` both trees run from ``scan_clk`` and the same paths are timed as paths of one clock. The lane tree is rooted at its mux in the middle of the partition and reached from the ``scan_clk`` pin, the core tree from the ``core_clk`` pin. Under ``scan_clk`` at FF the lane tree clocks its registers 43 to 84 ps after the core tree: 147.0 ps at a configuration capture register against 63.2 ps at its shadow, and 120.9 ps at a FIFO entry against 77.9 ps at the register that reads it (worst paths of our own sessions).

.. list-table:: Crossing paths in shift, worst hold slack, ps (release run of ee4efab, own sessions)
   :header-rows: 1
   :widths: 46 10 10 10 10 14

   * - Paths
     - Ends
     - SS
     - TT
     - FF
     - Hold cells
   * - FIFO entries to the core side's read registers, lane to core
     - 97 to 119
     - +159.0
     - +107.1
     - +76.5
     - 0
   * - configuration shadow to the lane registers, core to lane
     - 152
     - +104.7
     - +58.9
     - +31.0
     - 849
   * - synchronizer first stages, both ways
     - 9
     - +138.5
     - +76.2
     - +40.6
     - 16
   * - clock monitor to the lane reset synchronizer (removal)
     - 2
     - +114.6
     - +60.5
     - +33.1
     - 6

The FIFO's reads need nothing, because their launch comes later than their capture. For the same reason the configuration capture, which runs the other way, takes the partition's largest group of hold cells, 849 buffers and 2.06% of its area. This is the cost of timing capture on both trees from one clock.

Lane inputs
===========

Inside the partition, the 129 lane inputs meet their budget (input delay counted from the mean clock arrival at the lane registers) with 422 hold cells, about three a pin.

.. list-table:: Lane inputs, worst hold slack, ps (release run of ee4efab)
   :header-rows: 1
   :widths: 52 12 12 12

   * - Where
     - SS
     - TT
     - FF
   * - partition sign-off, func (own sessions)
     - +52.0
     - +34.9
     - +20.1
   * - partition sign-off, shift (own sessions)
     - +40.6
     - +27.0
     - +13.6
   * - top sign-off, func, against the partition's views (estimate)
     - -166.8
     - -127.6
     - -115.6
   * - top sign-off, shift, against the partition's views (estimate)
     - -77.8
     - -55.2
     - -45.7

The top keeps the nets from its lane ports to the partition pins out of every repair. Its sign-off counts the lane ports' budget from the ``lane_clk`` ports, since all the registers behind them sit inside the partitions, and the partition's view carries its own lane tree into the hold arc. Flat, with the budget counted from the ingress registers, the lane pins meet hold. The lane-pin record in ``runs/`` sets the three paths side by side.

What this leaves
================

* Both levels are inside the budget: 6.24% in the partition and 2.58% at the top. The partition has 127.4 um2 (3.76 points) left, the top 294.5 um2.
* The four places named in the specification together take 1,523 of the partition's cells (scan SI and the lockup latch input, configuration and synchronizer crossings, reset removal) and 415 of the top's (register files, 2:1 paths, scan SI). The rest of both budgets went to port budgets: the partition's lane and configuration inputs (470 cells), and in shift the partition's held outputs (640) and the top's ``scan_in`` ports (811).
* Flat timing in shift still misses at one end inside the partitions at FF (-1.1 ps, a lane input) and at the fabric chains' ``scan_out`` ports (-8.6 ps at TT, -16.8 ps at FF), so ``make flat-timing`` of the release run of ee4efab fails.
* The capture pulse in scan is timed only through the D-pin checks of the shift mode, at the shift clock's period.
