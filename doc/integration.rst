===========================
Pingo-DIL integration notes
===========================

Pingo-DIL comes to chip integration as one hard block, ``pingo_dil``, of 521.856 x 174.96 um in ASAP7. It stands between the eight lane equalizers on its south side and the four inner decoders on its north side, with its register interface on the west side towards the fabric. The chip carries four copies, each with its own marker pattern. Inside, eight copies of the hardened ``lane_partition`` stand along the south edge, and the top holds the 16 register files, the crossbar and the registers. The decoder ports have no back-pressure and the AHB-Lite slave has no wait states. The ports and the registers are specified in the interface document.

The block is handed off as release 1.1.2, commit b4a690d. Its release run is ``make signoff`` from a clean checkout of that commit, with ``make hold-groups``, ``make lane-pins`` and the hand-off in it. Figures named as the release run of b4a690d come from that run, and figures of earlier releases are named by their release runs (release 1.1.1: 682b2a0; release 1.1: e06fe8a; release 1.0.1: a5ced25, whose release run built the same layouts as the release run of 83848b5). Each table names its source. The block is not signed off (see What is not signed off).

Release 1.1.2
=============

Release 1.1.2 mends three faults of release 1.1.1's RTL. Nothing changed at the ports: their names, sides, places on the edges, budgets and timing in cycles are those of release 1.1.1, as are the outline, the floorplan, the supply wires and the M7 reservation. For integration the following changed:

* A lane clock absence of any length now restarts the lane's FIFO, and the block realigns once the clock is back. In release 1.1.1 a stop of about 16 ns, which the clock monitor finds absent for a single core cycle, could leave the FIFO closed for good, with the block in ALIGNING and every lane locked and present.
* A row is issued in the cycle after the write of its last word, whatever the other lanes show. In release 1.1.1 two lanes that each held exactly one unread word while every lane paused could keep a complete row, and every row after it, inside until one of them wrote again.
* A core reset returns every partition's configuration copy to the registers' reset values. After a core reset with the registers away from their reset values, a lane is enabled at the end of the second sweep at the earliest, as the specification's Configuration sweep gives; in release 1.1.1 it could be enabled a sweep earlier.
* The window for ``fab_clk``'s rising edge at our pin is 26.8 ps early to 11.2 ps late at FF, against release 1.1's 82.0 and 18.3 ps (see ``fab_clk`` and ``core_clk``). Release 1.1.1 rebuilt the core tree and the fabric root delay and gave no figure of its own.
* Both layouts are new, and so are every view and abstract.

.. list-table:: Release 1.1.2 against release 1.1.1 (sign-off, flat timing and layout-targets check; release runs of b4a690d and 682b2a0)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1.1
     - Release 1.1.2
   * - flat timing across the hierarchy, both modes, SS, TT and FF
     - met: hold +10.6 ps (FF), setup +9.9 ps (SS, in the partition)
     - met: hold +10.2 ps (FF), setup +21.8 ps (SS, in the partition)
   * - block power at TT on the workload
     - 165.6 mW
     - 166.1 mW
   * - partition power at TT on the workload
     - 3.907 mW
     - 3.949 mW
   * - top and partition standard-cell area
     - 3,415.8 and 3,305.2 um2
     - 3,445.7 and 3,321.8 um2
   * - setup slack at SS, top and partition sign-off
     - +85.4 and +27.5 ps
     - +120.2 and +38.9 ps
   * - hold cells, top and partition
     - 3.17% and 4.06%
     - 3.61% and 3.82%
   * - core insertion and skew through the hierarchy, SS
     - 461.2 and 43.0 ps
     - 449.6 and 67.0 ps
   * - lane insertion through the hierarchy, SS and FF
     - 296.2 to 322.1 and 171.9 to 184.7 ps
     - 311.9 to 318.7 and 178.5 to 181.8 ps
   * - a partition's ``scan_clk`` pin less its ``core_clk`` pin in shift, FF
     - +15.1 to +15.9 ps
     - +13.3 to +14.0 ps
   * - static drop on VDD, top and partition
     - 1.42% and 0.747%
     - 1.59% and 0.654%
   * - top's sign-off at the lane pins
     - hold read as missed in func alone (``tool:`` row)
     - the same

Release 1.1.1
=============

Release 1.1.1 restores hold across the hierarchy, which flat timing of release 1.1 missed in shift inside four partitions, at a chain hop into a partition in both modes and at two lane pins in shift. Nothing changed at the ports: their names, sides, places on the edges, budgets and timing in cycles are those of release 1.1, as are the outline, the floorplan, the supply wires and the M7 reservation. For integration the following changed:

* Each partition's ``scan_clk`` pin takes the top's muxed core clock, through a clock gate of its own that opens in scan mode, instead of the ``scan_clk`` port through a chain of delay buffers. In shift the partition's two clock pins share the core tree up to one leaf; in func the pin is held low. The ``scan_clk`` port now feeds the two clock muxes of the top alone. The chip's tester sees ``scan_clk`` as before.
* The partition's ``lane_clk`` pin moved from its south edge to its north edge, beside the top's port buffer. The ``lane_clkI`` ports stay where they were. The lane clock now crosses the partition once, and the lane insertion through the hierarchy fell from 336.2 to 348.0 ps at SS to 296.2 to 322.1 ps (171.9 to 184.7 ps at FF), so the lane registers inside the block are clocked 25 to 51 ps earlier at SS than in release 1.1, lane by lane at the latest register (flat timing with each release's own scripts). The lane ports' budget still counts from their mean arrival (see The lane clocks and the lane data), so an equalizer matched to release 1.1's lane insertion must be matched again.
* The partition's timing views keep the hold and setup checks at ``scan_in``, so the top's sign-off times every chain hop into a partition.
* In shift, the lane inputs are bounded like asynchronous pins at both levels, with no hold check: they reach only D pins that ``scan_en`` = 1 deselects. A capture pulse is therefore not timed from the lane inputs, which the tester holds steady through every pattern, the capture included.
* The partition's layout is new, and so are its views and abstract, which every hand-off view of the top reads.

.. list-table:: Release 1.1.1 against release 1.1 (sign-off, flat timing and layout-targets check; release runs of 682b2a0 and e06fe8a)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.1.1
   * - flat timing across the hierarchy, both modes, SS, TT and FF
     - hold missed: -31.7 ps (shift, SS), -17.5 ps (FF, both modes)
     - met: hold +10.6 ps (FF), setup +9.9 ps (SS, in the partition)
   * - block power at TT on the workload
     - 166.1 mW
     - 165.6 mW
   * - partition power at TT on the workload
     - 3.966 mW
     - 3.907 mW
   * - top and partition standard-cell area
     - 3,446.3 and 3,301.9 um2
     - 3,415.8 and 3,305.2 um2
   * - setup slack at SS, top and partition sign-off
     - +71.5 and +41.4 ps
     - +85.4 and +27.5 ps
   * - hold cells, top and partition
     - 4.33% and 3.55%
     - 3.17% and 4.06%
   * - core insertion and skew through the hierarchy, SS
     - 466.4 and 62.7 ps
     - 461.2 and 43.0 ps
   * - lane insertion through the hierarchy, SS and FF
     - 336.2 to 348.0 and 198.1 to 204.4 ps
     - 296.2 to 322.1 and 171.9 to 184.7 ps
   * - a partition's ``scan_clk`` pin less its ``core_clk`` pin in shift, FF
     - -40.4 to -5.9 ps
     - +15.1 to +15.9 ps
   * - static drop on VDD, top and partition
     - 1.28% and 0.886%
     - 1.42% and 0.747%
   * - top's sign-off at the lane pins
     - hold read as missed in func and shift (``tool:`` row)
     - hold read as missed in func alone (``tool:`` row)

Release 1.1
===========

Release 1.1 recovers power and area. The ports, registers and their timing in cycles are those of release 1.0.1, and the outline, pins, floorplan, supply wires and M7 reservation are unchanged. For integration the following changed:

* Each register file's ``wclk`` and ``rclk`` are clocked through a clock gate of their own (ICGx4 beside the pin) on the enable that the file samples, so the files are clocked only in the cycles in which they write or read. The gates' test enable is ``scan_en``, so in shift every file is clocked as before. The files' clock now arrives later, at 382.5 ps at SS at the latest (see Clocks).
* The partition's marker correlator is stopped in LOCKED between expected markers. Lock, alignment and every port behave cycle by cycle as before.
* The partition's shift constraints no longer time hold into its 150 lane configuration registers, which take only SI in shift. A capture pulse is not timed into them either, so a test pattern whose capture writes a configuration shadow word and opens the lane's capture gate at once must take the lane copy as unknown (see Scan).
* At the top, the router cures no crosstalk and the repair on extracted wires after routing mends setup and hold alone, and each register file takes one tie for its 64 write mask pins.
* The partition's layout is new, and so are its views, which the top's layout and every hand-off view of the top read.

.. list-table:: Release 1.1 against release 1.0.1 (sign-off and layout-targets check; release runs of e06fe8a and a5ced25)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Release 1.1 goal
   * - block power at TT on the workload
     - 242.0 mW
     - 166.1 mW
     - at most 229.9 mW
   * - partition power at TT on the workload
     - 11.04 mW
     - 3.966 mW
     - at most 10.71 mW
   * - top standard-cell area
     - 3,820.6 um2
     - 3,446.3 um2
     - at most 3,440 um2, missed
   * - partition standard-cell area
     - 3,391.2 um2
     - 3,301.9 um2
     - at most 3,290 um2, missed
   * - top repair buffers
     - 10,535
     - 7,623
     - at most 5,268, not reached
   * - setup slack at SS, top and partition sign-off
     - +29.6 and +56.3 ps
     - +71.5 and +41.4 ps
     - at least +10 ps
   * - hold cells, top and partition
     - 2.43% and 6.24%
     - 4.33% and 3.55%
     - under 10%


Clocks
======

.. list-table:: Clock pins and the insertion behind them (release run of b4a690d, flat timing across the hierarchy, ``make flat-timing``)
   :header-rows: 1
   :widths: 14 12 22 13 13 13 13

   * - Pin
     - Frequency
     - Source
     - Registers
     - Insertion SS
     - Insertion FF
     - Skew SS / FF
   * - ``core_clk``
     - 1.0 GHz
     - core PLL
     - 6,575
     - 449.6 ps
     - 276.2 ps
     - 67.0 / 49.1 ps
   * - ``core_clk``, register files
     -
     -
     - 16
     - 382.4 ps
     - 230.5 ps
     - 110.3 / 71.0 ps
   * - ``fab_clk``
     - 500 MHz
     - chip clock generator, ``core_clk`` divided by two
     - 269
     - 412.7 ps
     - 240.2 ps
     - 2.9 / 2.8 ps
   * - ``lane_clk0`` to ``lane_clk7``
     - 830.08 MHz +/-100 ppm
     - clock recovery of each lane
     - 2,846 each
     - 311.9 to 318.7 ps
     - 178.5 to 181.8 ps
     - 16.5 / 13.4 ps
   * - ``scan_clk``, in shift
     - 100 MHz
     - tester
     - 29,612
     - 672.0 ps
     - 401.6 ps
     - 226.2 / 141.9 ps


Insertion is the latest arrival at a register's clock pin from the block's pin, through the partitions where their registers lie. The core and lane insertions meet the specification's 600 ps and 350 ps, and their skews its 100 ps and 80 ps. The ``scan_clk`` row comes from the flat timing in shift, which has no limit on the tree. The lane insertion meets its 350 ps by 31.3 ps at SS. The register files' clock comes behind their gates and is spread over 110.3 ps at SS.

``fab_clk`` and ``core_clk``
----------------------------

The block times the paths between ``core_clk`` and ``fab_clk`` both ways as one synchronous pair, with the rising edges of the two aligned at our pins. Inside, 11 delay buffers at the fabric root (13 in release 1.0.1) match the fabric tree to the core tree at the registers that face each other. The chip clock generator must deliver the rising edge of ``fab_clk`` at our pin within this window around the rising edge of ``core_clk``:

.. list-table:: Allowed offset of ``fab_clk`` against ``core_clk`` at the pins (release run of b4a690d, ``make hold-groups`` on the top's sign-off data)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - ``fab_clk`` early by at most
     - ``fab_clk`` late by at most
     - Bound by
   * - SS
     - 77.3 ps
     - 48.0 ps
     - hold, both ways
   * - TT
     - 47.1 ps
     - 23.0 ps
     - hold, both ways
   * - FF
     - 26.8 ps
     - 11.2 ps
     - hold, both ways


An early ``fab_clk`` takes from the hold slack of the paths from the register file into 39 core registers, a late one from that of the paths from the core into 104 fabric registers. The same shift takes from the setup slack of the opposite direction, which leaves 379.1 ps (core to fabric) and 521.8 ps (fabric to core) at SS. Hold therefore binds at every corner, and the window is 26.8 ps early to 11.2 ps late, against 65.1 ps early to 14.7 ps late in release 1.0.1. The top's repair put 43 hold cells on the paths from the core into the fabric registers and none on the paths back. The divider's own clock-to-output must be balanced on the ``core_clk`` side. These figures keep the sign-off's uncertainty on the 2:1 paths, 10 ps for hold and 60 ps for setup. The setup figures are the worst setup slack among the ends of each direction in the same sessions.

The lane clocks and the lane data
---------------------------------

The lane ports' budget counts from the mean clock arrival at the lane registers, all of which sit inside the partitions. For ``lane_clk2`` that mean lies 280.2 ps after the edge at our pin at SS and 158.1 ps at FF, midway between early and late arrival as the budget counts (``make lane-pins`` in func, release run of b4a690d). The other lanes lie up to 6.5 ps later at SS and 3.1 ps later at FF. The equalizer's data may therefore change no earlier than the mean arrival at our lane registers, and its launch clock must be matched to our lane insertion. Counted from the edge at our pin instead, hold at the lane pins misses in func by up to 134.2 ps at SS, 97.9 ps at TT and 83.0 ps at FF, as the top's own sign-off of the release run of b4a690d reports. Flat timing, which counts from the lane registers, meets hold at every lane pin in func by at least +120.1 ps at SS and +62.9 ps at FF (``make lane-pins``). In shift the lane inputs have no hold check, since they reach only D pins that ``scan_en`` deselects. The lane-pin record in ``runs/`` works one pin through at the release run of 83848b5.


A lane clock may stop. The block then reports the lane's clock as absent in CLOCK_STATUS, holds the lane in reset and stops delivering rows until the clock is back and the lanes have realigned. The block takes the lane clocks as asynchronous to each other and to the core clock. The deskew assumes that all eight lanes come from one transmitter and carry the same symbol rate on average. A lasting rate difference between lanes ends in repeated deskew errors.

Port budgets
============

.. list-table:: Port budgets as met (own timing sessions on the top's sign-off data of the release run of b4a690d unless named)
   :header-rows: 1
   :widths: 24 12 18 23 23

   * - Ports
     - Clock
     - Delay, max / min
     - Setup slack, SS
     - Hold slack, worst corner
   * - ``laneI_valid``, ``laneI_data``
     - ``lane_clkI``
     - input 540 / 0 ps
     - +445.5 ps against the partition's views (estimate)
     - +62.9 ps (FF), flat, see below
   * - ``decP_valid``, ``decP_data``
     - ``core_clk``
     - output 500 / 0 ps
     - +158.2 ps
     - +48.9 ps (FF)
   * - AHB inputs and ``fab_rst_n``
     - ``fab_clk``
     - input 1,100 / 0 ps
     - +153.9 ps
     - +20.8 ps (FF)
   * - AHB outputs
     - ``fab_clk``
     - output 1,100 / 0 ps
     - +475.4 ps
     - +93.2 ps (FF)
   * - ``core_rst_n``, ``laneI_rst_n``
     - none
     - at most 1,000 ps to the synchronizers
     - +706.0 ps (``core_rst_n`` to the partitions' pins)
     - not timed
   * - ``scan_in``, ``scan_out``, in shift
     - ``scan_clk``
     - 2,500 / 0 ps
     - +1,936.3 ps (estimate, partition views)
     - +13.2 ps (FF)

Every delay counts from the mean clock arrival at the registers behind the port, the minimum delays being 0. The worst corner for hold is FF on every port. At the top, the lane ports' registers lie inside the partitions, where the top's sign-off cannot see them, so their figures there rest on the partition's views. The lane pins' hold comes from flat timing with the ingress registers in view (worst of the 1,032 pins +120.1 ps at SS and +62.9 ps at FF, ``make lane-pins`` in the release run of b4a690d), and the top's sign-off lists them as missed (see What is not signed off).

Release 1.1's release run gave the following from the top's sign-off and from flat timing:

.. list-table:: Port figures of the release run of e06fe8a (top's sign-off unless named)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Setup slack, SS
     - Hold slack, FF
     - Against release 1.0.1
   * - ``decP_valid``, ``decP_data``
     - +146.6 ps
     - +46.4 ps
     - +158.6 and +42.3 ps
   * - ``laneI_valid``, ``laneI_data``, func
     - not timed apart
     - +11.1 ps or more, flat
     - +61.4 ps, flat
   * - ``laneI_valid``, ``laneI_data``, shift
     - not timed apart
     - -2.4 ps, flat (``lane7_valid``)
     - +8.1 ps, flat
   * - ``scan_out``, in shift
     - not timed apart
     - +164.6 ps
     - not recorded


Resets and sequencing
=====================

* ``core_rst_n`` and ``laneI_rst_n`` are asynchronous and active low. They may be asserted and released at any time, also while the clock of the domain is stopped. A pulse lasts at least 8 cycles of the slowest running clock among the domains that it resets, 9.64 ns with the lanes at line rate.
* ``fab_rst_n`` is HRESETn. It may be asserted at any time but must be released on a ``fab_clk`` edge within the AHB input budget, because the block uses it directly as a synchronous reset. A pulse lasts at least 16 ns.

No order between the resets is required. A bring-up runs as follows:

#. Hold the resets low while the clocks start, with ``scan_mode`` and ``scan_en`` low and ``scan_clk`` idle.
#. Release ``core_rst_n``, ``fab_rst_n`` and the lane resets in any order.
#. Write MARKER0 to MARKER3, THRESHOLD and FRAME_LEN.
#. Write 0xFF to LANE_ENABLE.
#. Wait until LOCK_STATUS reads 0xFF and ALIGN_STATUS reads 1. The decoder ports then carry rows.

After a core reset alone, no software action is needed. The registers keep their values and every lane relocks by itself. A fabric reset returns every register to its reset value and disables every lane, so software programs the block again. To change the configuration while the block runs, software clears LANE_ENABLE first and sets it again after the last write, so that no lane hunts with a partly written pattern.

DESKEW_ERROR and the lock-loss counts in LANE_STATUS show whether and how often the lanes have lost lock or realigned.

Pins
====

.. list-table:: Pins by edge (release run of b4a690d, the top's finished DEF; x from the block's west edge, y from its south edge)
   :header-rows: 1
   :widths: 10 44 34 12

   * - Edge
     - Pins
     - Placement
     - Count
   * - south
     - ``lane_clkI``, ``laneI_rst_n``, ``laneI_valid``, ``laneI_data[127:0]``
     - under partition I, x = 8.508 + 65.088 I to 57.708 + 65.088 I um, on M5
     - 8 x 131
   * - north
     - ``decP_valid``, ``decP_data[255:0]``
     - above columns 2P and 2P+1 (port 0 from x = 6.732 um, port 3 up to 515.1 um), on M5
     - 4 x 257
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``
     - the middle, x = 255.9 to 256.3 um, on M5
     - 5
   * - north
     - ``scan_in[16I+K]``, ``scan_out[16I+K]`` (K = 0 to 15)
     - above column I, the inputs near the column's middle and the outputs near its end towards the die's centre, on M5
     - 256
   * - north
     - ``scan_in[135:128]``, ``scan_out[135:128]``
     - spread along the edge, on M5
     - 16
   * - west
     - ``fab_clk``, ``fab_rst_n`` and the AHB-Lite ports
     - y = 110.0 to 174.2 um, beside the register file, on M4
     - 95
   * - east
     - none
     -
     -

Floorplan
=========

In the finished DEF of the release run of b4a690d the eight partitions, each 53.568 x 108.0 um, stand in a row 2.016 um above the south edge. Partition I spans x = 6.336 + 65.088 I to 59.904 + 65.088 I um, so the channels between them are 11.52 um and the margins at the west and east edges 6.336 um. The band above them, 64.94 um high, holds the top's logic and its 16 register files. The two register files of a bank stand upright two rows above their partition's north edge, the low half of the word on the west with its pins facing east and the high half on the east with its pins facing west. Their pin edges face each other across a 20 um gap that holds the bank's registers.

In the release run of b4a690d the layout holds 193,412 placed standard cells without fillers, decaps and taps: 21,110 in each partition and 24,532 at the top. That is 7.9% under the 210,000 of the plan. The partition lies 12.0% under its planned 24,000 and the top 36.3% over its planned 18,000. The specification now plans them at 21,000 and 25,100. Release 1.0.1 held 204,649 (22,029 and 28,417).


Routing layers and the M7 reservation
=====================================

The block routes on M1 to M7 and uses no layer above M7, and the partitions use no layer above M6. M7 has 8,154 vertical tracks over the block, 64 nm apart from x = 0.016 um. Every third of them, from x = 0.144 um on at a pitch of 0.192 um, 2,718 tracks in all, is left free for the chip's DSP-to-host buses over the block's whole height. In the finished DEF of the release run of b4a690d each of them carries a routing blockage, and no signal or supply wire of ours touches one.

The top's hand-off LEF shows this reservation. Its abstract obstructs M1 to M6 over the whole outline, but on M7 only the top's own metal: the supply wires, the signal wires and the M7 enclosures of their cuts, as found in the finished database. Every reserved track is therefore free in the abstract over the block's whole height. The obstructions are the metal itself and are not grown, because a chip router keeps the least spacing from an obstruction as from a wire, and a least-width wire on a reserved track already lies exactly the least spacing from our wires beside it. ``make handoff`` fails when an M7 obstruction or pin shape of the abstract comes closer to a reserved track's centre line than half the least M7 width plus the least spacing, 0.048 um. In the release run of b4a690d the abstract holds 18,663 M7 obstructions and 1,009 M7 pin shapes, and the check finds none of the 2,718 reserved tracks touched.

Supply
======

The chip feeds VDD and VSS from above onto the block's M7 supply wires, which run north to south over the whole block and are its supply pins. Every wire is of the least width and stands on the first free track of a three-track group, so that the reserved tracks stay free. The straps are bundles of eight such wires, one on each of eight neighbouring groups, and repeat every 19.968 um: 26 VDD straps, the first wire of the first one centred on x = 10.000 um, and 25 VSS straps half way between them, the first from x = 19.984 um. Over each register file a further wire stands on every group that no strap takes, shared evenly between VDD and VSS with the strap wires that cross the file: 298 VDD and 278 VSS wires in all. Every one of these wires runs the die's full height, so they also cross the partitions and feed their M6 supply pins. The finished DEF of the release run of b4a690d holds 506 full-height M7 wires of VDD and 478 of VSS, and a few short pieces that the grid adds in the west and east margins.

The block's static drop limits (2.0% at the top, 1.0% in the partitions) count from the points where the chip's M8 straps cross these wires. The analysis takes the chip's M8 straps of each net every 10 um over the block, VDD from y = 10 um and VSS from y = 5 um, each joining every M7 wire of its net that it crosses. The chip must feed the block at least that densely. At the workload of release 1.0.1 a register file drew about 8.05 mW (5.53 to 5.57 mW from its Liberty and the 2.5 mW that the specification adds), about 29 W/mm2 of its outline. Behind its clock gates it draws 6.90 to 6.95 mW in the release run of b4a690d (4.40 to 4.45 mW from its Liberty).


The grid was sized for the higher figure, and in the top drop study of the run records the same grid, fed by straps of both nets every 20 um, dropped 2.53% on VDD in the sign-off's analysis. ``signoff/pingo_dil.power.toml`` lists the feed points, ``make power-sources`` writes it from the finished layout, and the release run checks it against its own layout.

.. list-table:: Feed points and currents assumed by the top's drop analysis (release run of b4a690d, the top's sign-off)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - feed points
     - 8,631 on VDD and 8,177 on VSS
   * - power of the block
     - 166.1 mW at 0.7 V on the workload at TT, with 2.5 mW added for each register file and 3.949 mW for each partition from its own sign-off
   * - current, each net
     - 237 mA
   * - drop found
     - 11.1 mV on VDD (1.59%) and 10.2 mV on VSS (1.45%), the VDD point at a write stage register and the VSS point at a repair buffer, each in the gap between a bank's two register files, against 2.0%

The partition's own analysis is fed only where these M7 wires cross its M6 supply pins, in the pattern of the column that leaves the longest M6 run to a feed. Its sign-off in the release run of b4a690d found 0.654% (4.57 mV) on VDD and 0.577% (4.04 mV) on VSS against its 1.0%, at 3.949 mW, against 0.695% and 0.572% at 11.04 mW in release 1.0.1.


 The drops of both levels are estimates, because the register files' power rests on their Liberty and on the 2.5 mW that the specification adds.

The block has a single supply domain, with no power switches or level shifters.

The lane partition
==================

``lane_partition`` is hardened once and placed eight times. Its parameter is fixed in its RTL and never overridden at an instance, so its netlist and layout are the same for every lane. It routes on M1 to M6, takes its supply on its M6 straps where the top's M7 supply wires cross them, and has its own scan chains, lockup latches and lane clock tree. The chip sees it only inside ``pingo_dil``. Its views are delivered with the block because the block's netlist instantiates it as a macro. It has 130 pins on its south edge (the lane's reset, valid and data) and 213 on its north edge (lane clock, core clock and reset, words, configuration bus, status and scan).

Scan
====

* The tester sets ``scan_mode`` to 1 for the whole test and 0 for mission mode. ``scan_mode`` drives plain clock muxes at every clock root, so it may change only while ``scan_clk`` and the functional clocks are stopped.
* In shift, ``scan_en`` is 1 and ``scan_clk`` runs at up to 100 MHz, while the functional inputs are held. ``scan_en`` also opens every clock gate.
* A capture is a ``scan_clk`` pulse with ``scan_en`` low. It is timed only through the D-pin checks of the shift mode, at the shift clock's period.
* From release 1.1 a capture is not timed into the 150 lane configuration registers of each partition (``u_config.marker``, ``threshold`` and ``frame_blocks``), which copy the configuration shadow across the partition's two trees. A pattern whose capture pulse writes a shadow word and opens the lane's capture gate at once must take the lane copy as unknown.

.. list-table:: Scan chains (release run of b4a690d, the flow's chain reports)
   :header-rows: 1
   :widths: 30 14 56

   * - Chains
     - Count
     - Content
   * - ``scan_in[16I+K]`` to ``scan_out[16I+K]``
     - 128
     - 25 to 38 top flops on the core tree, then chain K of partition I (199 or 200 flops), 237 flops at most
   * - ``scan_in[135:128]`` to ``scan_out[135:128]``
     - 8
     - 33 or 34 top flops on the fabric tree
   * - inside each partition
     - 16
     - 3,192 flops, 30 DLLx1 lockup latches, one where a chain enters the lane tree and one at its tail


The top holds 3,922 flops in chains and has no lockup latch, because every change of tree lies inside a partition. A full load takes 237 shifts, 2.37 us at 100 MHz. In the release run of b4a690d, ``make scan-shift`` flushed all 16 partition chains and all 136 chains of the top through the partitions, 29,458 flops, on the routed netlists with no miss. The flow's chain report of each level gives the chain map: which ``scan_in`` feeds which ``scan_out``, and each chain's length and flops. It is not among the hand-off views. The top's shift views carry the arcs of the scan pins against ``scan_clk`` (see The top's timing views).

What is not signed off
======================

The figures below are those of the release run of b4a690d. Its verdicts are those of that run's own ``make signoff``. Neither level is signed off.

* The partition's sign-off ends SIGNOFF OPEN on its goals check alone, which misses release 1.1's area goal by 31.8 um2 (3,321.8 um2 against 3,290 um2), listed in ``signoff/pending``.
* The top's sign-off ends SIGNOFF OPEN on three items. It reads the lane pins as missing hold in func on up to 1,021 ends, by up to 134.2 ps at SS, 97.9 ps at TT and 83.0 ps at FF, which ``signoff/pending`` lists as a limit of the command (the budget counts from the lane clock pins, see The lane clocks and the lane data). It misses release 1.1's area goal by 5.7 um2 (3,445.7 um2 against 3,440 um2), which ``signoff/pending`` also lists. Its levels check repeats the partition's open goal.
* Every other check of both levels, and every own check, passes. Setup is met at every corner, by +120.2 ps at SS at worst at the top and +38.9 ps in the partition. In shift every hold end of the top is judged and met, by +9.1 ps at FF at worst.
* Flat timing (``make flat-timing``) is met at both levels, in both modes, at SS, TT and FF, and ``make lane-pins`` meets hold at every lane pin in func.

The top's DRC ran the kit's deck on 191 of the top's 954 windows and judges no rule that stock blocks break too. LVS traces the metal to the cells' pins, since the kit has no LVS deck, and takes the register files as their LEF pins and the partitions as traced to their pins.

Not run at all: timing of the capture pulse as a mode of its own, and any timing of the register files beyond their typical-only view, whose figures are estimates, as are the top's figures that rest on the partition's views. The capture pulse is not timed into the partition's 150 lane configuration registers in shift, nor from the lane inputs. The reserved-track check holds the side spacing to the chip's wires on M7, but not end-of-line or corner spacing.

Hand-off views
==============

The views are those of ``make handoff`` in the release run of b4a690d. Each table of this section and the next two names its source. The comparison of the shift views with path reports was made on release 1.0.1's hand-off (release run of a5ced25, sessions on the build of the release run of 83848b5) and was not repeated, since the views are written the same way.

``make handoff`` copies or writes the views of both levels into ``build/handoff/lane_partition`` and ``build/handoff/pingo_dil``. It takes them from the same build as the sign-off, so a release run hands off the databases that its sign-off judged. Each level has its GDS, LEF, netlist, and Liberty and SPEF at SS, TT and FF, 9 files. The top adds its three Liberty views of shift mode, and each level has constraints for each mode and corner, 33 files in all.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Written from
   * - GDS
     - ``lane_partition.gds``, ``pingo_dil.gds``
     - the finished DEF of each level, streamed with the standard cells' layouts by the platform's layer map. The top's has the partition's own GDS merged into its eight instances. The register files have no layout in the platform and stay empty cells, so the chip must merge the memory's layout there.
   * - LEF
     - ``lane_partition.lef``, ``pingo_dil.lef``
     - the finished database of each level, as an abstract with the signal pins, the supply wires of the top layer as supply pins, and every used layer obstructed over the whole outline, except the top's M7, where only the top's own metal is obstructed (see Routing layers and the M7 reservation)
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``, and for the top also ``pingo_dil_shift_ss.lib``, ``pingo_dil_shift_tt.lib``, ``pingo_dil_shift_ff.lib``
     - the finished database and parasitics of each level, one session a corner. The partition's come from its functional constraints with ``scan_clk`` defined and the lane clock mux live, so they carry the scan arcs too. The top has a view for each mode, with each partition by its view of the same corner (see The top's timing views).
   * - netlist
     - ``lane_partition.v``, ``pingo_dil.v``
     - the finished database of each level, without taps, fillers and decaps. The top's instantiates the partitions and the register files as cells.
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - an extraction of each level's finished database by the kit's one set of extraction rules. The partition is extracted once a corner. The top is extracted once, for the flat timing, and the same file is copied under each corner's name. No SPEF of the top is handed off when that extraction found a short or an open.
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc``, with MODE ``func`` or ``shift`` and CORNER ``ss``, ``tt`` or ``ff``
     - the committed constraints of each mode as the timer holds them on the finished database and parasitics of each level at that corner, written out so that they need no procedure and no other file (see Hand-off constraints)

The register file's views are the platform's and are not copied. Its timing view is typical only, so every timing figure of these views that passes through a register file is an estimate. The chain maps are the flow's reports of each level (``reports/scan_chains.rpt`` in its build) and are not among the hand-off views either.

The top's timing views
----------------------

The top has two Liberty views at each corner, one for each mode, because a timing model keeps no case analysis. The chip reads ``pingo_dil_CORNER.lib`` when it times mission mode and ``pingo_dil_shift_CORNER.lib`` when it times scan shift, as our sign-off times each mode in a session of its own. Both are written as follows, one session a view:

* the finished database of the top, with the tree as built and clocks propagated
* the top's parasitics from one extraction of that database (the flat timing's), read for every corner, since the kit has one set of extraction rules
* the LVT and RVT cells of the corner, the register file's typical view and the partition's Liberty view of the corner
* for ``pingo_dil_CORNER.lib``, the functional constraints with ``timing_view`` set to 1, which leaves out the driving cell
* for ``pingo_dil_shift_CORNER.lib``, the shift constraints without their ``set_driving_cell`` line. They have no ``timing_view`` branch, and the top's layout stages read them, so the session reads a copy without that line (kept as ``logs/pingo_dil_shift_CORNER.sdc`` in ``build/handoff``).

The functional view of each corner is the release's own. The shift view carries the scan arcs against ``scan_clk``, with ``scan_mode`` and ``scan_en`` at 1 and the functional clocks idle, as in the shift constraints. The functional inputs and outputs that reach a register also carry arcs against ``scan_clk``, as the shift constraints time them.

.. list-table:: Arcs of the scan pins in the top's views, the same at SS, TT and FF (``make handoff`` in the release run of b4a690d)
   :header-rows: 1
   :widths: 22 24 16 24 14

   * - View
     - Pins
     - Related pin
     - Timing type
     - Pins with the arc
   * - ``pingo_dil_shift_CORNER``
     - ``scan_in[135:0]``
     - ``scan_clk``
     - setup_rising, hold_rising
     - 136
   * - ``pingo_dil_shift_CORNER``
     - ``scan_out[16I+K]``, K not 3
     - ``scan_clk``
     - falling_edge
     - 120
   * - ``pingo_dil_shift_CORNER``
     - ``scan_out[16I+3]``, ``scan_out[135:128]``
     - ``scan_clk``
     - rising_edge
     - 16
   * - ``pingo_dil_shift_CORNER``
     - ``scan_clk``
     - ``scan_clk``
     - min_pulse_width, minimum_period, and its insertion (max and min clock tree path)
     - 1
   * - ``pingo_dil_CORNER``
     - ``scan_in[127:0]``, ``scan_in[135:128]``
     - ``core_clk``, ``fab_clk``
     - setup_rising
     - 128, 8
   * - ``pingo_dil_CORNER``
     - ``scan_out[16I+K]``, K not 3
     - ``lane_clkI``
     - falling_edge
     - 120
   * - ``pingo_dil_CORNER``
     - ``scan_out[16I+3]``, ``scan_out[135:128]``
     - ``core_clk``, ``fab_clk``
     - rising_edge
     - 8, 8

``scan_en`` and ``scan_mode`` have no arc in either view, since both modes hold them constant by case analysis. The chip holds them the same way. The 120 chains that end in a partition's lane tree leave through the lockup latch at their tail, so their ``scan_out`` follows the falling edge. The functional view's scan arcs are those of mission mode, in which the last flop of each chain still toggles ``scan_out`` and ``scan_in`` reaches a scan input that ``scan_en`` deselects. Our functional constraints bound both with a 1,000 ps maximum delay.

.. list-table:: Scan arcs of the shift views at zero input slew, outputs at 8 fF, in ps from the edge of ``scan_clk`` at our pin (``make handoff`` in the release run of b4a690d)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - SS
     - TT
     - FF
   * - ``scan_in`` setup
     - -214.4 to +126.7
     - -167.8 to +61.8
     - -139.3 to +32.1
   * - ``scan_in`` hold
     - 3.8 to 312.8
     - 30.3 to 238.8
     - 42.4 to 197.9
   * - ``scan_out`` after the falling edge, late / early
     - 761.0 to 872.1 / 661.7 to 780.5
     - 546.4 to 636.8 / 474.3 to 562.5
     - 426.0 to 502.1 / 370.0 to 441.9
   * - ``scan_out`` after the rising edge, late / early
     - 792.5 to 1,058.7 / 737.5 to 981.3
     - 562.8 to 752.7 / 529.5 to 727.4
     - 433.4 to 592.4 / 409.4 to 561.8
   * - ``scan_clk`` clock tree path, max / min
     - 621.2 / 227.7
     - 466.7 / 171.0
     - 381.5 / 139.3

The arcs count from the clock pin, while the shift constraints count the scan ports' budget from the mean ``scan_clk`` arrival at our registers. The hold arcs are large for that reason. At SS the tester must hold ``scan_in`` up to 312.8 ps past the edge at our pin, which the shift budget's 0 ps minimum delay from the mean arrival covers, since the sign-off meets hold at every scan input.

The setup and hold arcs carry the sign-off's 5% derates. The clock-to-output arcs do not, so the chip applies its own derate to the block's delays, as our top does to the partition's views. The functional views are written the same way.

On release 1.0.1's views we checked the shift views against path reports of our own session at each corner, with the view's own inputs and the constraint copy that it read. Three scan inputs (``scan_in[0]``, ``[77]`` and ``[130]``) and four scan outputs (``scan_out[0]``, ``[3]``, ``[77]`` and ``[130]``) were compared, rising and falling, on the worst path from each input and to each output:

.. list-table:: View against path report, rising data (our sessions on the build of the release run of 83848b5, outputs without derates at 11.52 fF)
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - Arc
     - Corner
     - View
     - Path report
     - Largest difference, all compared arcs of the corner
   * - ``scan_in[0]`` setup / hold
     - SS
     - -270.47 / 403.09
     - -270.47 / 403.09
     - 0.01 ps
   * - ``scan_out[0]`` late / early
     - SS
     - 814.78 / 756.31
     - 813.68 / 756.32
     - 1.49 ps
   * - ``scan_in[0]`` setup / hold
     - TT
     - -213.36 / 309.75
     - -213.36 / 309.76
     - 0.01 ps
   * - ``scan_out[0]`` late / early
     - TT
     - 582.36 / 539.93
     - 581.35 / 539.94
     - 1.04 ps
   * - ``scan_in[0]`` setup / hold
     - FF
     - -183.48 / 258.74
     - -183.49 / 258.75
     - 0.01 ps
   * - ``scan_out[0]`` late / early
     - FF
     - 453.56 / 419.76
     - 452.85 / 419.76
     - 0.77 ps

A setup arc equals the report's data delay from the pin less the capture clock's arrival plus the register's setup time, and a hold arc the clock's arrival plus the hold time less the data delay. With the derates left in, the session reads the outputs 5% later and earlier than the view (854.4 and 718.5 ps for ``scan_out[0]`` at SS), which is the derate that the chip adds.

We also wrote an SS view in the partition's way, with ``scan_clk`` defined beside the functional clocks and the clock muxes live, and kept the two views instead. With the muxes live, the functional arcs at SS moved by up to 38.7 ps (an early clock-to-output of ``dec3_data`` at a large load) and the early ``core_clk`` clock tree path by 16.3 ps, 2,148 functional pins gained ``scan_clk`` arcs that mission mode does not have, and ``scan_in`` kept no hold arc, because the functional constraints take hold off the scan inputs. The functional constraints cannot take such a branch either without a new layout of the top, whose every stage reads them.

Hand-off constraints
--------------------

The committed constraints count each port budget from the mean clock arrival of the registers behind the port. They take that point from the sign-off command's port budget procedures, which they source and which find it only on a built tree, so no other timer can read them. The hand-off constraints are written from them instead, one file for each level, mode and corner:

#. A session on the level's finished database and its extracted parasitics reads the committed file after the parasitics, as the sign-off does, with the clocks propagated. The top is timed with the partition's Liberty view of the same corner, as in its sign-off and its own timing views.
#. ``write_sdc`` writes out what the timer then holds. Each port budget becomes a plain ``set_input_delay`` or ``set_output_delay`` with ``-reference_pin`` on the clock pin of the register nearest the mean arrival at that corner.
#. A short script puts the committed file's comments back above the statements that each command gave, with the label of its section. Every clock, budget, exception, case analysis and derate of the written file thus carries its reason.
#. A fresh session on the same database and parasitics reads the written file back, with no procedure defined and no file sourced. It must find the committed file's worst setup and hold slack to 0.1 ps, and, written out once more, exactly the constraints of the first writing. Only then are the files copied into the hand-off.

``make handoff-sdc`` runs these steps alone, and ``make handoff-sdc-selftest`` shows the check failing on a file with one lane budget changed, a file that sources the procedures again, a file that names a register the partition lacks, and a missing figure, from the cases in ``tests/cases/handoff_sdc``.

.. list-table:: Worst slack in ps with the committed and the written constraints (``make handoff`` in the release run of b4a690d)
   :header-rows: 1
   :widths: 18 9 9 13 13 13 13 12

   * - Level
     - Mode
     - Corner
     - Setup, committed
     - Setup, written
     - Hold, committed
     - Hold, written
     - Read back
   * - ``lane_partition``
     - func
     - SS
     - 21.837
     - 21.837
     - 33.366
     - 33.366
     - same
   * - ``lane_partition``
     - func
     - TT
     - 140.005
     - 140.005
     - 18.217
     - 18.217
     - same
   * - ``lane_partition``
     - func
     - FF
     - 203.524
     - 203.524
     - 10.597
     - 10.597
     - same
   * - ``lane_partition``
     - shift
     - SS
     - 291.414
     - 291.414
     - 33.366
     - 33.366
     - same
   * - ``lane_partition``
     - shift
     - TT
     - 361.251
     - 361.251
     - 18.217
     - 18.217
     - same
   * - ``lane_partition``
     - shift
     - FF
     - 398.284
     - 398.284
     - 10.799
     - 10.799
     - same
   * - ``pingo_dil``
     - func
     - SS
     - 124.236
     - 124.236
     - -136.254
     - -136.254
     - same
   * - ``pingo_dil``
     - func
     - TT
     - 236.189
     - 236.189
     - -100.532
     - -100.532
     - same
   * - ``pingo_dil``
     - func
     - FF
     - 285.811
     - 285.811
     - -85.124
     - -85.124
     - same
   * - ``pingo_dil``
     - shift
     - SS
     - 617.313
     - 617.313
     - 28.550
     - 28.550
     - same
   * - ``pingo_dil``
     - shift
     - TT
     - 749.506
     - 749.506
     - 20.219
     - 20.219
     - same
   * - ``pingo_dil``
     - shift
     - FF
     - 824.230
     - 824.230
     - 10.160
     - 10.160
     - same

These sessions time with the flow's own extraction and the kit's stock Liberty files, so their figures are not the sign-off's. At the top they find 124.2 ps of setup slack at SS, where the sign-off finds 120.2 ps. The top's hold misses in func are those of the lane pins (see The lane clocks and the lane data). The top's lane inputs carry no reference pin in any file, because the top holds no lane register of its own, and their budget counts from the lane clock pins, as in the top's sign-off. The chip must time them from the mean arrival at the lane registers, as stated in that section.

The register nearest the mean is not the same at every corner, so the files of one level and mode differ by corner in their reference pins, and in nothing else. The registers differ between all three corners in every level and mode, except the partition's shift files, which name the same one at every corner. A file read at another corner moves the worst slack by up to 5.1 ps, in either direction, where the check allows 0.1 ps. The top's shift files move no worst figure, because its worst shift ends are not at ports. We therefore hand off a file for each corner, and the chip must time each corner with its own.

.. list-table:: Worst slack in ps with another corner's file (own sessions on the database and parasitics of the release run of b4a690d)
   :header-rows: 1
   :widths: 26 14 14 23 23

   * - Level and mode
     - File
     - Timed at
     - With the corner's own file
     - With the other file
   * - ``lane_partition`` func
     - SS
     - FF
     - setup 203.524, hold 10.597
     - setup 204.089, hold 10.799
   * - ``lane_partition`` func
     - FF
     - SS
     - setup 21.837
     - setup 23.008
   * - ``lane_partition`` shift
     - SS
     - FF
     - hold 10.799
     - hold 10.799
   * - ``pingo_dil`` func
     - SS
     - FF
     - setup 285.811
     - setup 290.928
   * - ``pingo_dil`` shift
     - SS
     - FF
     - hold 10.160
     - hold 10.160
   * - ``pingo_dil`` shift
     - FF
     - SS
     - hold 28.550
     - hold 28.550

The sign-off extracts the layout itself, and its mean can fall on another register of the same tree. Its own reading of the committed files stays the reference for the block's figures.

Writing the constraints out changes their form as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - In the written file
   * - port budgets
     - one ``set_input_delay`` or ``set_output_delay`` for each port and for each of ``-min`` and ``-max``, with ``-add_delay`` and ``-reference_pin`` where the clock reaches registers of the level
   * - procedures, ``source`` and the ``timing_view`` switch
     - gone. The switch is resolved as for timing, so the partition's functional file defines no ``scan_clk`` and no clock groups.
   * - clocks
     - kept, with the generated ``fab_clk``. Uncertainty between ``core_clk`` and ``fab_clk`` is written for each pair of edges. ``set_propagated_clock`` is added for every clock, since the reference pins assume a built tree.
   * - case analysis
     - kept, one line for each port
   * - exceptions
     - kept with ``-ignore_clock_latency``, the cell lists spelled out. Exceptions of one kind to the same end are joined, such as the partition's bounds on its reset and scan inputs.
   * - derates
     - the four 5% derates become one early and one late derate, which holds for cells and nets alike. The register file's 10% stays on its library cell.
   * - port load and drive
     - ``set_load`` and ``set_driving_cell`` kept, one line for each port, the drive with its default input transition of 0 written out
   * - slew, capacitance and fanout limits
     - none, as in the committed files. The Liberty limits apply.
   * - units
     - not written by ``write_sdc``. We add ``set_units -time 1ps -capacitance 1fF``, the units of the kit's Liberty files, in which every figure of the file is given.
   * - comments
     - all dropped by ``write_sdc`` and put back from the committed file, as described above. A short header names the level, mode, corner and source file.
