============
Hold closure
============

Pingo-DIL is timed for hold in two modes, ``func`` and ``shift``, at SS, TT and FF, with 5% OCV on cells and nets, 10% on the register files and 10 ps of hold uncertainty on every clock. Hold is hardest where short paths run between clock trees that are balanced apart, or into a macro clocked from its own tap. There are four such places: the scan chains, the register file inputs, the 2:1 paths between ``core_clk`` and ``fab_clk``, and the crossings between each partition's lane and core trees. This note gives, for each of them, the slack at each corner, the hold cells that repair added, and what the clock structure did so that it did not need more.

Every figure comes from the release run of e06fe8a (release 1.1): ``make signoff`` from a clean checkout of commit e06fe8a, which built both layouts from that commit and ran the sign-off on each level and the project's own checks. The flow's own measurements come from that run's layout logs. ``make hold-groups`` and ``make lane-pins`` were run on the integration build of the same content, whose finished DEFs are equal byte for byte to the release run's and whose sign-off figures equal it, without rebuilding any layout. In release 1.1 flat timing misses hold at a few ends in shift and at one chain hop, which the sections below give. Figures that rest on the register file's typical-only view or on the partition's timing views are marked as estimates. Figures of release 1.0.1 (release run of a5ced25, whose layouts and figures are those of the release run of 83848b5) and of earlier runs appear only where they are named so.

Against release 1.0.1 both layouts changed:

* The partition's shift constraints no longer time hold into the configuration capture (see Configuration capture), whose 849 hold buffers go, and the correlator's window and count registers sit behind 33 clock gates.
* At the top, each register file's clock pins are driven by two clock gates in place of the BUFx16f tap (see Register file pins), the router cures no crosstalk, and the repair on extracted wires after routing mends setup and hold alone.
* The partition's new views move the top's trees, and the scan clock delay chains in front of the partitions' ``scan_clk`` pins hold 97 buffers against 40 (see Scan shift).


How the figures were obtained
=============================

* ``make hold-groups`` (``scripts/hold_groups.tcl``) on the sign-off's output folder of each level. One OpenROAD session a level, mode and corner reads the sign-off's layout database, its libraries for that corner (with its own copies where it mends a view) and its extracted parasitics, then the committed constraints of the mode, with every clock propagated and OCV on. Groups are sets of start cells or ports and end pins or ports, and each group's worst hold path comes from ``find_timing_paths``. The clock trees are traced through the netlist from the clock ports, so a group is the same in both modes.
* The worst hold slack of each of the twelve sessions equals the sign-off's own figure (its timing folder's table, the same as ``hold_slack_MODE_CORNER_ns`` in its report) to 0.01 ps. The target fails a session that is more than 0.1 ps off.
* Hold cells are the repair's ``hold<N>`` buffers, the cells that the layout-targets check (``scripts/check_layout_targets.py``) counts. Each is classed by the worst hold path through its input at FF in each mode, and counted in the mode where that slack is least, or in both where the two are within 0.1 ps. A path falls in the first group that holds both its start and its end.
* Flat timing across the hierarchy from ``make flat-timing`` of the same run. ``make lane-pins``, which runs the same flat sessions and lists the worst hold path from each lane port and, in shift, into each ``scan_out`` port (see the lane-pin record in ``runs/``), gave the lane pins' and scan outputs' flat figures of release 1.0.1 and was not run on release 1.1's layouts.

TT is timed in every session. The hold cells are classed at FF only.

Budget
======

.. list-table:: Hold cells against the specification's 10% of standard-cell area (release run of e06fe8a, layout-targets check)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Standard-cell area
     - Hold cells
     - Hold-cell area
     - Share
   * - ``lane_partition``
     - 3,301.9 um2
     - 1,508
     - 117.3 um2
     - 3.55%
   * - ``pingo_dil`` own cells
     - 3,446.3 um2
     - 1,739
     - 149.3 um2
     - 4.33%
   * - block, eight partitions and the top
     - 29,861.5 um2
     - 13,803
     - 1,087.7 um2
     - 3.64%


In release 1.0.1 the shares were 6.24% (2,633 cells) in the partition, 2.43% (1,124 cells) at the top and 5.77% in the block.

Every hold cell of the top is a BUFx2 or BUFx4 (RVT). In the partition 1,504 are, and four more (one BUFx2 and three BUFx3, LVT) were resized by a later repair. No delay cell was used. The flow repairs hold only at ends that miss, with a margin of 10 ps, because at the default the scan shift paths alone had taken over 2,000 buffers for 50 failing ends.

The clock cells that the structure added for hold are not hold cells and are not counted above: 14 fabric root delay buffers and 97 scan clock delay buffers (BUFx2, 8.1 um2) at the top, and 30 lockup latches in each partition (DLLx1, 6.6 um2). Counted in, the top's share would be 4.57% and the partition's 3.75%. The 32 clock gates of the register files (ICGx4, 9.8 um2), which take the place of release 1.0.1's 16 BUFx16f taps (5.1 um2), are clock gates of the design and are not counted as hold cells either (see Register file pins).

Where the cells went
--------------------

.. list-table:: Partition, 1,508 hold cells (release run of e06fe8a, ``make hold-groups`` at FF)
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Paths
     - Cells
     - Area (um2)
     - Of cell area
     - Binding mode
     - Least slack
   * - word and status outputs, shift budget
     - 711
     - 54.9
     - 1.66%
     - shift
     - +49.8
   * - scan SI between flops, lane tree
     - 440
     - 32.1
     - 0.97%
     - both
     - +12.0
   * - lane inputs to the ingress register
     - 278
     - 24.2
     - 0.73%
     - shift
     - +14.6
   * - configuration inputs
     - 38
     - 3.0
     - 0.09%
     - func
     - +10.1
   * - synchronizer first stages, core to lane
     - 15
     - 1.1
     - 0.03%
     - shift
     - +30.9
   * - scan SI between flops, core tree
     - 11
     - 0.8
     - 0.02%
     - both
     - +19.8
   * - last elements to the ``scan_out`` pins
     - 4
     - 0.3
     - 0.01%
     - shift
     - +55.5
   * - other paths within the lane tree
     - 1
     - 0.1
     - 0.00%
     - both
     - +26.3
   * - inside the reset synchronizers, not classed
     - 10
     - 0.8
     - 0.02%
     - \-
     - \-


``make hold-groups`` classes only the hold cells at the partition's top level. The ten inside ``u_lane_reset`` (7), ``u_core_reset``, ``u_core_reset_at_lane`` and ``u_lane_pin_reset`` (one each) are counted by the layout-targets check but not classed. The configuration capture, which took 849 cells in release 1.0.1, takes none. The word and status outputs took 711 against 640, and the lane inputs 278 against 422.

.. list-table:: Top, 1,739 hold cells (release run of e06fe8a, ``make hold-groups`` at FF)
   :header-rows: 1
   :widths: 40 10 12 12 13 13

   * - Paths
     - Cells
     - Area (um2)
     - Of cell area
     - Binding mode
     - Least slack
   * - ``scan_in`` ports to the first flop of each chain, shift budget
     - 862
     - 77.2
     - 2.24%
     - shift
     - +16.0
   * - 2:1 paths, ``fab_clk`` to ``core_clk``
     - 215
     - 17.5
     - 0.51%
     - shift
     - +40.0
   * - register file read data to the SRAM read registers (estimate)
     - 212
     - 17.0
     - 0.49%
     - both
     - +83.3
   * - decoder port registers to ``decP_data`` and ``decP_valid``
     - 176
     - 13.6
     - 0.39%
     - func
     - +56.6
   * - scan SI between top flops
     - 140
     - 12.3
     - 0.36%
     - both
     - +11.6
   * - 2:1 paths, ``core_clk`` to ``fab_clk``
     - 80
     - 6.5
     - 0.19%
     - func
     - +19.7
   * - fabric chains' last flops to their ``scan_out`` ports, shift budget
     - 45
     - 4.4
     - 0.13%
     - shift
     - +195.7
   * - partition ``scan_out`` pins to the ``scan_out`` ports (estimate)
     - 5
     - 0.4
     - 0.01%
     - shift
     - +164.6
   * - register file inputs (estimate)
     - 4
     - 0.3
     - 0.01%
     - both
     - +69.8


``make hold-groups`` puts the register file read data and the decoder outputs under "other", since neither is a group of its own. In release 1.0.1 neither took a cell, except 22 on read data paths of column 0 into decoder port 0. The files now take the tree three to five levels above their launching registers behind their gates, where release 1.0.1's taps took it three levels up. We have not traced which change of the clock arrivals made the read data and the decoder outputs short. The other groups grew too: the ``scan_in`` ports by 80 cells, the 2:1 paths by 130, the scan SI paths by 21 and the fabric chains' ``scan_out`` ports by 14. The AHB-Lite inputs, which took 2 cells, take none.

Least slack is the worst hold slack through any cell of the group, in the binding mode. Three groups are port budgets in shift, not paths between our own registers: the held word and status outputs of the partition, whose minimum output delay counts from the mean ``scan_clk`` arrival, the top's ``scan_in`` ports, whose minimum input delay does the same, and the top's ``scan_out`` ports, which the flow holds 100 ps past their budget. Together they hold 1.66% of the partition's area and 2.37% of the top's. The decoder outputs' budget in func adds 0.39% at the top.

Scan shift
==========

In shift every clock root (the top's core and fabric muxes and each partition's lane mux) passes ``scan_clk``, so every register is clocked by it, but through different trees: the top's core tree, the fabric tree, each partition's core tree behind its ``core_clk`` pin, and each partition's lane tree behind its ``scan_clk`` pin. Flat, the block's 29,612 registers see ``scan_clk`` with 265.2 ps of skew at SS and 144.2 ps at FF, and a partition's 3,211 alone with 124.4 ps and 74.0 ps (144.1 ps and 81.1 ps over the block in release 1.0.1).


The chains follow the trees:

* A partition has 16 chains of 199 or 200 flops. Fifteen of them enter the lane tree through a DLLx1 lockup latch on the core tree (at the head of fourteen chains, and after 154 core flops in one) and leave it through another at the chain's tail, on the lane tree, 30 latches in all. The sixteenth stays on the core tree.
* The top has 128 chains of 25 to 38 top flops on the core tree, each followed by one partition chain, and 8 chains of 33 or 34 flops on the fabric tree. The top has no lockup latch. A chain changes tree only inside a partition, where the tree is known.

.. list-table:: Worst hold slack in shift, ps (release run of e06fe8a, ``make hold-groups`` unless named)
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Paths
     - SS
     - TT
     - FF
     - Hold cells
   * - partition, SI within the core tree
     - +29.0
     - +17.2
     - +10.6
     - 11
   * - partition, SI within the lane tree
     - +41.6
     - +24.3
     - +10.7
     - 440
   * - partition, into a lockup latch
     - +45.0
     - +25.1
     - +17.0
     - 0
   * - partition, lockup latch to the next flop
     - +4,892.8
     - +4,913.4
     - +4,923.4
     - 0
   * - partition, ``scan_in`` pin to the first element
     - +87.0
     - +60.5
     - +42.4
     - 0
   * - partition, last element to the ``scan_out`` pin
     - +136.9
     - +84.3
     - +55.5
     - 4
   * - top, SI between top flops
     - +31.6
     - +19.4
     - +9.4
     - 140
   * - top, ``scan_in`` port to the first flop
     - +39.8
     - +33.5
     - +16.0
     - 862
   * - top, partition ``scan_out`` to the ``scan_out`` port (estimate, partition view)
     - +342.8
     - +233.9
     - +164.6
     - 5
   * - top, the fabric chains' last flops to their ``scan_out`` ports
     - +440.9
     - +285.2
     - +195.7
     - 45
   * - flat, every end (``make flat-timing``)
     - -31.7
     - -22.4
     - -17.5
     - 
   * - flat, decoder outputs (``make flat-timing``)
     - not timed
     - not timed
     - not timed
     - 


``make lane-pins``, which gave the flat figures of the ``scan_out`` ports in release 1.0.1, was not run on release 1.1's layouts.

The lockup latches took the tree changes out of the repair. A latch passes its data while its own tree's clock is low, so the hop behind it has half a shift period of hold margin, and the hop into it meets hold at +17.0 ps at FF with no cell (release run of e06fe8a).

The hop of a chip chain from the top's core tree into a partition has no hold check at the top's sign-off, because the partition's view carries no hold arc at its ``scan_in`` pins. Flat timing judges it. Flat, a partition's ``scan_clk`` and ``core_clk`` pins both bring the shift clock to constraints that take ``scan_clk`` at both pins at the same time. The ``core_clk`` pin hangs on the top's core tree behind the core mux, while the ``scan_clk`` pin is a leaf of the short ``scan_clk`` tree. The top therefore puts BUFx2 delay buffers in front of each partition's ``scan_clk`` pin until that pin leads the ``core_clk`` pin by no more than 40 ps at FF. The lead serves the paths from the core tree into the lane trees, a lane reset's removal among them, and the paths back have the margin to give it. In release 1.0.1 the partitions' ``scan_clk`` pins sat behind 3 to 8 buffers each, 40 in all, with leads of 30.3 to 39.4 ps in the flow's measurement after the tree and 11.4 to 37.6 ps at FF in flat timing after routing (the middle of early and late arrival at each pin), and no end inside the partitions missed at any corner.

In the release run of e06fe8a the pins sit behind 7 to 16 buffers each, 97 in all, with leads of 30.6 to 39.8 ps after the tree. After routing, flat timing finds these leads at FF:

.. list-table:: Lead of each partition's ``scan_clk`` pin over its ``core_clk`` pin in shift at FF, ps (release run of e06fe8a)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Partition
     - Buffers
     - After the tree (flow)
     - ``core_clk`` pin, early / late (flat)
     - ``scan_clk`` pin, early / late (flat)
     - Lead (flat)
     - Flat misses
   * - ``u_lane0``
     - 8
     - 30.6
     - 257.6 / 304.8
     - 245.0 / 278.2
     - 19.6
     - none
   * - ``u_lane1``
     - 7
     - 31.7
     - 256.8 / 304.0
     - 240.5 / 273.7
     - 23.3
     - none
   * - ``u_lane2``
     - 13
     - 39.8
     - 309.8 / 370.2
     - 289.5 / 328.4
     - 31.1
     - lockup latches, from the top
   * - ``u_lane3``
     - 14
     - 32.9
     - 309.7 / 370.1
     - 293.2 / 331.9
     - 27.4
     - none
   * - ``u_lane4``
     - 12
     - 33.9
     - 302.1 / 360.7
     - 273.0 / 309.0
     - 40.4
     - lane to core
   * - ``u_lane5``
     - 12
     - 31.5
     - 302.3 / 360.9
     - 274.1 / 310.8
     - 39.2
     - lane to core
   * - ``u_lane6``
     - 15
     - 35.7
     - 306.8 / 367.2
     - 308.1 / 349.7
     - 8.1
     - core to lane
   * - ``u_lane7``
     - 16
     - 36.4
     - 307.0 / 367.5
     - 310.7 / 352.1
     - 5.9
     - core to lane, lane inputs


The flow sets each lead on placement parasitics after the tree, and flat timing after routing finds them 30.6 ps lower to 7.7 ps higher. Where a lead fell under about 10 ps, the paths from the core tree into the lane tree miss hold: a lane reset's removal from the clock monitor, the enable synchronizer and the FIFO's read-ready synchronizer, in ``u_lane6`` and ``u_lane7`` at every corner, by up to 31.7 ps at SS. Where it rose to 40 ps, the FIFO's reads and the write-ready synchronizer miss at FF by up to 2.5 ps. In ``u_lane2`` the hop from the top's last chain flop into three lockup latches misses at FF by up to 17.5 ps, in func as well as in shift. ``make flat-timing`` of this run therefore fails, with 7, 8 and 17 ends missing in shift at SS, TT and FF and 3 in func at FF, all inside the partitions. The repairs at the top do not see these ends, because the partition's views carry no hold arc at their inner paths nor at the ``scan_in`` pins.

The ``scan_out`` ports' minimum output delay counts from the mean ``scan_clk`` arrival at the registers. The top's sign-off takes that mean over the top's own registers, and flat timing over every register, most of which sit inside the partitions behind the lane trees. The flat reference is therefore later and the ports' hold harder, most of all for the fabric chains, whose last flops sit early on the fabric tree. At the release run of 8b6ef95 the repairs worked to the sign-off's reference. There ``scan_out[129]``, from ``u_register_file.marker[90]``, met hold at the sign-off by +62.9 ps at FF and +96.4 ps at TT, but missed flat by 19.0 ps at FF and 6.9 ps at TT, so that run's ``make flat-timing`` failed.

The top's repairs now hold every ``scan_out`` port 100 ps past the top's own reference in shift. The flow's scenes add a minimum output delay of -100 ps from the mean arrival at the top's registers, which covers the 81.9 ps by which the flat figure at FF lay below the sign-off's. The committed constraints, and so the sign-off, keep the specification's budget. In release 1.0.1 ``scan_out[129]`` was the worst of the fabric chains' ports. It met hold at the sign-off by +391.3, +260.6 and +183.8 ps at SS, TT and FF, and flat by +274.4, +176.0 and +107.4 ps, so the flat margin at FF lay 76.4 ps below the sign-off's. The eight ports took 31 hold cells (2.6 um2) for it, and the worst ``scan_out`` port flat was a partition chain's, ``scan_out[99]``, at +79.7 ps at FF.

In the release run of e06fe8a ``scan_out[129]``, now from ``u_register_file.marker[31]``, is again the fabric chains' worst port at the sign-off, by +440.9, +285.2 and +195.7 ps at SS, TT and FF, and the eight ports took 45 hold cells (4.4 um2). The partition chains' ports meet it by +342.8, +233.9 and +164.6 ps on the partition's view (estimate), and five hold cells stand on them. Their flat figures were not measured, but no ``scan_out`` port is among the ends that flat timing finds missing.


The shift constraints bound the decoder outputs with a maximum delay and no hold check, because the tester does not strobe them while the chains shift. Their window would count from the same mean as the ``scan_out`` ports.

Shift also times the D pins, whose hold checks do not depend on ``scan_en``. Those checks stand for the capture pulse on ``scan_clk``, which no mode of its own times. This is why the crossings below need cells in shift. The D pins of the partition's lane configuration registers are the one group left out (see Configuration capture).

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

In the release run of e06fe8a the flow's measurement after the tree left -42.0 to -71.7 ps at FF at the leaf. Three files took the tree three levels up, ten four levels and three five levels, which left +26.3 to +79.9 ps. After routing four hold cells have their worst path into a register file (see below).


.. list-table:: Register file inputs, worst hold slack, ps (release run of e06fe8a, ``make hold-groups``; estimates)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Mode
     - SS
     - TT
     - FF
     - Hold cells
   * - func
     - +102.0
     - +52.5
     - +24.0
     - 4
   * - shift
     - +102.0
     - +52.5
     - +24.0
     - (the same)


The worst path at FF runs from the write stage's data register of column 6 to ``wdata_in`` of the high file of column 6, with the register clocked at 231.5 ps and the file at 234.5 ps in func. Four hold cells have their worst path into a file, on the read address of the high file of column 5.

2:1 paths between ``core_clk`` and ``fab_clk``
==============================================

``fab_clk`` is ``core_clk`` divided by two with its rising edges aligned at our pins, and the paths between the two are timed both ways: 104 ends from the core side into the AHB-Lite registers (``u_register_file``) and 39 ends from those registers into the configuration sweep.

The fabric tree, which clocks 269 registers, is short beside the core tree. Fourteen BUFx2 buffers between the fabric port buffer and the fabric mux (13 in release 1.0.1) hold it back until the fabric-facing core registers and the fabric registers are clocked together: in the flow's measurement after the tree, the fabric registers come 16.5 ps after the 84 fabric-facing core registers at SS and 4.1 ps before them at FF (15.9 ps and 4.5 ps in release 1.0.1). The buffers stand on the functional side of the mux, so in shift the fabric tree is again ahead of the core tree, and the 2:1 paths from the fabric side take their hold cells there.

.. list-table:: 2:1 paths, worst hold slack, ps (release run of e06fe8a, ``make hold-groups``)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Paths
     - SS
     - TT
     - FF
     - Hold cells
   * - ``core_clk`` to ``fab_clk``, func
     - +41.7
     - +25.9
     - +18.3
     - 80, bound here
   * - ``fab_clk`` to ``core_clk``, func
     - +234.0
     - +145.9
     - +82.0
     - 
   * - ``core_clk`` to ``fab_clk`` paths, shift
     - +123.1
     - +83.7
     - +61.9
     - 
   * - ``fab_clk`` to ``core_clk`` paths, shift
     - +161.6
     - +92.6
     - +40.0
     - 215, bound here


On the worst paths at FF in func, the core register launches at 206.2 ps and the fabric register captures at 256.6 ps (core to fabric), and the fabric register launches at 222.4 ps against a capture at 288.8 ps (fabric to core). In shift the fabric side launches at 298.1 ps and the core side captures at 422.4 ps.

Setup on the same paths is +302.6 ps (core to fabric) and +310.7 ps (fabric to core) at SS. The chip clock generator therefore has a window that hold sets at FF: at our pins, the rising edge of ``fab_clk`` may come up to 82.0 ps before that of ``core_clk`` and up to 18.3 ps after it. In release 1.0.1 the window was 65.1 ps before and 14.7 ps after. The integration notes carry this requirement to the chip.


Crossings between the lane and core trees
=========================================

In ``func``, every path between a partition's ``lane_clk`` and ``core_clk`` ends at a synchronizer's first stage, at a register qualified by one, or at a reset synchronizer, and is bounded with ``set_max_delay -ignore_clock_latency`` and no hold check. The FIFO's Gray pointers and the qualified reads carry the correctness, so these crossings take no hold cells in ``func``.

In ``shift`` both trees run from ``scan_clk`` and the same paths are timed as paths of one clock. The lane tree is rooted at its mux in the middle of the partition and reached from the ``scan_clk`` pin, the core tree from the ``core_clk`` pin. Under ``scan_clk`` at FF the lane registers are clocked later than the core registers: on the worst synchronizer path from the core side the lane's first stage captures at 144.2 ps against a launch at 58.0 ps, and on the worst FIFO read a FIFO entry launches at 116.5 ps against a capture at 70.7 ps in the register that reads it (release run of e06fe8a, ``make hold-groups``).

.. list-table:: Crossing paths in shift, worst hold slack, ps (release run of e06fe8a, ``make hold-groups``)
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
     - +159.9
     - +107.9
     - +77.1
     - 0
   * - configuration shadow to the lane registers, core to lane
     - 150
     - untimed
     - untimed
     - untimed
     - 0 (849 in release 1.0.1)
   * - synchronizer first stages, lane to core
     - 7
     - +152.7
     - +106.0
     - +77.0
     - 0
   * - synchronizer first stages, core to lane
     - 2
     - +119.4
     - +63.4
     - +30.9
     - 15
   * - clock monitor to the lane reset synchronizer (removal)
     - 2
     - +108.0
     - +57.8
     - +31.5
     - not classed (7 in ``u_lane_reset``)


These are the partition's own sign-off figures, whose clocks start at the partition's pins. Flat, with the top's trees in front of the pins, the core-to-lane rows miss in ``u_lane6`` and ``u_lane7`` and the lane-to-core rows in ``u_lane4`` and ``u_lane5`` (see Scan shift).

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

Inside the partition, the 129 lane inputs meet their budget (input delay counted from the mean clock arrival at the lane registers) with 278 hold cells, about two a pin, against 422 in release 1.0.1.

.. list-table:: Lane inputs, worst hold slack, ps (release run of e06fe8a)
   :header-rows: 1
   :widths: 52 12 12 12

   * - Where
     - SS
     - TT
     - FF
   * - partition sign-off, func (``make hold-groups``)
     - +60.4
     - +35.2
     - +18.3
   * - partition sign-off, shift (``make hold-groups``)
     - +51.5
     - +31.4
     - +14.6
   * - top sign-off, func, against the partition's views (estimate)
     - -145.4
     - -114.0
     - -102.8
   * - top sign-off, shift, against the partition's views (estimate)
     - -115.0
     - -72.1
     - -49.4
   * - flat, func (``make flat-timing``, worst end of the lane trees)
     - +42.1 or more
     - +24.7 or more
     - +11.1 or more
   * - flat, shift (``make flat-timing``)
     - met
     - met
     - -2.4 (``lane7_valid``)


``make lane-pins`` was not run on release 1.1's layouts, so the flat rows give the worst end of each lane tree in func, which bounds the lane pins from below, and the failing ends in shift. In release 1.0.1 the flat figures were +129.9, +92.2 and +61.4 ps in func and +31.1, +20.8 and +8.1 ps in shift, and the top's sign-off missed by up to 26.0 ps in shift.

The top keeps the nets from its lane ports to the partition pins out of every repair. Its sign-off counts the lane ports' budget from the ``lane_clk`` ports, since all the registers behind them sit inside the partitions, and the partition's view carries its own lane tree into the hold arc. Flat, with the budget counted from the ingress registers, the lane pins meet hold in func. In shift ``lane7_valid`` and ``lane7_data[55]`` miss by 2.4 and 2.3 ps at FF, because partition 7's lane tree now comes latest (see Scan shift). The lane-pin record in ``runs/`` sets the three paths side by side for release 1.0.1.

What this leaves
================

* Both levels are inside the budget: 3.55% in the partition and 4.33% at the top. The partition has 212.9 um2 (6.45 points) left, the top 195.3 um2 (5.67 points).
* The four places named in the specification together take 466 of the partition's classed cells (scan SI and the synchronizer crossings) and 439 of the top's (register file inputs, 2:1 paths, scan SI). The rest of both budgets went to port budgets and to the register files' outputs: the partition's lane and configuration inputs (316 cells), and in shift the partition's held outputs (711) and ``scan_out`` pins (4), the top's ``scan_in`` ports (862) and ``scan_out`` ports (50), the top's decoder outputs in func (176) and the read data from the register files (212).
* Flat timing misses hold inside the partitions, and ``make flat-timing`` of the release run of e06fe8a fails: by up to 31.7 ps at SS, 22.4 ps at TT and 17.5 ps at FF in shift, and 17.5 ps at FF in func, on the lane trees of partitions 6 and 7, the core sides of partitions 4 and 5, the lane inputs of partition 7 and three lockup latches of partition 2 (see Scan shift). In release 1.0.1 it passed, with +8.2 ps at FF in func and +8.1 ps at FF in shift at worst. These misses must be closed before the block can be signed off. Neither the top's sign-off nor the partition's sees them.
* The capture pulse in scan is timed only through the D-pin checks of the shift mode, at the shift clock's period, and not at all into the partition's lane configuration registers.

