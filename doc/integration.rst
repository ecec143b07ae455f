===========================
Pingo-DIL integration notes
===========================

Pingo-DIL comes to chip integration as one hard block, ``pingo_dil``, of 536 x 179 um in ASAP7. It stands between the eight lane equalizers on its south side and the four inner decoders on its north side, with its register interface on the west side towards the fabric. The chip carries four copies, each with its own marker pattern. Inside, eight copies of the hardened ``lane_partition`` stand along the south edge, and the top holds the 16 SRAMs, the crossbar and the registers. The decoder ports have no back-pressure and the AHB-Lite slave has no wait states. The ports, their budgets and the registers are in the interface document.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Pin
     - Frequency
     - Source
     - What the block needs
   * - ``core_clk``
     - 1.0 GHz
     - core PLL
     - enters at the middle of the north edge
   * - ``fab_clk``
     - 500 MHz
     - chip clock generator, ``core_clk`` divided by two
     - rising edges aligned with those of ``core_clk``, because the block times the paths between the two clocks both ways
   * - ``lane_clk0`` to ``lane_clk7``
     - 830.08 MHz +/-100 ppm
     - clock recovery of each lane
     - the lane's data on the same clock from its equalizer, which stands next to the south edge
   * - ``scan_clk``
     - 100 MHz
     - tester
     - shift only

The AHB ports are timed against ``fab_clk`` at the block's boundary, not against ``core_clk``. Inside the block the fabric tree is matched to the core tree, so the edges must arrive aligned at the two pins. The block takes the lane clocks as asynchronous to each other and to the core clock. The deskew assumes that all eight lanes come from one transmitter and carry the same symbol rate on average. A lasting rate difference between lanes ends in repeated deskew errors.

A lane clock may stop. The block then reports the lane's clock as absent in CLOCK_STATUS, holds the lane in reset and stops delivering rows until the clock is back and the lanes have realigned.

Resets and sequencing
=====================

* ``core_rst_n`` and ``laneI_rst_n`` are asynchronous and active low. They may be asserted and released at any time, also while the clock of the domain is stopped. The minimum pulse is given in the specification.
* ``fab_rst_n`` is HRESETn. It may be asserted at any time but must be released on a ``fab_clk`` edge within the AHB input budget, because the block uses it directly as a synchronous reset.

No order between the resets is required. A bring-up runs as follows:

#. Hold the resets low while the clocks start.
#. Release ``core_rst_n``, ``fab_rst_n`` and the lane resets in any order.
#. Write MARKER0 to MARKER3, THRESHOLD and FRAME_LEN.
#. Write 0xFF to LANE_ENABLE.
#. Wait until LOCK_STATUS reads 0xFF and ALIGN_STATUS reads 1. The decoder ports then carry rows.

After a core reset alone, no software action is needed. The registers keep their values and every lane relocks by itself. A fabric reset returns every register to its reset value and disables every lane, so software programs the block again. To change the configuration while the block runs, software clears LANE_ENABLE first and sets it again after the last write, so that no lane hunts with a partly written pattern.

DESKEW_ERROR and the lock-loss counts in LANE_STATUS show whether and how often the lanes have lost lock or realigned.

Pin sides
=========

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Edge
     - Pins
     - Placement
     - Count
   * - south
     - ``lane_clkI``, ``laneI_rst_n``, ``laneI_valid``, ``laneI_data[127:0]``
     - under partition I
     - 8 x 131
   * - north
     - ``decP_valid``, ``decP_data[255:0]``
     - above columns 2P and 2P+1
     - 4 x 257
   * - north
     - ``core_clk``, ``core_rst_n``
     - middle
     - 2
   * - north
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[135:0]``, ``scan_out[135:0]``
     - above each column
     - 275
   * - west
     - ``fab_clk``, ``fab_rst_n`` and the AHB-Lite ports
     - beside the register file
     - 95
   * - east
     - none
     -
     -

Partition I spans x = 6 + 67I to 61 + 67I um from the block's west edge, so lane I's pins lie within that span.

Floorplan
=========

The eight partitions stand in a row along the south edge, and the band above them holds the top's logic and its 16 register files. The two register files of a bank stand upright on their partition's north edge, the low half of the word on the west with its pins facing east and the high half on the east with its pins facing west. Their pin edges face each other across a 20 um gap that holds the bank's registers.

Earlier floorplans had the files turned R90 and stacked, which blocked less of the band. We gave the turn up for pin access, because the router could reach the turned files' pins only from M5 and left 5,312 markers at them, against 16 upright. The band still routes upright. In the trial global route of the top, the busiest line across the band takes 75% of its horizontal tracks, against 66% on the last build with the files turned. The floorplan changes neither the block's pins nor its M7 reservation.

Routing layers and the M7 reservation
=====================================

The block routes on M1 to M7 and uses no layer above M7. Every third M7 track over the whole block is left free for the chip's DSP-to-host buses. The block's LEF shows M7 as obstructed except on those tracks, which the chip may route straight across the block. The block's own M7 supply straps keep off them too.

Supply
======

The chip feeds VDD and VSS from above onto the block's M7 straps, which run north to south over the whole block and are the block's supply pins. The straps of one net repeat every 19.968 um, the first VDD strap at x = 10.048 um and the first VSS strap at x = 20.032 um from the block's west edge. The block's static IR-drop limit counts from these straps, and the chip's drop down to them belongs to the chip's budget. The top's analysis feeds each strap at points on its first wire, one every 60 um along the strap. Because the track reservation keeps these straps at the minimum width, the chip must drop its supply onto every strap at least that often.

The block has a single supply domain, with no power switches or level shifters.

The lane partition
==================

``lane_partition`` is hardened once and placed eight times in a row along the south edge of the block. Its parameter is fixed in its RTL and never overridden at an instance, so its netlist and layout are the same for every lane. It routes on M1 to M6, takes its supply on its M6 straps where the top's M7 straps cross them, and has its own scan chains, lockup latches and lane clock tree. The chip sees it only inside ``pingo_dil``. Its views are delivered with the block because the block's netlist instantiates it as a macro.

The partition's views count its own lane tree into the hold arcs of its ``lane_data`` and ``lane_valid`` pins, while the lane ports' budget counts from the mean arrival at the ingress registers inside the partition. The top therefore keeps the nets from its lane ports through their port buffers to the partition pins out of every repair, and hold on these pins is judged by flat timing across the hierarchy.

Scan
====

* In shift, ``scan_mode`` and ``scan_en`` are both 1 and ``scan_clk`` runs at up to 100 MHz. ``scan_mode`` selects ``scan_clk`` at every clock root of the block, and ``scan_en`` opens every clock gate.
* The block has 136 chains of at most 300 flops. The 128 chains that pass through the partitions have their pins above their column. The other 8 hold only top flops.
* The flow writes the chain map with the hand-off views: which ``scan_in`` feeds which ``scan_out``, and each chain's length.
* Lockup latches stand inside the block wherever a chain changes clock tree.
* The block is timed in two modes, functional and shift. A capture with ``scan_en`` low on ``scan_clk`` is not among them.

Hand-off views
==============

The Makefile builds the views of both levels from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Content
   * - GDS
     - layout of ``pingo_dil`` with the partition and the SRAM layouts merged in, and the layout of ``lane_partition`` alone
   * - LEF
     - abstract of ``pingo_dil`` with its pins, its M7 supply straps and its obstructions, and the abstract of ``lane_partition``
   * - Liberty
     - timing models of both levels at SS, TT and FF
   * - netlist
     - Verilog of both levels after routing, with the scan chains stitched
   * - SPEF
     - extracted parasitics of both levels at each corner
   * - SDC
     - constraints of both levels for the functional and the shift mode

The SRAM's timing view is typical only, so every timing figure of these views that passes through an SRAM is an estimate.
