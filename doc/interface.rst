===================
Pingo-DIL interface
===================

Pingo-DIL (``pingo_dil``) takes eight lanes of soft PAM4 symbols on the south edge and delivers deinterleaved soft codewords on four decoder ports on the north edge. An AHB-Lite slave on the west edge holds the configuration and the status. Inside, eight copies of the hardened ``lane_partition`` stand in a row along the south edge. This document gives what is seen at the ports of both levels and at the registers. The function behind them (formats, lock, deskew, deinterleave, resets) is in the specification and is referred to here by section.

In the tables, I runs over 0 to 7 and P over 0 to 3. Every register in the block works on the rising edge of its clock.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 19 5 6 11 15 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north, middle
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north, middle
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - west
     - fabric clock, ``core_clk`` divided by two, rising edges aligned with ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - west
     - HRESETn, active low, released on a ``fab_clk`` edge and used as the fabric domain's synchronous reset
   * - ``lane_clkI``
     - in
     - 1
     -
     - south, under partition I
     - lane I's recovered clock, 830.08 MHz
   * - ``laneI_rst_n``
     - in
     - 1
     - asynchronous
     - south, under partition I
     - lane I's reset, active low
   * - ``laneI_valid``
     - in
     - 1
     - ``lane_clkI``
     - south, under partition I
     - ``laneI_data`` carries a word this cycle
   * - ``laneI_data``
     - in
     - 128
     - ``lane_clkI``
     - south, under partition I
     - one word of 32 symbols (see Symbols, words and frames in the specification)
   * - ``decP_valid``
     - out
     - 1
     - ``core_clk``
     - north, above columns 2P and 2P+1
     - ``decP_data`` carries a codeword this cycle, one cycle per row on all four ports together
   * - ``decP_data``
     - out
     - 256
     - ``core_clk``
     - north, above columns 2P and 2P+1
     - one soft codeword of 64 symbols (see Decoder port content)
   * - ``ahb_hsel``
     - in
     - 1
     - ``fab_clk``
     - west
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fab_clk``
     - west
     - byte address, bits [1:0] ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - west
     - transfer type, bit 1 marking NONSEQ and SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fab_clk``
     - west
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``fab_clk``
     - west
     - ignored
   * - ``ahb_hburst``
     - in
     - 3
     - ``fab_clk``
     - west
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``fab_clk``
     - west
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fab_clk``
     - west
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``fab_clk``
     - west
     - previous transfer on the bus complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fab_clk``
     - west
     - always 1 (zero wait states)
   * - ``ahb_hresp``
     - out
     - 1
     - ``fab_clk``
     - west
     - always 0 (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - west
     - read data, in the data phase
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - 1 selects ``scan_clk`` at every clock root
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in``
     - in
     - 136
     - ``scan_clk``
     - north, above each column
     - chain inputs
   * - ``scan_out``
     - out
     - 136
     - ``scan_clk``
     - north, above each column
     - chain outputs (tied low in the RTL, driven after stitching)

Port budgets
------------

The delays count from the mean clock arrival at the port registers. The minimum delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``laneI_valid``, ``laneI_data``
     - ``lane_clkI``
     - 0.54 ns
     -
   * - ``decP_valid``, ``decP_data``
     - ``core_clk``
     -
     - 0.5 ns
   * - AHB inputs and ``fab_rst_n``
     - ``fab_clk``
     - 1.1 ns
     -
   * - AHB outputs
     - ``fab_clk``
     -
     - 1.1 ns

The lane inputs leave 629.5 ps of the lane period for the path to the ingress register after the 35 ps uncertainty. The decoder outputs leave 470 ps from the port register's clock to the pin, and the AHB ports leave 840 ps each way.

Decoder port content
--------------------

Rows are counted from R = 0 at each entry into RUNNING (see Write stage and deskew in the specification). A lane's data words are numbered from 0 at the ``sof`` where the lane started, on through later frames, without the marker words. In row R, half h of port P carries lane b's data word R + 8b, where b = (2P + h + R) mod 8. Half 0 is ``decP_data[127:0]`` and half 1 is ``decP_data[255:128]``. Symbol s of the word stands in bits [128h+4s+3:128h+4s].

A lane's words numbered below 8b never appear at a port. There is no back-pressure, so the decoders must take every beat.

Partition ports
===============

All outputs of ``lane_partition`` are registered in ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 19 5 6 11 9 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``lane_clk``
     - in
     - 1
     -
     - south
     - the lane's recovered clock
   * - ``lane_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - lane reset, active low
   * - ``lane_valid``
     - in
     - 1
     - ``lane_clk``
     - south
     - ``lane_data`` carries a word this cycle
   * - ``lane_data``
     - in
     - 128
     - ``lane_clk``
     - south
     - one word of 32 symbols
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - the top's muxed core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - the top's core reset pin, synchronized inside
   * - ``word_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - ``word_data`` carries an aligned word this cycle
   * - ``word_sof``
     - out
     - 1
     - ``core_clk``
     - north
     - the word is data word 0 of a frame
   * - ``word_data``
     - out
     - 128
     - ``core_clk``
     - north
     - aligned data word, marker words removed
   * - ``cfg_valid``
     - in
     - 1
     - ``core_clk``
     - north
     - ``cfg_addr`` and ``cfg_data`` carry a configuration word
   * - ``cfg_addr``
     - in
     - 4
     - ``core_clk``
     - north
     - configuration address (table below)
   * - ``cfg_data``
     - in
     - 32
     - ``core_clk``
     - north
     - configuration data
   * - ``sts_locked``
     - out
     - 1
     - ``core_clk``
     - north
     - synchronized lock state, forced to 0 from the cycle the core domain sees the lane reset or the lane clock absent
   * - ``sts_offset``
     - out
     - 5
     - ``core_clk``
     - north
     - locked offset o, synchronized and quasi-static while locked, and 0 when not locked
   * - ``sts_clock_present``
     - out
     - 1
     - ``core_clk``
     - north
     - 0 while the lane clock monitor finds the lane clock absent
   * - ``sts_enabled``
     - out
     - 1
     - ``core_clk``
     - north
     - effective enable, the enable bit and the stable flag together
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - 1 selects ``scan_clk`` at the lane clock mux
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - north
     - chain inputs, each behind a lockup latch
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - north
     - chain outputs (tied low in the RTL, driven after stitching)

Configuration bus
-----------------

A word is taken at a ``core_clk`` edge with ``cfg_valid`` high while the partition's core side is out of reset. The top sends addresses 0 to 7 in order, one word a cycle, with ``cfg_valid`` high, and the partition is verified with that sequence. The stable-sweep rule is in Configuration sweep in the specification.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``cfg_addr``
     - Content
   * - 0 to 3
     - MARKER0 to MARKER3 in ``cfg_data[31:0]``
   * - 4
     - THRESHOLD in ``cfg_data[7:0]``
   * - 5
     - FRAME_LEN in ``cfg_data[12:0]``
   * - 6
     - this lane's enable in ``cfg_data[0]``
   * - 7
     - end of sweep, data ignored
   * - 8 to 15
     - ignored

AHB-Lite slave
==============

The slave has zero wait states. ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always 0 (OKAY), also while ``fab_rst_n`` is low.

* A transfer is taken at the ``fab_clk`` edge that ends its address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are all 1. IDLE and BUSY transfers are not taken.
* No transfer is taken while ``fab_rst_n`` is low. A transfer whose address phase is the first ``fab_clk`` cycle after ``fab_rst_n`` rises is taken.
* ``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are ignored. Every access is a 32-bit word at ``ahb_haddr[11:2]``. A narrower write writes the whole register from ``ahb_hwdata``. A burst is taken as a sequence of single transfers.
* A write takes ``ahb_hwdata`` of its data phase and updates the register at the edge that ends the data phase.
* A read returns ``ahb_hrdata`` in its data phase. A read whose address phase is the data phase of a write to the same register returns the register's value after that write (for DESKEW_ERROR, with the written ones cleared and a set of that cycle kept).
* Unmapped addresses read 0, and writes to them are ignored. Writes to read-only registers and fields are ignored.

Registers
=========

Addresses are byte addresses. For read-write registers the reset column gives the value after ``fab_rst_n``. For read-only registers it gives the value after ``core_rst_n`` where one is defined. A core reset leaves the fabric registers unchanged.

.. list-table::
   :header-rows: 1
   :widths: 13 17 8 9 13 40

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x5044_4C01
     - block identifier
   * - 0x004
     - LANE_ENABLE
     - RW
     - [7:0]
     - 0x00
     - bit I enables lane I
   * - 0x008
     - THRESHOLD
     - RW
     - [7:0]
     - 8
     - marker mismatch threshold, a match being a count of at most this value
   * - 0x00C
     - FRAME_LEN
     - RW
     - [12:0]
     - 127
     - F/128 - 1, where F is the number of data words a frame
   * - 0x010
     - MARKER0
     - RW
     - [31:0]
     - 0
     - marker pattern bits 31:0 (marker symbols 0 to 15)
   * - 0x014
     - MARKER1
     - RW
     - [31:0]
     - 0
     - marker pattern bits 63:32 (symbols 16 to 31)
   * - 0x018
     - MARKER2
     - RW
     - [31:0]
     - 0
     - marker pattern bits 95:64 (symbols 32 to 47)
   * - 0x01C
     - MARKER3
     - RW
     - [31:0]
     - 0
     - marker pattern bits 127:96 (symbols 48 to 63)
   * - 0x020
     - LOCK_STATUS
     - RO
     - [7:0]
     - 0
     - bit I is lane I's ``sts_locked``
   * - 0x024
     - CLOCK_STATUS
     - RO
     - [7:0]
     - see below
     - bit I is lane I's ``sts_clock_present``
   * - 0x028
     - DESKEW_ERROR
     - W1C
     - [7:0]
     - 0
     - bit I is set when a write of lane I would take its unread count above the limit (see Bank capacity in the specification), sticky until a write of 1 clears it
   * - 0x02C
     - ALIGN_STATUS
     - RO
     - [0]
     - 0
     - 1 while the top is RUNNING
   * - 0x040 + 4I
     - LANE_STATUS0 to LANE_STATUS7
     - RO
     - see below
     -
     - lane I's status
   * - 0x060
     - ROW_COUNT
     - RO
     - [31:0]
     - 0
     - rows delivered (cycles with ``decP_valid`` high) since the core reset, wrapping at 2^32

LANE_STATUS fields:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [4:0]
     - ``sts_offset``
   * - [8]
     - ``sts_locked``
   * - [9]
     - ``sts_clock_present``
   * - [10]
     - ``sts_enabled``
   * - [23:16]
     - lock-loss count, the number of falling edges of ``sts_locked``, saturating at 255 and cleared only by ``fab_rst_n``

A lock loss is any fall of ``sts_locked``, so a lane disable, a lane reset, a stopped lane clock and a core reset each count one for a lane that was locked.

Bits outside the listed fields read 0. A status read samples the core-domain registers directly as a 2:1 synchronous crossing, so a multi-bit field is never torn. It returns the value at a ``core_clk`` edge between the start of the address phase and the end of the data phase.

The value of CLOCK_STATUS in the first 16 core cycles after a core reset is not specified. In those cycles the ``sts_locked`` of a lane whose clock is stopped is not specified either, and its fall counts as a lock loss. After that, a bit is 0 exactly while the lane clock monitor finds that lane's clock absent (see Lane clock monitor in the specification).

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Bank write and read in one cycle
     - At different addresses in RUNNING. The scheduler issues a row only in a cycle after the last of its words was written, and the unread limit keeps every write short of the address being read. They can meet once at a return to ALIGNING. A row R issued at the edge at which the top's restart rises reads bank i at the second edge after it, at address (R + 8i) mod 128. If lane i's ``sof`` word is registered at the edge between, the lane writes that word at address 0 on the same second edge. The two meet when (R + 8i) mod 128 is 0. The macro model then returns the old word, which is the row's own data, and the row is delivered. The macro's views do not define this case, and each of the two clock pins has its own clock gate.
   * - Hardware set of a DESKEW_ERROR bit and an AHB write of 1 to it in the same ``fab_clk`` cycle
     - The bit stays set. A set while ``fab_rst_n`` is low is lost.
   * - AHB write to a configuration register in the cycle that the sweep samples it
     - The sweep carries the old or the new value in that sweep (the order is free) and the new value in every later one.
   * - Configuration change while a lane runs
     - The lane restarts. Its ``sts_enabled`` drops for at least one sweep, it goes to DISABLED, and it hunts with the new values when the next stable sweep ends. Its ``sts_locked`` falls, so the top returns to ALIGNING and every lane realigns. A write of a register's current value changes nothing.
   * - Several configuration registers written one after another (MARKER0 to MARKER3)
     - Each write that changes a value restarts the lanes. Until the last write has been swept, a lane may hunt with a partly written pattern. Clearing LANE_ENABLE first avoids this.
   * - Change of one lane's enable bit
     - Only that lane's ``sts_enabled`` changes. The other lanes keep their lock, but the top returns to ALIGNING when a lane's enable falls and waits for all eight lanes.
   * - AHB read of a status register while the core domain updates it
     - The old or the new value (the order is free), never a mix of the two.
   * - AHB read in the cycle after a write to the same register
     - The written value.
   * - A lock loss caused by a fabric reset itself (LANE_ENABLE returning to 0)
     - Counted when ``sts_locked`` falls after ``fab_rst_n`` rises, lost when it falls during the reset, so the count reads 0 or 1 (the order is free).
   * - Configuration bus while the partition's core side is in reset
     - The words are ignored, the stored values keep their reset values and the stable flag stays clear. A sweep that overlaps the reset does not count, so the stable flag is set at the end of the third sweep after the core side leaves reset at the latest.
   * - Lane reset while the lane clock is stopped
     - ``sts_locked`` falls as soon as the core domain sees the reset. The lane domain takes the reset when its clock returns.
   * - Lane reset and lane clock absent together
     - The lane domain stays in reset until both have ended.

Resets at the ports
===================

What each reset does to the block as a whole is in Resets in the specification. A domain's logic enters reset two edges of its own clock after an asynchronous reset pin falls, and leaves it four edges after the pin rises (five when the rise falls within a flop's setup window).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Port
     - Reset asserted during a transfer
     - First transfer after the reset
   * - Lane input
     - A lane reset drops the words sampled once the lane domain is in reset, and the words still in the partition and its FIFO. A core reset resets the FIFO on both sides, so no word passes to the core side, and the lane stops accepting words once it sees its enable fall.
     - With ``lane_rst_n`` released between two edges, the word sampled at the fifth ``lane_clk`` edge after the release is accepted when ``sts_enabled`` is 1.
   * - Partition word output
     - A core reset holds ``word_valid`` low from the third ``core_clk`` edge after ``core_rst_n`` falls. Words in the FIFO are lost under either reset, never delivered twice.
     - The FIFO restarts with both pointers at zero. The first word written once both sides are out of reset is the first delivered.
   * - Configuration bus
     - See Where requests meet.
     - The first complete sweep after the core side leaves reset is taken.
   * - Decoder ports
     - A core reset holds ``decP_valid`` low from the third ``core_clk`` edge after ``core_rst_n`` falls, and the rows in the read pipeline are dropped whole. A lane reset, a stopped lane clock or a deskew error returns the top to ALIGNING. The rows already issued are delivered, and no new row is issued until RUNNING.
     - The first row after RUNNING, with R = 0.
   * - AHB slave
     - ``fab_rst_n`` low in the data phase of a write returns the register to its reset value and the write is lost. ``ahb_hrdata`` in the data phase of a read is undefined. A core reset during a transfer does not disturb it. A status read returns the value before or after the reset (the order is free).
     - See AHB-Lite slave.
