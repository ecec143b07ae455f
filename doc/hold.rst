============
Hold closure
============

Pingo-DIL meets hold in two modes, ``func`` and ``shift``, at SS, TT and FF, with 5% OCV on cells and nets, 10% on the register files and 10 ps of hold uncertainty on every clock. Hold is hardest where short paths run between clock trees that are balanced apart, or into a macro clocked from its own tap. There are four such places: the scan chains, the register file inputs, the 2:1 paths between ``core_clk`` and ``fab_clk``, and the crossings between each partition's lane and core trees. This note gives, for each of them, the slack at each corner, the hold cells that repair added, and what the clock structure did so that it did not need more.

Every figure comes from the release run of 83848b5: ``make signoff`` from a clean checkout of commit 83848b5, which built both layouts from that commit and ran the sign-off on each level and the project's own checks. The flow's own measurements come from that run's layout logs. ``make hold-groups`` and ``make lane-pins`` were run afterwards on that run's sign-off outputs, layouts and views, without rebuilding any layout. Figures that rest on the register file's typical-only view or on the partition's timing views are marked as estimates. Figures of the earlier release run of 8b6ef95 appear only where they are named so.

The partition's layout is the same as at the release run of 8b6ef95. Its DEF and database are identical byte for byte, its GDS differs only in the date stamps, and its sign-off's parasitics and timing tables are the same, so every partition figure below stands as it was. The top's layout differs in three ways:

* The repairs hold the ``scan_out`` ports 100 ps past the top's own reference in shift (see Scan shift).
* The ECO stage also mends ends that meet setup with less than its aim.
* The detailed route ended without shorts, so the repair on extracted wires ran. At the release run of 8b6ef95 three shorts had stopped it. Its two rounds added 3,576 cells, most of them buffers against slew and long wires, and took the top's standard-cell area from 3,499.7 um2 after the earlier repairs to 3,820.6 um2.

How the figures were obtained
=============================

* ``make hold-groups`` (``scripts/hold_groups.tcl``) on the sign-off's output folder of each level. One OpenROAD session a level, mode and corner reads the sign-off's layout database, its libraries for that corner (with its own copies where it mends a view) and its extracted parasitics, then the committed constraints of the mode, with every clock propagated and OCV on. Groups are sets of start cells or ports and end pins or ports, and each group's worst hold path comes from ``find_timing_paths``. The clock trees are traced through the netlist from the clock ports, so a group is the same in both modes.
* The worst hold slack of each of the twelve sessions equals the sign-off's own figure (its timing folder's table, the same as ``hold_slack_MODE_CORNER_ns`` in its report) to 0.01 ps. The target fails a session that is more than 0.1 ps off.
* Hold cells are the repair's ``hold<N>`` buffers, the cells that the layout-targets check (``scripts/check_layout_targets.py``) counts. Each is classed by the worst hold path through its input at FF in each mode, and counted in the mode where that slack is least, or in both where the two are within 0.1 ps. A path falls in the first group that holds both its start and its end.
* Flat timing across the hierarchy from ``make flat-timing`` of the same run, and for the lane pins and scan outputs ``make lane-pins``, which runs the same flat sessions and lists the worst hold path from each lane port and, in shift, into each ``scan_out`` port (see the lane-pin record in ``runs/``).

TT is timed in every session. The hold cells are classed at FF only.

Budget
======

.. list-table:: Hold cells against the specification's 10% of standard-cell area (release run of 83848b5, layout-targets check)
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
     - 3,820.6 um2
     - 1,124
     - 92.9 um2
     - 2.43%
   * - block, eight partitions and the top
     - 30,950.2 um2
     - 22,188
     - 1,786.2 um2
     - 5.77%

Every hold cell is a BUFx2 or BUFx4 (RVT). No delay cell was used. The flow repairs hold only at ends that miss, with a margin of 10 ps, because at the default the scan shift paths alone had taken over 2,000 buffers for 50 failing ends.

The clock cells that the structure added for hold are not hold cells and are not counted above: 16 register file taps (BUFx16f, 5.1 um2), 13 fabric root delay buffers and 40 scan clock delay buffers (BUFx2, 3.9 um2) at the top, and 30 lockup latches in each partition (DLLx1, 6.6 um2). Counted in, the top's share would be 2.67% and the partition's 6.43%.

From commit 868981c the register files' clock gates take the place of the taps (see Register file pins). They are clock gates of the design and are not counted as hold cells either.

At the release run of 8b6ef95 the top had 1,087 hold cells (89.4 um2) in 3,489.4 um2, 2.56%. Of this run's 1,124, 31 pad the fabric chains' ``scan_out`` ports, which took none before (see Scan shift). The top's share fell all the same, because the repair on extracted wires added about 320 um2 of other cells.

Where the cells went
--------------------

.. list-table:: Partition, 2,633 hold cells (release run of 83848b5, ``make hold-groups`` at FF)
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

.. list-table:: Top, 1,124 hold cells (release run of 83848b5, ``make hold-groups`` at FF)
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Paths
     - Cells
     - Area (um2)
     - Of cell area
     - Binding mode
     - Least slack
   * - ``scan_in`` ports to the first flop of each chain, shift budget
     - 782
     - 64.3
     - 1.68%
     - shift
     - +13.3 ps
   * - 2:1 paths, ``fab_clk`` to ``core_clk``
     - 128
     - 11.1
     - 0.29%
     - shift
     - +33.8 ps
   * - scan SI between top flops
     - 119
     - 9.9
     - 0.26%
     - both (117), func (2)
     - +13.2 ps
   * - 2:1 paths, ``core_clk`` to ``fab_clk``
     - 37
     - 3.0
     - 0.08%
     - func
     - +15.3 ps
   * - fabric chains' last flops to their ``scan_out`` ports, shift budget
     - 31
     - 2.6
     - 0.07%
     - shift
     - +183.8 ps
   * - other paths between top registers
     - 24
     - 1.9
     - 0.05%
     - both
     - +16.9 ps
   * - AHB-Lite inputs
     - 2
     - 0.1
     - 0.00%
     - func
     - +30.6 ps
   * - register file inputs (estimate)
     - 1
     - 0.1
     - 0.00%
     - both
     - +21.2 ps

Least slack is the worst hold slack through any cell of the group, in the binding mode. Three groups are port budgets in shift, not paths between our own registers: the held word and status outputs of the partition, whose minimum output delay counts from the mean ``scan_clk`` arrival, the top's ``scan_in`` ports, whose minimum input delay does the same, and the top's ``scan_out`` ports, which the flow holds 100 ps past their budget. Together they hold 1.60% of the partition's area and 1.75% of the top's.

Scan shift
==========

In shift every clock root (the top's core and fabric muxes and each partition's lane mux) passes ``scan_clk``, so every register is clocked by it, but through different trees: the top's core tree, the fabric tree, each partition's core tree behind its ``core_clk`` pin, and each partition's lane tree behind its ``scan_clk`` pin. Flat, the block's 29,604 registers see ``scan_clk`` with 144.1 ps of skew at SS and 81.1 ps at FF, and a partition's 3,210 alone with 124.4 ps and 74.1 ps.

The chains follow the trees:

* A partition has 16 chains of 199 or 200 flops. Fifteen of them enter the lane tree through a DLLx1 lockup latch on the core tree (at the head of fourteen chains, and after 154 core flops in one) and leave it through another at the chain's tail, on the lane tree, 30 latches in all. The sixteenth stays on the core tree.
* The top has 128 chains of 25 to 39 top flops on the core tree, each followed by one partition chain, and 8 chains of 33 or 34 flops on the fabric tree. The top has no lockup latch. A chain changes tree only inside a partition, where the tree is known.

.. list-table:: Worst hold slack in shift, ps (release run of 83848b5, ``make hold-groups`` unless named)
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
     - +35.5
     - +21.5
     - +10.2
     - 119
   * - top, ``scan_in`` port to the first flop
     - +27.9
     - +21.6
     - +13.3
     - 782
   * - top, partition ``scan_out`` to the ``scan_out`` port (estimate, partition view)
     - +320.4
     - +219.5
     - +159.8
     - 0
   * - top, the fabric chains' last flops to their ``scan_out`` ports
     - +391.3
     - +260.6
     - +183.8
     - 31
   * - flat, every end (``make flat-timing``)
     - +31.1
     - +20.4
     - +8.1
     -
   * - flat, the fabric chains' ``scan_out`` ports (``make lane-pins``)
     - +274.4
     - +176.0
     - +107.4
     -
   * - flat, the partition chains' ``scan_out`` ports (``make lane-pins``)
     - +193.1
     - +127.2
     - +79.7
     -
   * - flat, decoder outputs (``make flat-timing``)
     - not timed
     - not timed
     - not timed
     -

The lockup latches took the tree changes out of the repair. A latch passes its data while its own tree's clock is low, so the hop behind it has half a shift period of hold margin, and the hop into it meets hold at +14.5 ps at FF with a single cell.

The hop of a chip chain from the top's core tree into a partition has no hold check at the top's sign-off, because the partition's view carries no hold arc at its ``scan_in`` pins. Flat timing judges it. Flat, a partition's ``scan_clk`` and ``core_clk`` pins both bring the shift clock to constraints that take ``scan_clk`` at both pins at the same time. The ``core_clk`` pin hangs on the top's core tree behind the core mux, while the ``scan_clk`` pin is a leaf of the short ``scan_clk`` tree. The top therefore puts BUFx2 delay buffers in front of each partition's ``scan_clk`` pin until that pin leads the ``core_clk`` pin by no more than 40 ps at FF. The lead serves the paths from the core tree into the lane trees, a lane reset's removal among them, and the paths back have the margin to give it. The partitions' ``scan_clk`` pins sit behind 3 to 8 buffers each, 40 in all, with leads of 30.3 to 39.4 ps in the flow's measurement after the tree. After routing, flat timing finds leads of 11.4 to 37.6 ps at FF (the middle of early and late arrival at each pin), and no end inside the partitions misses at any corner.

The ``scan_out`` ports' minimum output delay counts from the mean ``scan_clk`` arrival at the registers. The top's sign-off takes that mean over the top's own registers, and flat timing over every register, most of which sit inside the partitions behind the lane trees. The flat reference is therefore later and the ports' hold harder, most of all for the fabric chains, whose last flops sit early on the fabric tree. At the release run of 8b6ef95 the repairs worked to the sign-off's reference. There ``scan_out[129]``, from ``u_register_file.marker[90]``, met hold at the sign-off by +62.9 ps at FF and +96.4 ps at TT, but missed flat by 19.0 ps at FF and 6.9 ps at TT, so that run's ``make flat-timing`` failed.

The top's repairs now hold every ``scan_out`` port 100 ps past the top's own reference in shift. The flow's scenes add a minimum output delay of -100 ps from the mean arrival at the top's registers, which covers the 81.9 ps by which the flat figure at FF lay below the sign-off's. The committed constraints, and so the sign-off, keep the specification's budget. At this run ``scan_out[129]`` is still the worst of the fabric chains' ports. It meets hold at the sign-off by +391.3, +260.6 and +183.8 ps at SS, TT and FF, and flat by +274.4, +176.0 and +107.4 ps, so the flat margin at FF is now 76.4 ps below the sign-off's. The eight ports took 31 hold cells (2.6 um2) for it, and came out well past the 100 ps that the repairs aim at. The worst ``scan_out`` port flat is now a partition chain's, ``scan_out[99]`` from the status register of ``u_lane6``, at +79.7 ps at FF.

The shift constraints bound the decoder outputs with a maximum delay and no hold check, because the tester does not strobe them while the chains shift. Their window would count from the same mean as the ``scan_out`` ports.

Shift also times the D pins, whose hold checks do not depend on ``scan_en``. Those checks stand for the capture pulse on ``scan_clk``, which no mode of its own times. This is why the crossings below need cells in shift. The D pins of the partition's lane configuration registers are the one group left out (see Configuration capture).

Register file pins
==================

The 16 register files have 1,280 timed inputs (80 each, the write mask being tied). Their view is typical only, with 50 ps of hold on every input and the 10% macro derate, so every figure here is an estimate.

The tree builder would have clocked the files on a short tree of their own, far ahead of the registers that feed them. Instead, in the release run each file's two clock pins hung on a BUFx16f tap beside them, fed from the register tree at the level where the file's inputs meet hold at FF with a margin. The flow tried the leaf of the nearest launching register and up to three levels above it. In its measurement after the tree, on placement parasitics, the leaf left -19.2 to -70.9 ps at FF, file by file. Three levels up, the level that every file took, left -6.8 to +43.6 ps, and only the high file of column 4 was still short. After routing, hold repair has one buffer on a register file input (the read enable of the low file of column 0), and at FF no other hold cell has its worst path into a file.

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

The gates' test enable is ``scan_en``, so in shift they are open and the files are clocked as in func, from the same tree below the core mux. The gate enables themselves meet hold by +139.8 ps at FF, because they are launched at the leaves and the gates are clocked four or five levels higher. The same flow measurement on the release run gave +15.6 ps at FF. The table of the release run above comes from ``make hold-groups`` on the sign-off's data, which was not run on this layout.

2:1 paths between ``core_clk`` and ``fab_clk``
==============================================

``fab_clk`` is ``core_clk`` divided by two with its rising edges aligned at our pins, and the paths between the two are timed both ways: 104 ends from the core side into the AHB-Lite registers (``u_register_file``) and 39 ends from those registers into the configuration sweep.

The fabric tree, which clocks 269 registers, is short beside the core tree. Thirteen BUFx2 buffers between the fabric port buffer and the fabric mux hold it back until the fabric-facing core registers and the fabric registers are clocked together: in the flow's measurement after the tree, the fabric registers come 15.9 ps after the 84 fabric-facing core registers at SS and 4.5 ps before them at FF. The buffers stand on the functional side of the mux, so in shift the fabric tree is again ahead of the core tree, and the 2:1 paths from the fabric side take their hold cells there.

.. list-table:: 2:1 paths, worst hold slack, ps (release run of 83848b5, ``make hold-groups``)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Paths
     - SS
     - TT
     - FF
     - Hold cells
   * - ``core_clk`` to ``fab_clk``, func
     - +28.9
     - +20.4
     - +14.7
     - 37, bound here
   * - ``fab_clk`` to ``core_clk``, func
     - +179.8
     - +108.3
     - +65.1
     -
   * - ``core_clk`` to ``fab_clk`` paths, shift
     - +92.2
     - +65.8
     - +48.8
     -
   * - ``fab_clk`` to ``core_clk`` paths, shift
     - +123.2
     - +67.2
     - +33.8
     - 128, bound here

On the worst paths at FF in func, the core register launches at 202.6 ps and the fabric register captures at 248.4 ps (core to fabric), and the fabric register launches at 215.7 ps against a capture at 242.5 ps (fabric to core). In shift the fabric side launches at 288.8 ps and the core side captures at 361.7 ps.

Setup on the same paths is +234.6 ps (core to fabric) and +370.5 ps (fabric to core) at SS. The chip clock generator therefore has a window that hold sets at FF: at our pins, the rising edge of ``fab_clk`` may come up to 65.1 ps before that of ``core_clk`` and up to 14.7 ps after it. At the release run of 8b6ef95 the window was 70.9 ps before and 9.4 ps after. The integration notes carry this requirement to the chip.

Crossings between the lane and core trees
=========================================

In ``func``, every path between a partition's ``lane_clk`` and ``core_clk`` ends at a synchronizer's first stage, at a register qualified by one, or at a reset synchronizer, and is bounded with ``set_max_delay -ignore_clock_latency`` and no hold check. The FIFO's Gray pointers and the qualified reads carry the correctness, so these crossings take no hold cells in ``func``.

In ``shift`` both trees run from ``scan_clk`` and the same paths are timed as paths of one clock. The lane tree is rooted at its mux in the middle of the partition and reached from the ``scan_clk`` pin, the core tree from the ``core_clk`` pin. Under ``scan_clk`` at FF the lane registers are clocked later than the core registers: on the worst configuration capture path the lane register captures at 147.0 ps against a launch at 63.2 ps from its shadow, and on the worst FIFO read a FIFO entry launches at 120.9 ps against a capture at 77.9 ps in the register that reads it.

.. list-table:: Crossing paths in shift, worst hold slack, ps (release run of 83848b5, ``make hold-groups``)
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

The FIFO's reads need nothing, because their launch comes later than their capture. For the same reason the configuration capture, which runs the other way, took the partition's largest group of hold cells at that run, 849 buffers and 2.06% of its area. The shift constraints no longer time it for hold, as the next section explains.

Configuration capture
---------------------

The lane registers that copy the configuration (``u_config.marker``, ``threshold`` and ``frame_blocks``, 150 flops) take their D pins from the core-side shadow registers through one inverter, since the shadows have only QN. In shift, ``scan_en`` holds their SE pins at 1, so each of them takes SI, and nothing that the shadow sends to D is captured. The timer checked hold at D all the same, because the scan flop's Liberty view has a hold arc at D without a condition, beside the two that require SE at 0. The lane register is clocked about 84 ps after its shadow at FF, and hold repair padded each of the 150 paths with three to eight buffers.

The shift constraints remove the hold check from the shadows to these registers. Their SI pins are reached from lane flops and lockup latches only, never from a shadow, and keep their check. ``make shift-exceptions`` proves the exception on the finished netlist:

* It reads every hold exception of the mode back from the timer and finds the pins where each ends. For an exception that ends at cells, these are the inputs that a setup path from its start reaches, setup being still timed.
* It holds each such pin to its cell's Liberty next-state function, with the inputs that the mode's case analysis fixes, and passes only if no value of the other inputs lets the pin change the next state. With SE at 1 the SDFH function reads SI alone.
* Exceptions that start only at ports, the reset pins, are listed as asynchronous inputs outside the proof. Any other exception that ends at no pin fails.

``make shift-exceptions-selftest`` runs it on the placed netlist with one fault a case, each of which must fail: ``scan_en`` held at 0, the exception on the SI pins, on whole lane registers, and on a clock.

A capture pulse is not timed into these 150 registers either. In a capture they copy the shadow across the two trees, the same crossing that func leaves without a hold check, because in operation the lane copies only once the synchronized enable rises after a stable sweep. A test pattern whose capture pulse writes a shadow word and opens the lane's capture gate at once must therefore take the lane copy as unknown.

.. list-table:: Partition before and after (release run of a5ced25, and the partition's layout and sign-off at commit f4c59a6)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0.1
     - f4c59a6
   * - cells
     - 22,029
     - 21,371
   * - standard-cell area
     - 3,391.2 um2
     - 3,325.1 um2
   * - hold cells
     - 2,633 (211.7 um2, 6.24%)
     - 1,975 (151.1 um2, 4.55%)
   * - setup slack at SS
     - +56.3 ps
     - +34.7 ps
   * - hold slack at SS, TT, FF
     - +34.0, +19.7, +11.7 ps
     - +32.8, +16.7, +10.2 ps
   * - power at TT on the workload
     - 11.04 mW
     - 11.04 mW

``make hold-groups`` on that sign-off finds no hold cell on the configuration capture, which is no longer timed, and 809 on the word and status outputs against 640. The other groups moved by 15 cells at most. The clock tree builder, which spends skew on timing in both modes, built the core tree faster once the capture no longer bound it, and the core registers' mean arrival at SS fell from 118.8 ps to 109.1 ps while the lane tree's stayed at 209.9 ps. The word outputs' hold budget in shift counts from the mean ``scan_clk`` arrival over both trees, so their registers now lead it by more and need more padding. The same buffers sit on the word outputs' setup paths in func, whose budget counts from the core registers' earlier mean, and the worst of them, ``word_data[66]``, meets setup by +34.7 ps with six hold buffers on it.

Lane inputs
===========

Inside the partition, the 129 lane inputs meet their budget (input delay counted from the mean clock arrival at the lane registers) with 422 hold cells, about three a pin.

.. list-table:: Lane inputs, worst hold slack, ps (release run of 83848b5)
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
     - -144.9
     - -112.5
     - -100.0
   * - top sign-off, shift, against the partition's views (estimate)
     - -26.0
     - -18.7
     - -20.3
   * - flat, func (``make lane-pins``)
     - +129.9
     - +92.2
     - +61.4
   * - flat, shift (``make lane-pins``)
     - +31.1
     - +20.8
     - +8.1

The top keeps the nets from its lane ports to the partition pins out of every repair. Its sign-off counts the lane ports' budget from the ``lane_clk`` ports, since all the registers behind them sit inside the partitions, and the partition's view carries its own lane tree into the hold arc. Flat, with the budget counted from the ingress registers, the lane pins meet hold. The lane-pin record in ``runs/`` sets the three paths side by side.

What this leaves
================

* Both levels are inside the budget: 6.24% in the partition and 2.43% at the top. The partition has 127.5 um2 (3.76 points) left, the top 289.2 um2 (7.57 points).
* The four places named in the specification together take 1,523 of the partition's cells (scan SI and the lockup latch input, configuration and synchronizer crossings, reset removal) and 285 of the top's (register files, 2:1 paths, scan SI). The rest of both budgets went to port budgets: the partition's lane and configuration inputs (470 cells), and in shift the partition's held outputs (640), the top's ``scan_in`` ports (782) and its fabric chains' ``scan_out`` ports (31). The top's other 24 cells pad 13 read data paths from column 0 into the register of decoder port 0 (22 cells) and one write-stage counter of column 6 (2 cells), and 2 more pad ``ahb_haddr[5]`` into the AHB-Lite read data register.
* Flat timing meets hold at every corner in both modes, and ``make flat-timing`` of the release run of 83848b5 passes. Its worst hold slack is +8.2 ps at FF in func and +8.1 ps at FF in shift, the latter on ``lane6_data[69]``. At the release run of 8b6ef95 it missed at one end, ``scan_out[129]`` (-6.9 ps at TT, -19.0 ps at FF).
* The capture pulse in scan is timed only through the D-pin checks of the shift mode, at the shift clock's period, and not at all into the partition's lane configuration registers.
