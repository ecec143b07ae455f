Runs
====

One row per run that reached a stage worth keeping. Slacks are in ps at the
slow corner unless a column says otherwise; hold is at the fast corner. A dash
means the run did not reach that figure. The records beside this table give
the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (clock)
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - first synthesis
     - 730887c
     - lane_partition
     - synthesis
     - estimate met
     - 0
     - \-
     - \-
     - \-
     - 2,755
   * - first top placement
     - 4639427
     - pingo_dil
     - trial global route
     - -258.5 (core_clk)
     - -3,253
     - \-
     - 370 edges
     - \-
     - 3,314
   * - partition at 58%
     - 7172ebc
     - lane_partition
     - placement
     - -6.8 (lane_clk)
     - -6.8
     - \-
     - \-
     - \-
     - 3,176
   * - macros turned R90, column state
     - 8920663
     - pingo_dil
     - trial global route
     - -143.3 (core_clk)
     - -498.8
     - \-
     - 12 edges
     - \-
     - 3,134
   * - configuration bus stages, port strips
     - 00231f2
     - pingo_dil
     - trial global route
     - +7.5 (core_clk)
     - 0
     - \-
     - 19 edges
     - \-
     - \-
   * - partition to GDS, whole sign-off
     - 1cb70c8
     - lane_partition
     - GDS and views
     - +54.8 (core_clk)
     - 0
     - +10.3
     - 0
     - 0
     - 3,391
   * - first routed top, whole sign-off
     - b73cd92
     - pingo_dil
     - GDS
     - +100.6 (core_clk)
     - 0
     - -168 (lane inputs, SS)
     - \-
     - 5,338 router markers
     - 3,473
   * - top clean rebuild, files upright
     - 7a4cb0f
     - pingo_dil
     - GDS
     - +100.6 (core_clk, flow)
     - 0
     - \-
     - 431 tracks
     - 16 router markers
     - 3,721
   * - release, partition whole sign-off
     - 7a4cb0f
     - lane_partition
     - GDS and views
     - +54.8 (core_clk)
     - 0
     - +10.3
     - \-
     - 0
     - 3,391
   * - release, top whole sign-off
     - 94ae19d
     - pingo_dil
     - GDS
     - -31.3 (core_clk)
     - -140.6
     - -175 (lane pins, SS)
     - 431 tracks
     - 0 router markers, DRC 0 on the corrected GDS
     - 3,509
   * - flow timing against sign-off
     - 54f6696
     - lane_partition
     - finished and views
     - +56.3 (core_clk)
     - 0
     - +11.7
     - 0
     - 0 router markers
     - 3,391
   * - flow timing against sign-off
     - 54f6696
     - pingo_dil
     - finished, no GDS
     - +53.2 (core_clk)
     - 0
     - -119 (lane pins); +9.1 elsewhere
     - 120 edges
     - 0 router markers
     - 3,763
   * - ECO stage on the release databases
     - 956ade3
     - pingo_dil
     - ECO and fill
     - +10.4 (core_clk)
     - 0
     - -175 (lane pins, SS)
     - \-
     - 0 router markers
     - 3,511
   * - crossbar repair at placement (A)
     - b6aaf37
     - pingo_dil
     - GDS
     - +66.7 (core_clk)
     - 0
     - -154 (lane pins, SS)
     - \-
     - 0 router markers
     - 3,453
   * - A with a placement margin of 50 ps (B)
     - b6aaf37
     - pingo_dil
     - GDS
     - +18.2 (core_clk)
     - 0
     - -153 (lane pins, SS)
     - \-
     - 0 router markers
     - 3,701
   * - B with the rules in the scenes (C)
     - b6aaf37
     - pingo_dil
     - GDS
     - +87.6 (core_clk)
     - 0
     - -149 (lane pins, SS)
     - \-
     - 0 router markers
     - 3,373
   * - A with the rules in the scenes and tree (D)
     - b6aaf37
     - pingo_dil
     - GDS
     - +74.9 (core_clk)
     - 0
     - -175 (lane pins, SS)
     - \-
     - 0 router markers
     - 3,438
   * - current flow with the placement repair (E)
     - 42ac8f3
     - pingo_dil
     - GDS
     - +63.2 (core_clk)
     - 0
     - -147 (lane pins, SS)
     - \-
     - 0 router markers
     - 3,489
   * - current flow without it (F)
     - cf5c3c6
     - pingo_dil
     - GDS
     - +22.2 (core_clk)
     - 0
     - -167 (lane pins, SS)
     - \-
     - 0 router markers
     - 3,971
   * - release run of 8b6ef95
     - 8b6ef95
     - lane_partition
     - GDS and views, whole sign-off
     - +56.3 (core_clk)
     - 0
     - +11.7
     - \-
     - 0
     - 3,391
   * - release run of 8b6ef95
     - 8b6ef95
     - pingo_dil
     - GDS, whole sign-off
     - +63.2 (core_clk)
     - 0
     - -103.9 (lane pins); flat shift -19.0 (scan_out[129])
     - \-
     - 0 router markers, DRC pass
     - 3,489
   * - scan-output hold margin, ECO to its aim
     - e578132
     - pingo_dil
     - GDS and flat timing
     - +16.4 (core_clk, flow)
     - 0
     - flat +8.1 (shift)
     - \-
     - 0 router markers
     - 3,821
   * - release 1.0, release run of 83848b5
     - 83848b5
     - lane_partition
     - GDS and views, whole sign-off
     - +56.3 (core_clk)
     - 0
     - +11.7
     - \-
     - 0
     - 3,391
   * - release 1.0, release run of 83848b5
     - 83848b5
     - pingo_dil
     - GDS, whole sign-off
     - +29.6 (core_clk)
     - 0
     - -100.0 (lane pins); flat +8.1
     - \-
     - 0 router markers, DRC pass
     - 3,821
   * - release 1.0.1, release run of a5ced25
     - a5ced25
     - lane_partition
     - GDS and views, whole sign-off, hand-off
     - +56.3 (core_clk)
     - 0
     - +11.7
     - \-
     - 0
     - 3,391
   * - release 1.0.1, release run of a5ced25
     - a5ced25
     - pingo_dil
     - GDS, whole sign-off, hand-off
     - +29.6 (core_clk)
     - 0
     - -100.0 (lane pins); flat +8.1
     - \-
     - 0 router markers, DRC pass
     - 3,821
   * - top area, one mask tie a file, no crosstalk cures
     - 65c51ad
     - pingo_dil
     - GDS, sign-off of slack, electrical and routing
     - +69.1 (core_clk)
     - 0
     - -108.7 (lane pins); +9.4 besides
     - \-
     - 0 router markers
     - 3,364
   * - register file clock gates, partition of release 1.0.1
     - 987628f
     - pingo_dil
     - GDS, sign-off of slack, clocks, electrical, power and more
     - +35.5 (core_clk)
     - 0
     - -115.4 (lane pins); met besides
     - \-
     - 0 router markers
     - 3,900

   * - configuration capture's shift hold check dropped
     - f4c59a6
     - lane_partition
     - GDS and views, whole sign-off
     - +34.7 (core_clk)
     - 0
     - +10.2
     - \-
     - 0
     - 3,325

   * - correlator stopped in LOCKED
     - 367ac93
     - lane_partition
     - GDS and views, whole sign-off
     - +50.7 (lane_clk)
     - 0
     - +10.2
     - \-
     - 0
     - 3,392

   * - integration of release 1.1
     - e06fe8a
     - lane_partition
     - GDS and views, whole sign-off
     - +41.4 (lane_clk)
     - 0
     - +10.1
     - \-
     - 0
     - 3,302

   * - integration of release 1.1
     - e06fe8a
     - pingo_dil
     - GDS, sign-off of slack, electrical, power, clocks, routing; flat timing fails
     - +71.5 (core_clk)
     - 0
     - -102.8 (lane pins); flat -31.7 (shift, SS)
     - \-
     - 0 router markers
     - 3,446

   * - power recovery after the repair on global routes
     - 6c36ac7
     - pingo_dil
     - detailed route stopped at 250 violations
     - \-
     - \-
     - \-
     - 271 edges
     - 250 router markers
     - \-

   * - scan_clk chains trimmed to a 30 ps lead
     - ab9a568
     - pingo_dil
     - GDS, flat timing
     - \-
     - \-
     - flat -14.8 (FF)
     - \-
     - \-
     - 3,451

   * - release 1.1, release run of e06fe8a
     - e06fe8a
     - lane_partition
     - GDS and views, whole sign-off, hand-off
     - +41.4 (lane_clk)
     - 0
     - +10.1
     - \-
     - 0
     - 3,302

   * - release 1.1, release run of e06fe8a
     - e06fe8a
     - pingo_dil
     - GDS, whole sign-off, hand-off; flat timing fails
     - +71.5 (core_clk)
     - 0
     - -102.8 (lane pins); flat -31.7 (shift, SS)
     - \-
     - 0 router markers, DRC pass
     - 3,446

   * - 1.1.1 layout 1: scan_clk pins on the core_clk pins' leaves
     - uncommitted, before 2025a0b
     - pingo_dil
     - GDS, flat timing
     - flat -245.9 (decoder ports, SS)
     - \-
     - flat +5.7 (FF)
     - \-
     - \-
     - 3,394

   * - 1.1.1 layout 2: lane_clk pin on the partition's north edge
     - 0d360fc, from its working tree
     - both
     - GDS, flat timing; partition power check fails
     - flat +9.8 (partition core_clk)
     - 0
     - flat +4.4 (FF)
     - \-
     - \-
     - 3,329 / 3,399

   * - 1.1.1 layout 3: a clock gate on each partition's scan_clk pin
     - uncommitted, before 811e4f2
     - both
     - GDS, flat timing
     - flat +9.8 (partition core_clk)
     - 0
     - flat -1.0 (lane7_data[75], shift, FF)
     - \-
     - \-
     - 3,329 / 3,325

   * - 1.1.1 layout 4: lane input hold left out in shift
     - uncommitted, before 07aa32b
     - both
     - GDS; flat timing stopped on get_pins
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,328 / 3,486

   * - 1.1.1 layout 5: release layout, constraints check fails on a crossing
     - uncommitted, before 682b2a0
     - both
     - GDS, flat timing, constraints check
     - flat +9.9 (partition core_clk)
     - 0
     - flat +10.6 (FF)
     - \-
     - \-
     - 3,305 / 3,416

   * - release 1.1.1, release run of 682b2a0
     - 682b2a0
     - lane_partition
     - GDS and views, whole sign-off, hand-off
     - +27.5 (core_clk)
     - 0
     - +10.1
     - \-
     - 0
     - 3,305

   * - release 1.1.1, release run of 682b2a0
     - 682b2a0
     - pingo_dil
     - GDS, whole sign-off, hand-off; flat timing passes
     - +85.4 (core_clk)
     - 0
     - -126.1 (lane pins, func, SS); flat +10.6 (FF)
     - \-
     - 0 router markers, DRC pass
     - 3,416

   * - 1.1.2 integration build of 4219122: the three RTL mends, release 1.1.1's benches
     - 4219122
     - lane_partition / pingo_dil
     - GDS, whole sign-off of both levels, own checks; DEFs equal to the release run's
     - +38.9 / +120.2 (core_clk)
     - 0
     - +10.3 / -134.2 (lane pins, func, SS); flat +10.2 (FF)
     - \-
     - 0
     - 3,322 / 3,446

   * - release 1.1.2, release run of b4a690d
     - b4a690d
     - lane_partition
     - GDS and views, whole sign-off, hand-off
     - +38.9 (core_clk)
     - 0
     - +10.3
     - \-
     - 0
     - 3,322

   * - release 1.1.2, release run of b4a690d
     - b4a690d
     - pingo_dil
     - GDS, whole sign-off, hand-off; flat timing passes
     - +120.2 (core_clk)
     - 0
     - -134.2 (lane pins, func, SS); flat +10.2 (FF)
     - \-
     - 0 router markers, DRC pass
     - 3,446
