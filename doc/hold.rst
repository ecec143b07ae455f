============
Hold closure
============

Pingo-DIL is timed for hold in two modes, ``func`` and ``shift``, at SS, TT and FF, with 5% OCV on cells and nets, 10% on the register files and 10 ps of hold uncertainty on every clock. Hold is hardest where short paths run between clock trees that are balanced apart, or into a macro clocked from its own tap. There are four such places: the scan chains, the register file inputs, the 2:1 paths between ``core_clk`` and ``fab_clk``, and the crossings between each partition's lane and core trees. This note gives, for each of them, the slack at each corner, the hold cells that repair added, and what the clock structure did so that it did not need more.

Every figure comes from the release run of b4a690d (release 1.1.2): ``make signoff`` from a clean checkout of commit b4a690d, which built both layouts from that commit and ran the sign-off on each level and the project's own checks, ``make hold-groups`` and ``make lane-pins`` among them. The flow's own measurements come from that run's layout logs, and figures named as own sessions come from the flat timing script run by us on that run's layouts. Figures that rest on the register file's typical-only view or on the partition's timing views are marked as estimates. Figures of release 1.1 (release run of e06fe8a), release 1.0.1 (release run of a5ced25, whose layouts and figures are those of the release run of 83848b5) and earlier runs appear only where they are named so.

Release 1.1 changed both layouts against release 1.0.1:

* The partition's shift constraints no longer time hold into the configuration capture (see Configuration capture), whose 849 hold buffers go, and the correlator's window and count registers sit behind 33 clock gates.
* At the top, each register file's clock pins are driven by two clock gates in place of the BUFx16f tap (see Register file pins), the router cures no crosstalk, and the repair on extracted wires after routing mends setup and hold alone.
* The partition's new views move the top's trees, and the scan clock delay chains in front of the partitions' ``scan_clk`` pins hold 97 buffers against 40.


How the figures were obtained
=============================

* ``make hold-groups`` (``scripts/hold_groups.tcl``) on the sign-off's output folder of each level. One OpenROAD session a level, mode and corner reads the sign-off's layout database, its libraries for that corner (with its own copies where it mends a view) and its extracted parasitics, then the committed constraints of the mode, with every clock propagated and OCV on. Groups are sets of start cells or ports and end pins or ports, and each group's worst hold path comes from ``find_timing_paths``. The clock trees are traced through the netlist from the clock ports, so a group is the same in both modes.
* The worst hold slack of each of the twelve sessions equals the sign-off's own figure (its timing folder's table, the same as ``hold_slack_MODE_CORNER_ns`` in its report) to 0.01 ps. The target fails a session that is more than 0.1 ps off.
* Hold cells are the repair's ``hold<N>`` buffers, the cells that the layout-targets check (``scripts/check_layout_targets.py``) counts. Each is classed by the worst hold path through its input at FF in each mode, and counted in the mode where that slack is least, or in both where the two are within 0.1 ps. A path falls in the first group that holds both its start and its end.
* Flat timing across the hierarchy from ``make flat-timing`` of the same run. ``make lane-pins`` runs the same flat sessions and lists the worst hold path from each lane port and, in shift, into each ``scan_out`` port (see the lane-pin record in ``runs/``).

TT is timed in every session. The hold cells are classed at FF only.

Budget
======

.. list-table:: Hold cells against the specification's 10% of standard-cell area (release run of b4a690d, layout-targets check)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Standard-cell area
     - Hold cells
     - Hold-cell area
     - Share
   * - ``lane_partition``
     - 3,321.8 um2
     - 1,594
     - 127.1 um2
     - 3.82%
   * - ``pingo_dil`` own cells
     - 3,445.7 um2
     - 1,441
     - 124.5 um2
     - 3.61%
   * - block, eight partitions and the top
     - 30,020.1 um2
     - 14,193
     - 1,141.3 um2
     - 3.80%


In release 1.0.1 the shares were 6.24% (2,633 cells) in the partition, 2.43% (1,124 cells) at the top and 5.77% in the block.

In the partition 1,592 hold cells are BUFx2 or BUFx4 (RVT), and two more (BUFx2, LVT) were resized by a later repair. At the top 1,383 are BUFx2 or BUFx4 (RVT), and a later repair resized 58 (37 BUFx3 and 2 BUFx6f in RVT, 8 BUFx3 and 11 BUFx2 in LVT). No delay cell was used. The flow repairs hold only at ends that miss, with a margin of 10 ps, because at the default the scan shift paths alone had taken over 2,000 buffers for 50 failing ends.

The clock cells that the structure added for hold are not hold cells and are not counted above: 11 fabric root delay buffers and 3 at the fabric mux's scan input (BUFx2, 1.0 um2) at the top, and 30 lockup latches in each partition (DLLx1, 6.6 um2). Counted in, the top's share would be 3.64% and the partition's 4.02%. The 32 clock gates of the register files (ICGx4, 9.8 um2), which take the place of release 1.0.1's 16 BUFx16f taps (5.1 um2), and the 8 scan clock gates of the partitions' ``scan_clk`` pins (ICGx4, 2.4 um2) are clock gates of the design and are not counted as hold cells either (see Register file pins and Scan shift).

Where the cells went
--------------------

.. list-table:: Partition, 1,594 hold cells (release run of b4a690d, ``make hold-groups`` at FF)
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Paths
     - Cells
     - Area (um2)
     - Of cell area
     - Binding mode
     - Least slack
   * - word and status outputs, shift budget
     - 746
     - 61.7
     - 1.86%
     - shift
     - +49.3
   * - scan SI between flops, lane tree
     - 582
     - 42.6
     - 1.28%
     - both
     - +15.3
   * - lane inputs to the ingress register
     - 190
     - 16.4
     - 0.49%
     - func
     - +17.6
   * - configuration inputs
     - 40
     - 3.4
     - 0.10%
     - func
     - +10.3
   * - synchronizer first stages, core to lane
     - 15
     - 1.3
     - 0.04%
     - shift
     - +38.5
   * - scan SI between flops, core tree
     - 11
     - 0.8
     - 0.02%
     - both
     - +18.2
   * - clock monitor to the lane reset synchronizer (removal)
     - 7
     - 0.7
     - 0.02%
     - shift
     - +42.1
   * - into a lockup latch
     - 2
     - 0.1
     - 0.00%
     - both
     - +22.2
   * - inside ``u_core_reset_at_lane``, not classed
     - 1
     - 0.1
     - 0.00%
     - \-
     - \-


``make hold-groups`` classes only the hold cells at the partition's top level. The one inside ``u_core_reset_at_lane`` is counted by the layout-targets check but not classed. The configuration capture, which took 849 cells in release 1.0.1, takes none. In shift the lane inputs are bounded like asynchronous pins, with no hold check, so their cells serve their budget in func.

.. list-table:: Top, 1,441 hold cells (release run of b4a690d, ``make hold-groups`` at FF)
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Paths
     - Cells
     - Area (um2)
     - Of cell area
     - Binding mode
     - Least slack
   * - ``scan_in`` ports to the first flop of each chain, shift budget
     - 695
     - 60.9
     - 1.77%
     - shift
     - +13.2
   * - scan SI between top flops
     - 231
     - 19.5
     - 0.57%
     - both
     - +15.1
   * - bank read registers to the decoder port registers (crossbar)
     - 180
     - 15.8
     - 0.46%
     - both
     - +26.8
   * - register file inputs (estimate)
     - 153
     - 12.8
     - 0.37%
     - both
     - +19.2
   * - register file read data to the SRAM read registers (estimate)
     - 64
     - 5.5
     - 0.16%
     - both
     - +100.3
   * - 2:1 paths, ``core_clk`` to ``fab_clk``
     - 43
     - 3.7
     - 0.11%
     - func
     - +15.9
   * - decoder port registers to ``decP_data`` and ``decP_valid``
     - 40
     - 3.3
     - 0.10%
     - func
     - +66.6
   * - fabric chains' last flops to their ``scan_out`` ports, shift budget
     - 30
     - 2.6
     - 0.07%
     - shift
     - +200.0
   * - top flops to the partitions' ``scan_in`` pins (estimate)
     - 4
     - 0.3
     - 0.01%
     - both
     - +20.6
   * - AHB-Lite inputs
     - 1
     - 0.1
     - 0.00%
     - shift
     - +25.8


``make hold-groups`` puts the crossbar paths under its "other paths between top registers", and the register file read data and the decoder outputs under "other", since none of them is a group of its own. The 2:1 paths from ``fab_clk`` to ``core_clk`` take no cell.

Least slack is the worst hold slack through any cell of the group, in the binding mode. Three groups are port budgets in shift, not paths between our own registers: the held word and status outputs of the partition, whose minimum output delay counts from the mean ``scan_clk`` arrival, the top's ``scan_in`` ports, whose minimum input delay does the same, and the top's ``scan_out`` ports, which the flow holds 100 ps past their budget. Together they hold 1.86% of the partition's area and 1.84% of the top's. The port budgets in func add 0.60% in the partition (lane and configuration inputs) and 0.10% at the top (decoder outputs).

Scan shift
==========

In shift every clock root (the top's core and fabric muxes and each partition's lane mux) passes ``scan_clk``, so every register is clocked by it, but through different trees: the top's core tree, the fabric tree, each partition's core tree behind its ``core_clk`` pin, and each partition's lane tree behind its ``scan_clk`` pin. Flat, the block's 29,612 registers see ``scan_clk`` with 226.2 ps of skew at SS and 141.9 ps at FF, and a partition's 3,211 alone with 146.6 ps and 85.1 ps (144.1 ps and 81.1 ps over the block in release 1.0.1).


The chains follow the trees:

* A partition has 16 chains of 199 or 200 flops. Fifteen of them enter the lane tree through a DLLx1 lockup latch on the core tree (at the head of fourteen chains, and after 154 core flops in one) and leave it through another at the chain's tail, on the lane tree, 30 latches in all. The sixteenth stays on the core tree.
* The top has 128 chains of 25 to 38 top flops on the core tree, each followed by one partition chain, and 8 chains of 33 or 34 flops on the fabric tree. The top has no lockup latch. A chain changes tree only inside a partition, where the tree is known.

.. list-table:: Worst hold slack in shift, ps (release run of b4a690d, ``make hold-groups`` unless named)
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Paths
     - SS
     - TT
     - FF
     - Hold cells
   * - partition, SI within the core tree
     - +33.4
     - +18.2
     - +10.8
     - 11
   * - partition, SI within the lane tree
     - +43.2
     - +25.6
     - +14.1
     - 582
   * - partition, into a lockup latch
     - +41.8
     - +20.8
     - +12.6
     - 2
   * - partition, lockup latch to the next flop
     - +4,870.7
     - +4,899.2
     - +4,913.5
     - 0
   * - partition, ``scan_in`` pin to the first element
     - +101.3
     - +65.7
     - +47.2
     - 0
   * - partition, last element to the ``scan_out`` pin
     - +159.8
     - +103.5
     - +70.0
     - 0
   * - top, SI between top flops
     - +36.9
     - +21.4
     - +9.3
     - 231
   * - top, ``scan_in`` port to the first flop
     - +34.0
     - +24.3
     - +13.2
     - 695
   * - top, last top flop to a partition's ``scan_in`` pin (estimate, partition view)
     - +59.4
     - +29.6
     - +14.2
     - 4
   * - top, partition ``scan_out`` to the ``scan_out`` port (estimate, partition view)
     - +348.1
     - +232.2
     - +165.3
     - 0
   * - top, the fabric chains' last flops to their ``scan_out`` ports
     - +412.4
     - +282.2
     - +200.0
     - 30
   * - flat, every end (``make flat-timing``)
     - +28.5
     - +18.2
     - +10.2
     - 
   * - flat, ``scan_out`` ports (``make lane-pins``)
     - +164.4
     - +103.5
     - +65.9
     - 
   * - flat, decoder outputs (``make flat-timing``)
     - not timed
     - not timed
     - not timed
     - 


The lockup latches took the tree changes out of the repair. A latch passes its data while its own tree's clock is low, so the hop behind it has half a shift period of hold margin, and the hop into it meets hold at +12.6 ps at FF with two cells.

The hop of a chip chain from the top's core tree into a partition is timed at the top's sign-off, because the partition's views keep their hold arcs at the ``scan_in`` pins, and the top's repair has put four cells on it. Flat, it meets hold at FF by at least +15.4 ps in both modes, on the chain into ``u_lane4`` (own session).

Flat, a partition's ``scan_clk`` and ``core_clk`` pins both bring the shift clock to constraints that take ``scan_clk`` at both pins at the same time. Both pins hang on the same leaf of the top's core tree, the ``scan_clk`` pin behind the partition's scan clock gate (see the specification's Scan clock at the partitions), so in shift the lane tree lags the core tree by the gate's delay:

.. list-table:: The ``scan_clk`` pin less the ``core_clk`` pin in shift, ps (release run of b4a690d, ``make clock-hierarchy``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partitions
     - SS
     - TT
     - FF
   * - ``u_lane0`` to ``u_lane7``
     - +28.4 to +29.6
     - +18.9 to +19.7
     - +13.3 to +14.0


The lag takes from the hold margin of the paths from the core tree into the lane trees and adds to that of the paths back. Flat at FF, the paths from the core tree meet hold by at least +21.5 ps (the enable synchronizer's first stage), +24.3 ps (a lane reset's removal from the clock monitor) and +25.8 ps (the FIFO's read-ready synchronizer), and the paths back by at least +96.4 ps (the write-ready synchronizer's first stage), all in own sessions. ``make flat-timing`` passes in both modes at every corner.

The ``scan_out`` ports' minimum output delay counts from the mean ``scan_clk`` arrival at the registers. The top's sign-off takes that mean over the top's own registers, and flat timing over every register, most of which sit inside the partitions behind the lane trees. The flat reference is therefore later and the ports' hold harder, most of all for the fabric chains, whose last flops sit early on the fabric tree. At the release run of 8b6ef95 the repairs worked to the sign-off's reference. There ``scan_out[129]``, from ``u_register_file.marker[90]``, met hold at the sign-off by +62.9 ps at FF and +96.4 ps at TT, but missed flat by 19.0 ps at FF and 6.9 ps at TT, so that run's ``make flat-timing`` failed.

The top's repairs now hold every ``scan_out`` port 100 ps past the top's own reference in shift. The flow's scenes add a minimum output delay of -100 ps from the mean arrival at the top's registers, which covers the 81.9 ps by which the flat figure at FF lay below the sign-off's. The committed constraints, and so the sign-off, keep the specification's budget. In release 1.0.1 ``scan_out[129]`` was the worst of the fabric chains' ports. It met hold at the sign-off by +391.3, +260.6 and +183.8 ps at SS, TT and FF, and flat by +274.4, +176.0 and +107.4 ps, so the flat margin at FF lay 76.4 ps below the sign-off's. The eight ports took 31 hold cells (2.6 um2) for it, and the worst ``scan_out`` port flat was a partition chain's, ``scan_out[99]``, at +79.7 ps at FF.

In the release run of b4a690d the fabric chains' ports meet hold at the sign-off by +412.4, +282.2 and +200.0 ps at SS, TT and FF, and took 30 hold cells (2.6 um2). The partition chains' ports meet it by +348.1, +232.2 and +165.3 ps on the partition's view (estimate), with no hold cell. Flat, the worst ``scan_out`` port is a partition chain's, ``scan_out[2]``, at +65.9 ps at FF.


The shift constraints bound the decoder outputs with a maximum delay and no hold check, because the tester does not strobe them while the chains shift. Their window would count from the same mean as the ``scan_out`` ports.

Shift also times the D pins, whose hold checks do not depend on ``scan_en``. Those checks stand for the capture pulse on ``scan_clk``, which no mode of its own times. This is why the crossings below need cells in shift. The D pins of the partition's lane configuration registers are the one group left out (see Configuration capture), and the lane inputs, which both levels bound in shift like asynchronous pins, have none.

Register file pins
==================

The 16 register files have 1,280 timed inputs (80 each, the write mask being tied). Their view is typical only, with 50 ps of hold on every input and the 10% macro derate, so every figure here is an estimate.

The tree builder would have clocked the files on a short tree of their own, far ahead of the registers that feed them. Instead, in release 1.0.1 each file's two clock pins hung on a BUFx16f tap beside them, fed from the register tree at the level where the file's inputs meet hold at FF with a margin. The flow tried the leaf of the nearest launching register and up to three levels above it. In its measurement after the tree, on placement parasitics, the leaf left -19.2 to -70.9 ps at FF, file by file. Three levels up, the level that every file took, left -6.8 to +43.6 ps, and only the high file of column 4 was still short. After routing, hold repair has one buffer on a register file input (the read enable of the low file of column 0), and at FF no other hold cell has its worst path into a file.

.. list-table:: Register file inputs, worst hold slack, ps (release run of 83848b5, ``make hold-groups``; estimates)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Mode
     - SS
     - TT
     - FF
     - Hold cells
   * - func
     - +79.9
     - +38.0
     - +13.5
     - 1
   * - shift
     - +79.9
     - +38.0
     - +13.5
     - (the same)

The figures are equal in both modes because the files and their registers hang on the same tree below the core mux. The worst path at FF runs from the write stage's data register of column 4 to ``wdata_in`` of the high file of column 4, with the register clocked at 196.9 ps (early) and the file at 194.8 ps (late) in func.

From commit 868981c each clock pin of a file is driven by its own clock gate (ICGx4) beside the pin, and the flow joins both gates of a file to the register tree in place of the tap. The gate adds its delay between the tree and the pin, so the flow now tries the leaf and up to five levels above it, with the same aim of 25 ps at FF. In its measurement after the tree, the leaf left -39.6 to -59.6 ps at FF. Ten files took the tree four levels up and six five levels up, which left +24.7 to +38.9 ps. After routing no hold cell stands on a register file input.

.. list-table:: Register file inputs, worst hold slack, ps (layout of 868981c, the flow's extracted timing after the last stage; estimates)
   :header-rows: 1
   :widths: 40 12 12 24

   * - Mode
     - SS
     - FF
     - Hold cells
   * - func
     - +89.6
     - +19.9
     - 0
   * - shift
     - +89.6
     - +19.9
     - (the same)

The gates' test enable is ``scan_en``, so in shift they are open and the files are clocked as in func, from the same tree below the core mux. The gate enables themselves meet hold by +139.8 ps at FF, because they are launched at the leaves and the gates are clocked four or five levels higher. The same flow measurement on the release run of 83848b5 gave +15.6 ps at FF. The table of that release run above comes from ``make hold-groups`` on the sign-off's data, which was not run on the layout of 868981c.

In the release run of b4a690d the flow aims at the repairs' margin of 10 ps. Its measurement after the tree left -41.1 to -85.7 ps at FF at the leaf. Two files took the tree two levels up, nine three levels, three four levels and two five levels, which left +10.9 to +69.1 ps. After routing 153 hold cells have their worst path into a register file (see below).


.. list-table:: Register file inputs, worst hold slack, ps (release run of b4a690d, ``make hold-groups``; estimates)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Mode
     - SS
     - TT
     - FF
     - Hold cells
   * - func
     - +75.9
     - +34.1
     - +9.1
     - 153
   * - shift
     - +75.9
     - +34.1
     - +9.1
     - (the same)


The worst path at FF runs from the write stage's data register of column 6 to ``wdata_in`` of the high file of column 6, with the register clocked at 201.2 ps and the file at 229.1 ps in func. Of the 153 hold cells, 152 stand on the write data of the files of columns 2, 4 and 6 (115 in column 6) and one on the read address of a high file. The worst slack of the shift mode's sign-off at FF, +9.1 ps, is this path.

2:1 paths between ``core_clk`` and ``fab_clk``
==============================================

``fab_clk`` is ``core_clk`` divided by two with its rising edges aligned at our pins, and the paths between the two are timed both ways: 104 ends from the core side into the AHB-Lite registers (``u_register_file``) and 39 ends from those registers into the configuration sweep.

The fabric tree, which clocks 269 registers, is short beside the core tree. Eleven BUFx2 buffers between the fabric port buffer and the fabric mux hold it back until the fabric-facing core registers and the fabric registers are clocked together: in the flow's measurement after the tree, the fabric registers come 13.3 ps after the 87 fabric-facing core registers at SS and 3.3 ps after them at FF (in release 1.0.1, with 13 buffers, 15.9 ps after and 4.5 ps before). In shift three more BUFx2 buffers at the fabric mux's scan input do the same, and the fabric registers come 9.6 ps after the core registers that face them at SS and 0.7 ps after at FF.

.. list-table:: 2:1 paths, worst hold slack, ps (release run of b4a690d, ``make hold-groups``)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Paths
     - SS
     - TT
     - FF
     - Hold cells
   * - ``core_clk`` to ``fab_clk``, func
     - +48.0
     - +23.0
     - +11.2
     - 43, bound here
   * - ``fab_clk`` to ``core_clk``, func
     - +77.3
     - +47.1
     - +26.8
     - 0
   * - ``core_clk`` to ``fab_clk`` paths, shift
     - +54.8
     - +28.0
     - +14.5
     - 
   * - ``fab_clk`` to ``core_clk`` paths, shift
     - +73.7
     - +44.1
     - +25.0
     - 


On the worst paths at FF in func, the core register launches at 191.7 ps and the fabric register captures at 238.8 ps (core to fabric), and the fabric register launches at 207.4 ps against a capture at 223.3 ps (fabric to core). In shift the fabric side launches at 224.6 ps and the core side captures at 247.1 ps.

Setup on the same paths is +379.1 ps (core to fabric) and +521.8 ps (fabric to core) at SS. The chip clock generator therefore has a window that hold sets at FF: at our pins, the rising edge of ``fab_clk`` may come up to 26.8 ps before that of ``core_clk`` and up to 11.2 ps after it. In release 1.0.1 the window was 65.1 ps before and 14.7 ps after. The integration notes carry this requirement to the chip.


Crossings between the lane and core trees
=========================================

In ``func``, every path between a partition's ``lane_clk`` and ``core_clk`` ends at a synchronizer's first stage, at a register qualified by one, or at a reset synchronizer, and is bounded with ``set_max_delay -ignore_clock_latency`` and no hold check. The FIFO's Gray pointers and the qualified reads carry the correctness, so these crossings take no hold cells in ``func``.

In ``shift`` both trees run from ``scan_clk`` and the same paths are timed as paths of one clock. The lane tree is rooted at its mux in the middle of the partition and reached from the ``scan_clk`` pin, the core tree from the ``core_clk`` pin. Under ``scan_clk`` at FF the lane registers are clocked later than the core registers: on the worst synchronizer path from the core side the lane's first stage captures at 147.8 ps against a launch at 56.3 ps, and on the worst FIFO read a FIFO entry launches at 125.2 ps against a capture at 68.1 ps in the register that reads it (release run of b4a690d, ``make hold-groups``).

.. list-table:: Crossing paths in shift, worst hold slack, ps (release run of b4a690d, ``make hold-groups``)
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
     - +182.0
     - +122.3
     - +88.3
     - 0
   * - configuration shadow to the lane registers, core to lane
     - 150
     - untimed
     - untimed
     - untimed
     - 0 (849 in release 1.0.1)
   * - synchronizer first stages, lane to core
     - 7
     - +166.0
     - +113.7
     - +81.6
     - 0
   * - synchronizer first stages, core to lane
     - 2
     - +128.8
     - +71.5
     - +38.5
     - 15
   * - clock monitor to the lane reset synchronizer (removal)
     - 2
     - +109.9
     - +65.5
     - +42.1
     - 7


These are the partition's own sign-off figures, whose clocks start at the partition's pins at the same time. Flat, with the scan clock gate's lag in front of the lane tree, the core-to-lane rows meet hold at FF by at least +21.5 ps and the lane-to-core rows by at least +96.4 ps (see Scan shift).

The FIFO's reads need nothing, because their launch comes later than their capture. For the same reason the configuration capture, which runs the other way, took the partition's largest group of hold cells in release 1.0.1, 849 buffers and 2.06% of its area. The shift constraints no longer time it for hold, as the next section explains.

Configuration capture
---------------------

The lane registers that copy the configuration (``u_config.marker``, ``threshold`` and ``frame_blocks``, 150 flops) take their D pins from the core-side shadow registers through one inverter, since the shadows have only QN. In shift, ``scan_en`` holds their SE pins at 1, so each of them takes SI, and nothing that the shadow sends to D is captured. The timer checked hold at D all the same, because the scan flop's Liberty view has a hold arc at D without a condition, beside the two that require SE at 0. The lane register is clocked about 84 ps after its shadow at FF, and hold repair padded each of the 150 paths with three to eight buffers.

The shift constraints remove the hold check from the shadows to these registers. Their SI pins are reached from lane flops and lockup latches only, never from a shadow, and keep their check. ``make shift-exceptions`` proves the exception on the finished netlist:

* It reads every hold exception of the mode back from the timer and finds the pins where each ends. For an exception that ends at cells, these are the inputs that a setup path from its start reaches, setup being still timed.
* It holds each such pin to its cell's Liberty next-state function, with the inputs that the mode's case analysis fixes, and passes only if no value of the other inputs lets the pin change the next state. With SE at 1 the SDFH function reads SI alone.
* Exceptions that start only at ports, the reset pins, are listed as asynchronous inputs outside the proof. Any other exception that ends at no pin fails.

``make shift-exceptions-selftest`` runs it on the placed netlist with one fault a case, each of which must fail: ``scan_en`` held at 0, the exception on the SI pins, on whole lane registers, and on a clock.

A capture pulse is not timed into these 150 registers either. In a capture they copy the shadow across the two trees, the same crossing that func leaves without a hold check, because in operation the lane copies only once the synchronized enable rises after a stable sweep. A test pattern whose capture pulse writes a shadow word and opens the lane's capture gate at once must therefore take the lane copy as unknown.

.. list-table:: Partition before and after (release run of a5ced25, the partition's layout and sign-off at commit f4c59a6, and release run of e06fe8a)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0.1
     - f4c59a6
     - Release 1.1
   * - cells
     - 22,029
     - 21,371
     - 20,939
   * - standard-cell area
     - 3,391.2 um2
     - 3,325.1 um2
     - 3,301.9 um2
   * - hold cells
     - 2,633 (211.7 um2, 6.24%)
     - 1,975 (151.1 um2, 4.55%)
     - 1,508 (117.3 um2, 3.55%)
   * - setup slack at SS
     - +56.3 ps
     - +34.7 ps
     - +41.4 ps
   * - hold slack at SS, TT, FF
     - +34.0, +19.7, +11.7 ps
     - +32.8, +16.7, +10.2 ps
     - +29.0, +16.7, +10.1 ps
   * - power at TT on the workload
     - 11.04 mW
     - 11.04 mW
     - 3.966 mW


Release 1.1 also stops the correlator in LOCKED, which is where its power falls. Its sign-off's worst setup path at SS runs from the lane copy of the marker into the correlator's count registers (``u_config.marker[99]`` to ``u_correlator.g_offset[6].partial_count[22]``).

``make hold-groups`` on that sign-off finds no hold cell on the configuration capture, which is no longer timed, and 809 on the word and status outputs against 640. The other groups moved by 15 cells at most. The clock tree builder, which spends skew on timing in both modes, built the core tree faster once the capture no longer bound it, and the core registers' mean arrival at SS fell from 118.8 ps to 109.1 ps while the lane tree's stayed at 209.9 ps. The word outputs' hold budget in shift counts from the mean ``scan_clk`` arrival over both trees, so their registers now lead it by more and need more padding. The same buffers sit on the word outputs' setup paths in func, whose budget counts from the core registers' earlier mean, and the worst of them, ``word_data[66]``, meets setup by +34.7 ps with six hold buffers on it.

Lane inputs
===========

Inside the partition, the 129 lane inputs meet their budget in func (input delay counted from the mean clock arrival at the lane registers) with 190 hold cells, about 1.5 a pin, against 422 in release 1.0.1. In shift both levels bound them like asynchronous pins with no hold check, since they reach only D pins that ``scan_en`` deselects.

.. list-table:: Lane inputs in func, worst hold slack, ps (release run of b4a690d)
   :header-rows: 1
   :widths: 52 12 12 12

   * - Where
     - SS
     - TT
     - FF
   * - partition sign-off (``make hold-groups``)
     - +39.8
     - +28.5
     - +17.6
   * - top sign-off, against the partition's views (estimate)
     - -134.2
     - -97.9
     - -83.0
   * - flat, every lane pin (``make lane-pins``)
     - +120.1
     - +87.8
     - +62.9


In release 1.0.1 the flat figures were +129.9, +92.2 and +61.4 ps in func and +31.1, +20.8 and +8.1 ps in shift, and the top's sign-off missed by up to 26.0 ps in shift.

The top keeps the nets from its lane ports to the partition pins out of every repair. Its sign-off counts the lane ports' budget from the ``lane_clk`` ports, since all the registers behind them sit inside the partitions, and the partition's view carries its own lane tree into the hold arc. Flat, with the budget counted from the ingress registers, every lane pin meets hold. The lane-pin record in ``runs/`` sets the three paths side by side for release 1.0.1.

What this leaves
================

* Both levels are inside the budget: 3.82% in the partition and 3.61% at the top. The partition has 205.1 um2 (6.18 points) left, the top 220.1 um2 (6.39 points).
* The four places named in the specification together take 617 of the partition's classed cells (scan SI, the lockup latches and the synchronizer crossings) and 431 of the top's (register file inputs, 2:1 paths, scan SI and the hops into the partitions). The rest of both budgets went to port budgets, to the crossbar and to the register files' outputs: the partition's lane and configuration inputs in func (230 cells), the partition's held outputs in shift (746), the top's ``scan_in`` ports (695) and ``scan_out`` ports (30) in shift, the top's decoder outputs in func (40), the crossbar (180), the read data from the register files (64) and the AHB-Lite inputs (1).
* Flat timing meets hold in both modes at every corner, by +10.2 ps at FF at worst in either mode. The partition's own sign-off, with both clock pins at one time, does not see the scan clock gate's lag between its trees in shift, and flat timing does.
* The capture pulse in scan is timed only through the D-pin checks of the shift mode, at the shift clock's period, and not at all into the partition's lane configuration registers or from the lane inputs.
