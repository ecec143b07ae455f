=======================
Pingo-DIL specification
=======================

Pingo-DIL is a soft-decision lane deskew and deinterleaver for a 1.6T intensity-modulated optical DSP receiver. It sits between eight PAM4 lane equalizers and the inner Hamming(128,120) soft decoders. The block finds each lane's alignment marker, aligns the lane to it, deskews the eight lanes, undoes the transmitter's convolutional interleave and hands soft codewords to four decoder ports. The chip carries four copies. Each copy takes a share of every lane's symbols and has its own marker pattern.

We build it in ASAP7 for a 1.0 GHz core clock, in two levels: eight copies of one hardened lane partition in a row along the south edge, and a top that holds the memories, the crossbar and the register interface. The ports and registers are specified in the interface document.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 10 14 7 12 57

   * - Level
     - Module
     - Copies
     - Placed cells
     - Contents
   * - partition
     - ``lane_partition``
     - 8
     - 21,110
     - ingress register, marker correlator, lock control, word aligner, marker removal, asynchronous FIFO, configuration copy, lane clock monitor, lane clock mux
   * - top
     - ``pingo_dil``
     - 1
     - 24,532 own cells
     - write stage and deskew, read scheduler, 8 banks of 2 SRAMs, crossbar, decoder port registers, AHB-Lite register file, configuration sweep, core and fabric clock muxes

The placed counts are those of the release run of b4a690d (release 1.1.2, both finished layouts, counted by the layout-targets check), standard cells without fillers, decaps and taps. The kinds of cell below are told apart by the instance names that synthesis and each layout step give, and clock port buffers count as port buffers. The block holds 8 x 21,110 + 24,532 = 193,412 placed cells and 16 register files, 7.9% under the 210,000 that we planned.

* With ``OFFSETS_PER_CYCLE`` at its maximum of 32, the partition has 21,110 cells, 12.0% under the planned 24,000 and 0.5% over our plan of 21,000. Synthesis gave 17,726 cells. The finished layout holds 17,629 cells of logic, registers, clock gates and ties, 1,594 hold buffers, 1,356 repair buffers, 338 port buffers, 163 clock buffers and 30 lockup latches.
* The top has 24,532 own cells, 36.3% over the planned 18,000 and within our plan of 25,100. Synthesis gave 13,124 standard cells. The finished layout holds 12,931 cells of logic, registers and clock gates, 28 tie cells, 7,487 repair buffers, 2,383 port buffers, 1,441 hold buffers and 262 clock tree cells. Of the tie cells, 16 hold the register files' write masks at one, one for each file.


In release 1.1 (release run of e06fe8a, 20,939 and 25,052 cells), against release 1.0.1 (release run of a5ced25, 22,029 and 28,417 cells), the counts moved as follows:

* The partition lost 1,125 hold buffers, most of them the 849 of the configuration capture, whose hold check in shift is gone (see the hold note). The correlator's 33 clock gates stand among its logic.
* The top lost 2,912 repair buffers, because the repair on extracted wires after detailed routing now mends setup and hold alone and the router cures no crosstalk, and 1,008 tie cells, because each register file takes one tie for its 64 mask pins instead of one a pin.
* The top gained 615 hold buffers and 57 scan clock delay buffers (97 against 40, see Clock trees). The hold buffers went to the read data from the register files into the SRAM read registers (212), the decoder outputs (176), the 2:1 paths (130 more) and the ``scan_in`` ports (80 more), as the hold note shows. Its 32 register file clock gates (ICGx4) replace the 16 BUFx16f taps.
* With these plans the block comes to 8 x 21,000 + 25,100 = 193,100 placed cells.


The partition has one sizing parameter, ``OFFSETS_PER_CYCLE`` (N, 8 to 32, default 32), the number of marker offsets that the correlator tests per lane cycle. It is 32 and never overridden at an instance, so the hardened partition is exactly its RTL. No other parameter of ``lane_partition`` is overridden either.

The memories are the platform's ``fakeregfile_128x64`` macros. Each is a two-port memory (write port on ``wclk``, read port on ``rclk``) of 128 words of 64 bits, 8.36 x 33.6 um, with its pins on the left edge in M4. The platform's Verilog model has the wrong ports, so we keep our own model with exactly the LEF pins. Every macro sits behind the wrapper ``sram_128x64``. A bank is two macros side by side. Macro 0 holds symbols 0 to 15 of a word (bits 63:0) and macro 1 holds symbols 16 to 31 (bits 127:64), so a bank holds 128 words of 128 bits. The write mask is tied to all ones. The wrapper also gates the macro's two clocks (see Register file clock gates).

The macro's timing view is typical only (218 ps clock to output, 50 ps setup and 50 ps hold on every input). Every figure below that rests on it is marked as an estimate.

Symbols, words and frames
=========================

A symbol is 4 bits. Bits [1:0] are the two hard bits and bits [3:2] the reliability. A word is 32 symbols (128 bits) with symbol s in bits [4s+3:4s]. Symbol 0 is the earliest in the lane's stream, so word t holds stream symbols 32t to 32t+31. Only cycles with ``lane_valid`` high carry a word, and every count of words in this document counts valid words only.

Each lane carries frames. A frame is a 64-symbol marker followed by F data words (32F symbols), so a frame is F+2 words long.

* The marker carries 128 hard bits, one pattern per block copy, programmed in MARKER0 to MARKER3. Marker symbol j has the hard bits MARKER[2j+1:2j] of the 128-bit pattern, so MARKER0 (pattern bits 31:0) covers marker symbols 0 to 15. The reliability bits of marker symbols are ignored.
* F = (FRAME_LEN + 1) x 128 with FRAME_LEN from 0 to 8,191, so F runs from 128 to 1,048,576 words. The default FRAME_LEN of 127 gives F = 16,384. Because F is a multiple of 128, a frame's word index maps onto the 128 bank addresses without a seam.
* The marker may start at any stream symbol m. Its offset is o = m mod 32. The next marker starts at m + 32(F+2).
* Aligned data word k of a frame (k = 0 to F-1) holds stream symbols m+64+32k to m+64+32k+31 in order, so aligned symbol 0 is stream symbol m+64+32k.
* A codeword is 64 symbols, 128 code bits with their reliability, 256 bits in all. It is exactly one decoder port beat.

At the default frame length a marker period is 16,386 words, or 19.7 us at 830.08 MHz. At F = 1,024 it is 1.24 us.

Lane partition
==============

The partition runs in its lane clock from the south edge up to the FIFO, and in the core clock from the FIFO to its north edge.

Ingress
-------

``lane_valid`` and ``lane_data`` are registered at the south edge. Nothing is accepted while the lane domain is in reset or the lane is not enabled.

Marker correlator
-----------------

The correlator holds a window of three valid words (96 symbols). The window starts empty whenever the lane is enabled or leaves reset. For each tested offset o it counts the hard-bit mismatches between window symbols o to o+63 and the marker (0 to 128) in a pipelined adder tree, and flags a match when the count is at most THRESHOLD.

With N offsets a cycle, the 32 offsets form ceil(32/N) groups of N, group g holding offsets gN to gN+N-1. In HUNT the tested group advances by one every F+2 valid words. HUNT starts at group 0 after an enable or a reset, and after a third miss at the group of the offset that was locked. Each group therefore watches one whole marker period, and every symbol position of the stream is tested once as a marker start. Lock takes at most ceil(32/N) marker periods, which is one at N = 32 and four at N = 8.

The correlator sets the partition's size. At N = 32 it compares 32 x 128 = 4,096 hard bits a cycle, and each offset's 128-input mismatch count takes about 120 full adders, about 3,800 in all.

The count runs in two register stages. The first holds four partial counts of 16 symbols for each offset, and the second the match flag of each offset. A window that ends with a valid word at the ingress register therefore gives its match flags two cycles later, and at most two more windows can enter in those two cycles.

In LOCKED the correlator serves only the check at the expected position, so it is stopped between checks. It is enabled in DISABLED and HUNT, and in LOCKED only near the expected position (see Lock control). Its registers are gated as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Registers
     - Flops at N = 32
     - Loaded
   * - window (the two older words)
     - 128
     - on a valid word while enabled, through one clock gate
   * - partial counts
     - 768
     - in every cycle while enabled, through one clock gate per offset
   * - match flags
     - 32
     - with their offset's partial counts, through the same gate
   * - fill count, valid and group stages
     - 4 to 8
     - on the lane clock without a gate

The newest word enters the window through an AND with the enable. While the correlator is stopped, the adder trees therefore see the held window and a word of zeros, and stay still. The match flags keep stale values then, which lock control never reads (see Lock control).

Lock control
------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - State
     - Event
     - Next state
   * - any
     - lane not enabled
     - DISABLED
   * - DISABLED
     - lane enabled
     - HUNT
   * - HUNT
     - first match (lowest offset wins when several match at one window position)
     - LOCKED, at once
   * - LOCKED
     - marker found at the expected position
     - LOCKED, miss count cleared
   * - LOCKED
     - first or second miss in a row
     - LOCKED
   * - LOCKED
     - third miss in a row
     - HUNT

In LOCKED only the expected position is checked. It is m + 32(F+2) after the last marker, at the same offset. On the first and second miss the lane keeps its framing and treats the expected position as the marker anyway.

Lock control counts the windows that reach the match flags after the lock, with a period of F+2 windows. The count starts at a lead of 5 when the lane locks and returns to 0 after F+1, so it wraps on the window five before the expected one and reads 4 at the expected one, where the match flag of the locked offset is checked. A wake flag is set by the wrap in LOCKED and cleared by the check at the expected position. The correlator's enable is high outside LOCKED and while the wake flag is set. The flag is also cleared on the first edge outside LOCKED, where the enable is high in any case.

The lead is the correlator's two pipeline stages, plus one cycle for the wake flag, plus the two words that the expected window holds before its newest. A lead of 4 loses word e-2 whenever three words arrive in consecutive cycles, and the expected marker is then missed. A pipeline stage added to the correlator must raise the lead by one. Taking E as the expected window, which ends with valid word e:

* When the wrap reports window E-5, the ingress register holds at most word e-3. The enable is therefore high from the next cycle on, before words e-2 and e-1 enter, and the window registers load both of them. Window E is then the same as in a correlator that never stops, and so is its match flag.
* The words that enter in the two cycles up to the check (e+1 and e+2 when the lane delivers a word every cycle) are still taken with the enable high.
* On a third miss the lane returns to HUNT on the edge of the check, and the enable stays high from there on. The first windows tested in HUNT are therefore the same as in a correlator that never stops.
* Otherwise the enable falls on that edge, and the windows still in the pipeline are dropped, because LOCKED reads no match flag before the next expected window.
* On a lock in HUNT the enable falls on the edge of the lock, for the same reason.

The enable is formed from two registers, the lock state and the wake flag. In shift the gates are open through their test enable. The ports and status registers behave exactly as with a correlator that never stops, cycle by cycle.

At F = 1,024 the correlator runs for about 5 of every 1,026 windows while LOCKED. On the workload the partition's power at TT falls from 11.04 mW in the release run of a5ced25 to 3.966 mW in the release run of e06fe8a (the sign-off's power check). In the release run of b4a690d it is 3.949 mW, and each partition counts at that figure in the top's power.


Aligner and marker removal
--------------------------

The aligner rotates the two-word window to the locked offset in two stages of symbol multiplexers. A word leaves with the valid word after the one that holds its first symbol, so at offset 0 the last word before a gap in ``lane_valid`` waits for the next valid word. Marker removal then drops the two marker words and tags data word 0 of the frame as start of frame (``sof``). Only words produced while LOCKED go to the FIFO. The first is the ``sof`` word of the frame whose marker caused the lock.

Asynchronous FIFO
-----------------

The FIFO has 8 entries of 129 bits (``sof`` and the word). Its pointers are Gray coded and cross through two-flop synchronizers. The core side pops whenever the FIFO is not empty and presents ``word_valid``, ``word_sof`` and ``word_data`` from registers.

The FIFO never back-pressures the lane. It cannot overflow as long as the lane's valid-word rate stays at or below the core clock rate. At line rate the lane fills at most 0.83 words per core cycle, and the full-rate case, with the lane clocks at the core frequency, is the limit.

Configuration copy
------------------

Each partition keeps its own copy of the configuration, written by the top's configuration sweep (see Configuration sweep). A core reset returns the stored values to the registers' reset values in the interface document. The lane domain captures the marker, threshold and frame length when the synchronized effective enable rises, and holds them while the lane is enabled.

Lane clock monitor
------------------

A toggle register in the lane domain is synchronized into the core clock. When it has not changed for 16 core cycles, the lane clock is absent. Core cycles in which the core domain sees the lane reset do not count, so a lane reset alone never reports the clock absent. The partition then reports ``sts_clock_present`` low and holds the lane domain in reset (see Resets) until the toggle moves again. The toggle is reset only by the ``lane_rst_n`` pin's synchronizer, never by the monitor, so it keeps running while the monitor holds the rest of the lane in reset.

Top
===

Write stage and deskew
----------------------

Each lane's ``word_valid``, ``word_sof`` and ``word_data`` are registered at the partition's north edge and written into bank b = lane b.

The top is either ALIGNING or RUNNING. It enters ALIGNING after a core reset, when any lane's reset is seen in the core domain (a lane not enabled or a lane clock absent counts as the same), when any lane's ``sts_locked`` falls, and on any deskew error. In ALIGNING:

* Every lane discards its words until its next ``sof``.
* A lane with a ``sof`` becomes started, with frame word index 0 at that word, and counts its valid words from there.
* If a started lane's index reaches 48 (its 49th word) while not all eight lanes are started, that lane drops its start silently, with no error, and waits for its next ``sof``. An eighth start in that same cycle counts, so starts exactly 48 words apart align.
* When the eighth lane starts, the top enters RUNNING. All eight frame starts then lie within 48 words of the earliest.

The 48-word window is 1,536 symbols, 57.8 ns at 830.08 MHz. The silent drop keeps every lane on the same frame even at the shortest frame length, where two frame starts of one lane are only 130 words apart.

A lane's write address is its frame word index modulo 128. The index runs on across frames without a restart, since F is a multiple of 128 and the marker words never reach the top. Writing by frame index is what deskews the lanes, because equal indices of all eight lanes land at the same address.

Deinterleave and read scheduling
--------------------------------

The transmitter delays lane i by i x J words, with J = 8. Row R is therefore lane i's word R + 8i for every i. In RUNNING the read scheduler counts rows from R = 0 and issues row R once every lane i has written its word with index R + 8i, in a cycle after that write. Each lane's write stage keeps a registered ready flag for the next issue, and the scheduler registers the AND of the eight flags as that issue. The AND also goes back to every write stage, which prepares its flag for the issue that actually follows, whatever the other lanes show. Issuing row R reads bank i at address (R + 8i) mod 128, all eight banks in the same cycle. At most one row is issued per core cycle, so each bank is read at most once a cycle and reads never conflict.

A lane's words with index below 8i belong to rows before the start and are never read.

Bank capacity
-------------

A lane's unread count is the number of its written words with index at or above R + 8i, where R is the next row to issue. The deepest bank is lane 0's when lane 0 also starts first. Its words wait for the skew and for lane 7's words, which are read 7 x J words further on.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution
     - Words
   * - skew window between the earliest and the latest frame start
     - 48
   * - deinterleave delay of lane 7 against lane 0, 7 x J
     - 56
   * - FIFO of 8 entries, write stage and scheduler, as a difference between lanes
     - about 12
   * - worst-case unread count
     - 116
   * - deskew error limit
     - 120
   * - bank depth
     - 128

In RUNNING, a write that would take a lane's unread count above 120 sets that lane's sticky DESKEW_ERROR bit and returns the top to ALIGNING, for all lanes. The 8 words between the limit and the bank depth keep every write clear of the address that the scheduler reads.

We rely on the lanes carrying the same symbol rate on average, as they do when all lanes come from one transmitter. A lasting rate difference between two lanes moves their skew by one word every 1/d words for a relative rate difference d (every 5,000 words at 200 ppm). It ends in a deskew error and a realignment when the unread count reaches the limit.

Read pipeline, crossbar and decoder ports
-----------------------------------------

A read passes the bank address register, the macro read (edge 1), the SRAM read register (edge 2), and the crossbar and decoder port register (edge 3). Bank address to port is 3 cycles, within the specification's 4. The crossbar is exactly one cycle from the SRAM read register to the port register.

The crossbar takes 8 inputs of 128 bits to 8 half-ports of 128 bits. Each half-port has a registered 3-bit select and an 8:1 one-hot AND-OR select per bit. For row R, half h of decoder port p (h = 0 is ``decP_data[127:0]``, h = 1 is ``decP_data[255:128]``) takes the word of bank (2p + h + R) mod 8. Every codeword thus mixes two lanes, and every lane feeds every port in turn.

All four ports carry the same row in the same cycle. ``decP_valid`` is high for exactly one cycle per row on all four ports. There is no back-pressure.

Register file clock gates
-------------------------

The macro's Liberty charges 1.345 pJ on every edge of ``wclk`` and of ``rclk``, whatever its enables. With both pins on the free-running core clock, the 16 files took 86.2 mW of the top's 242.0 mW at TT on the workload (5.39 mW each, release run of a5ced25), although at line rate a bank is written and read on about 83% of cycles. The wrapper ``sram_128x64`` therefore clocks each pin through a clock gate of its own (wrapper ``clock_gate``):

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Gate
     - Clocks
     - Enable
     - Source of the enable
   * - ``u_write_gate``
     - ``wclk``
     - ``write_enable``, also on ``wen_in``
     - the write stage, ``stage_valid & (started | stage_sof)``, combinational from write-stage registers
   * - ``u_read_gate``
     - ``rclk``
     - ``read_enable``, also on ``ren_in``
     - the bank address register (``macro_read_enable``), the scheduler's ``issue`` of the cycle before

Both gates take the net that the macro samples at its enable pin, so a gated edge reaches the macro in exactly the cycles in which the macro would have written or read, and every other edge is one on which the macro, with its enable low, did nothing. The gate's latch is open while the clock is low and holds the enable through the high phase, so the enable is taken from the same cycle as at ``wen_in`` and ``ren_in``. The macro keeps its enable pins, so the files behave cycle by cycle as without the gates. For the same reason no simulation sees a gate that never closes. The clock tree stage therefore stops when a gate's enable does not come, through buffers, from the pin that drives its file's enable, or its test enable not from ``scan_en``, and otherwise only the power check would show it. The two macros of a bank have gates of their own, because each pair of gates stands beside its own file's clock pins.

The test enable of every file gate is ``scan_en``, as for the other gates of the top. In shift all gates are open and the files are clocked by ``scan_clk`` on every shift edge, as before. The files hold no scan state, and what they write while the chains shift is never read as data. In ``func`` ``scan_en`` is 0.

The write stage's ``stage_valid`` and the bank's ``macro_read_enable`` have a synchronous reset, so from the first clock edge in a core reset both gates are closed and stay closed until the first write and the first issue. Before that edge the enables are unknown in a four-state simulation. The gate then passes an unknown edge with an unknown enable, on which the macro model neither writes nor reads, as it did with the free-running clock.

In steady operation at line rate a bank is written and read on 0.83008 x 1,024/1,026 = 82.85% of cycles, so 17.15% of the edges of each pin drop out: 16 x 2 pins x 2.69 pJ x 0.1715 x 1.0 GHz is 14.8 mW, against the 12.1 mW that brings the top to 229.9 mW. The workload that the power check simulates also holds the cycles before the lanes are aligned, in which nothing is written or read, so the check sees more than that. The 32 gates take less power than the 16 BUFx16f taps that they replace.

The sign-off's power check on the workload measured the gates alone on a layout of 868981c, whose partitions still counted at 11.04 mW, and then release 1.1 with the correlator also stopped in LOCKED:

.. list-table:: Top power at TT on the workload, mW (sign-off power check)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - release run of a5ced25
     - layout of 868981c
     - release run of e06fe8a
   * - register files, internal (16)
     - 86.21
     - 68.14
     - 68.14
   * - register files, Liberty in all (16)
     - 88.73
     -
     - 70.67
   * - partitions (8)
     - 88.33
     - 88.33
     - 31.73
   * - macros with the partitions and the 2.5 mW a file
     - 217.06
     - 199.05
     - 142.40
   * - register file clock taps (16 BUFx16f) or gates (32 ICGx4)
     - 0.52
     - 0.38
     - 0.40
   * - clock network
     - 3.11
     - 3.06
     - 2.83
   * - top's own standard cells
     - 24.95
     - 25.25
     - 23.68
   * - top
     - 242.0
     - 224.3
     - 166.1


The top's 166.1 mW meets release 1.1's goal of 229.9 mW. Of the 75.9 mW saved against release 1.0.1, the gates take 18.1 mW off the files, the correlator 56.6 mW off the partitions and the top's own cells 1.3 mW. A dash marks a figure not recorded for that layout.

A file now takes 4.25 to 4.27 mW of internal power against 5.39 mW in both layouts with the gates, so its clock pins see 79% of the edges over the workload, which includes the cycles before the lanes are aligned. The files' power rests on their Liberty, so these figures are estimates.

Throughput
==========

Eight lanes of 32 symbols at 830.08 MHz carry 212.5 Gsymbol/s. The top takes 256 symbols per 1.0 GHz core cycle, so it is 83.0% used at line rate. A row is 8 words of 32 symbols, which is 256 symbols or four codewords.

The two marker words of each frame carry no data, so with F data words a frame the ports carry:

* 4 x 0.83008 x F/(F+2) codewords per core cycle at line rate, 3.314 at F = 1,024
* 4 x F/(F+2) codewords per core cycle with the lane clocks at the core frequency, 3.992 at F = 1,024

The testbench measures both at F = 1,024 over whole frames in steady state, counting four codewords per delivered row. The workload run (line rate with a +/-100 ppm spread of the lane clocks, also the activity for power) prints ``FIGURE codewords_per_cycle`` and the full-rate run prints ``FIGURE peak_codewords_per_cycle``. The specification's limits are at least 3.30 and at least 3.96.

Configuration sweep
===================

The register file lives in the fabric clock. A core-clock counter in the top sends the configuration to every partition over a narrow write bus (``cfg_valid``, ``cfg_addr``, ``cfg_data``), addresses 0 to 7 in order, one word per core cycle, continuously. The data are sampled from the fabric registers as a synchronous 2:1 crossing. Address 6 carries LANE_ENABLE[i] to partition i. A sweep takes 8 core cycles. The bus encoding is in the interface document.

Each partition applies the stable-sweep rule to its copy:

* Its stable flag is set at an address-7 word that ends a sweep in which addresses 0 to 6 arrived in order, none of them changed its stored value, and the partition's core side was out of reset for the whole sweep.
* The flag is cleared by reset and by any word that changes a stored value.
* The effective enable is the lane's enable bit and the stable flag together, reported as ``sts_enabled``.

So a lane never captures a half-written configuration, also after a core reset. Any change of a value that reaches a lane restarts it. The enable drops for at least one sweep, and then the lane hunts with the new values. Writing a register with its current value changes nothing. A change of another lane's enable bit does not disturb this lane, but the top returns to ALIGNING whenever a lane's enable or lock falls.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 26 28

   * - Clock
     - Port
     - Period
     - Source
     - Role
   * - ``core_clk``
     - ``core_clk``
     - 1.000 ns
     - core PLL
     - top data path, SRAMs, FIFO read sides, partition core sides
   * - ``fab_clk``
     - ``fab_clk``
     - 2.000 ns
     - ``core_clk`` divided by two at the chip clock generator, rising edges aligned with ``core_clk``
     - AHB-Lite and register file
   * - ``lane_clk0`` to ``lane_clk7``
     - ``lane_clk0`` to ``lane_clk7`` (``lane_clk`` in the partition)
     - 1.2045 ns
     - each lane's clock recovery, 830.08 MHz +/-100 ppm, asynchronous to every other clock
     - partition from the ingress register to the FIFO write side
   * - ``scan_clk``
     - ``scan_clk``
     - 10.0 ns
     - tester
     - shift only

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift``, both are 1 and only ``scan_clk`` is defined. Every clock root has a clock mux (wrapper ``clock_mux``) that selects ``scan_clk`` when ``scan_mode`` is 1. The top has one for ``core_clk`` and one for ``fab_clk``, and each partition has one for its lane clock. The partition's ``core_clk`` pin is fed from the top's muxed core clock. Since release 1.1.1 its ``scan_clk`` pin is fed from the same clock, through a clock gate of its own at the top (``g_partition_scan_clock[I].u_gate``, enabled by ``scan_mode`` with ``scan_en`` as its test enable): in shift both pins take ``scan_clk`` over one path up to the partition, but for that gate, and in func the gate holds the pin low, as the partition's own constraints and power take it. In shift, ten roots (core, fabric and eight lanes) run from ``scan_clk``.

``fab_clk`` and ``core_clk`` are timed both ways as synchronous clocks. Every lane to core crossing goes through one of these:

* the FIFO, with Gray pointers and data qualified by the synchronized pointer
* the quasi-static configuration, captured in the lane domain on a synchronized enable
* single-bit status synchronizers (lock state, lane clock toggle, reset)

These crossings are bounded with ``set_max_delay``, never with clock groups.

Resets
======

``core_rst_n`` and ``laneI_rst_n`` are asynchronous active-low pins. Each pair of a reset pin and a clock domain has its own ``reset_sync``. It holds two flops with asynchronous reset (DFFASRHQNx1 type, kept out of the scan chains) that assert at once and release after two edges, followed by two plain flops. The logic uses the last flop, so a running domain sees both edges of the reset synchronized. The latencies that this gives at the ports are in the interface document. A reset that arrives while the clock is stopped is held in the asynchronous flops and acts as soon as the clock returns. Every other register uses a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.

``fab_rst_n`` (HRESETn) is released on a ``fab_clk`` edge, as AMBA requires, and is used directly as the fabric domain's synchronous reset. It is timed as an input on ``fab_clk``, so the first AHB transfer after it rises is captured.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - The top's core logic returns to ALIGNING with ``decP_valid`` low, the row counter and ROW_COUNT at 0, and the sweep restarting at address 0. Every partition's core side, every FIFO on both sides and every partition's configuration copy are reset. The copies take the registers' reset values and lose their stable flag, so every lane's enable drops and every lane hunts again after its first stable sweep. The fabric registers keep their values.
   * - ``laneI_rst_n``
     - Lane I's lane domain returns to HUNT (DISABLED when not enabled), and lane I's FIFO is reset on both sides. The core domain forces lane I's ``sts_locked`` to 0 as soon as it sees the reset, so the top returns to ALIGNING. The other lanes keep their lock.
   * - ``fab_rst_n``
     - The AHB slave and every register return to their reset values. LANE_ENABLE becomes 0, so the next sweep disables every lane and traffic stops. The core logic is not reset.
   * - lane I clock absent
     - Acts as a reset of lane I's lane domain and of lane I's FIFO on both sides, held until the clock is present again. The lane then restarts in HUNT with both FIFO pointers at zero.

Both FIFO sides are reset by either reset (lane, core or clock absent). A side in reset neither writes nor reads. After reset a side transfers only when it is out of reset, sees the other side's ready flag (synchronized) high, and has seen it low since its own reset began. Each side also keeps its own flag low after its reset until it has seen the other side's flag low, so a reset of either side reaches the other however short it is. A clock monitor reset can last a single core cycle, less than a lane cycle. Reads therefore restart only with both pointers at zero, and a Gray pointer never jumps.

No port accepts a transfer while the logic behind it is in reset:

* the lane input, while the lane domain is in reset (pin or clock absent)
* the configuration bus, while the partition's core side is in reset
* the partition's word output and the decoder ports, which stay invalid while the core domain is in reset
* the AHB slave, which takes no transfer while ``fab_rst_n`` is low

A reset pulse must last at least 8 cycles of the slowest running clock among the domains that it resets. That is 9.64 ns for ``core_rst_n`` and ``laneI_rst_n`` with the lanes at line rate, and 16 ns for ``fab_rst_n``. Shorter pulses at the pins are not verified.

The first access after each reset must work:

* An AHB transfer whose address phase is the first ``fab_clk`` cycle after ``fab_rst_n`` rises is taken.
* A valid lane word in the first lane cycle after the lane domain leaves reset is accepted, if the lane is enabled.
* After a core reset the sweep starts in the first core cycle out of reset and reaches the partitions two core cycles later, through the sweep register and the bus stage of its half of the die. Each FIFO restarts with both pointers at zero once both of its sides are out of reset.

Floorplan
=========

The outline, the partition row and the channels below are those of the release run of b4a690d, read from its finished DEF files, and are the same as in release 1.0 (release run of 83848b5). ``make layout-targets`` holds each layout to them.


Partition
---------

The partition's outline comes from its first synthesis, 17,446 cells in 2,755 um2. The floorplan counts each flop at the area of the scan flop that replaces it and plans in the 6% that port buffers and placement repair add. At the specification's 58% and twice as tall as wide, that gives 53.568 x 108.0 um, a height over width of 2.016. In the release run of b4a690d the layout has 3,321.8 um2 of cells, 58.1% of the core at placement and 61.1% when finished, after the clock trees and hold repair (3,391.2 um2 and 62.3% in release 1.0.1).


The partition's pins are on two edges. The south edge carries the lane reset, valid and 128 data pins (130 pins, one per 0.38 um). The north edge carries the lane clock at its middle, the core clock and reset, the word output (130), the configuration bus (37), the status (8) and scan (35), 213 pins at one per 0.25 um. Both fit easily on the 0.048 um M5 track pitch. Up to release 1.1 the lane clock stood on the south edge with the other lane pins. The top has no rows under the partitions, so the buffer of the ``lane_clkI`` port stands in the first row above the partition, and the clock ran from the port up over the partition to that buffer and back down to the pin: two wires of about 110 um on M7, which on some lanes lay on neighbouring tracks and coupled. Release 1.1.1 moves the pin to the north edge, beside the buffer (see Clock trees).

Die
---

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um
   * - west margin
     - 6.336
   * - eight partitions of 53.568
     - 428.544
   * - seven channels of 11.52
     - 80.64
   * - east margin
     - 6.336
   * - die width
     - 521.856
   * - die height, width over height 2.983
     - 174.96
   * - partition inset from the south edge
     - 2.016
   * - band above the partitions (174.96 - 2.016 - 108.0)
     - 64.944

A partition's west edge falls on a common step of the M3, M5 and M7 pitches, 0.576 um, so that its pins lie on the top's tracks. The channel is the largest multiple of that step within the specification's 12 um, 11.52 um, and the margins the smallest above 6 um. The partition pitch is 65.088 um, so partition I spans x = 6.336 + 65.088 I to 59.904 + 65.088 I um. The height is a third of the width, rounded to a common step of the row height and the M4 pitch (2.16 um).

Bank I's two macros stand upright two rows above partition I's north edge, at y = 110.592 um, centred on the column. The macro with symbols 0 to 15 (bits 63:0) stands on the west with its pin edge facing east (MY). The macro with symbols 16 to 31 (bits 127:64) stands on the east with its pin edge facing west (R0). The gap between the two pin edges is 20 um and holds rows for the bank's write, address and read registers and the lane's unread count. The rows keep 2 um clear of a macro's long edges, which leaves 16 um of rows in the gap, and two rows clear of its ends. Each macro is moved up by less than an M4 pitch so that its pins lie on the M4 tracks, and every pin is reached along its own M4 track. Above the pair, the rest of the band holds the crossbar and the decoder port registers under their pins. The AHB slave and register file sit at the west end of the band, next to their pins.

Earlier floorplans had the macros turned R90 and stacked (see Crossbar cut and the M6/M7 plan), and we gave the turn up for pin access. Turned, every pin had to be reached from M5, and the via's landing on M4 came within the spacing of the macro's own M4 supply stripes, which end 24 nm inside the pins. The router left 5,312 markers with the macros turned and 16 with them upright on the partitions' edge, each at a macro's lowest pin. Two rows higher it leaves none.

The top's own cells need little area. In the release run of b4a690d its 24,532 cells take 3,445.7 um2 in a band of 33,891 um2, of which the 16 macros take 4,494.3 um2. The band is limited by wiring, not by area. Release 1.1's goal of 3,440 um2 is missed by 5.7 um2, as the pending list of the sign-off records.


Crossbar cut and the M6/M7 plan
-------------------------------

Every bank's 128-bit read bus runs the width of the band to reach all eight half-port selects, so the vertical cut at the die centre is crossed by 8 x 128 = 1,024 crossbar wires. Configuration and status to the east half add about 70 (the configuration bus and the status of four lanes), so the cut carries about 1,100 wires.

The macros block M1 to M4 over their 33.6 um, so the horizontal tracks across the cut are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer and span
     - Pitch
     - Tracks
   * - M2 in the 31 um strip, 6 signal tracks per 0.27 um row
     - 0.036 um
     - 689
   * - M4 in the 31 um strip
     - 0.048 um
     - 646
   * - M6 over the 67 um band
     - 0.064 um
     - 1,046
   * - total, before the router's derating
     -
     - 2,381

These counts are the plan's, made on the planning die of 536 x 179 um with a band of 67 um. The built band of 64.944 um has 1,014 M6 tracks instead of 1,046. The cut uses 46% of these tracks, and 65% of M4 and M6 alone. For this reason M6 in the band carries only the supply wires that cannot go elsewhere, and the configuration goes as a narrow write bus instead of parallel wires. The M6 supply wires are thin rungs that join the M5 and M7 straps, about 3% of the tracks.

The plan was to prove the band with a trial global route of the top and to turn the macros R90 if the band stayed above 80% of its tracks. In the first floorplan the macros stood upright side by side and filled the busiest line across the band beyond its tracks. Turned and stacked, a pair blocks M1 to M4 over 16.7 um of the band instead of 33.6 um, so the macros were turned. The turn was later given up for pin access (see Die). Upright again, with the two macros of a bank facing each other across the 20 um gap, the band still routes. On the placed top of the release run of 83848b5 its busiest line takes 75% of the tracks, against 66% on the last build with the macros turned.

The trial route counts the wires that cross a north-south line through the band every 10 um, against the free horizontal tracks of M2, M4 and M6 on that line. The release run builds no trial route, so the last row comes from the flow's trial route stage run by us on the placed top of the release run of 83848b5. The other rows belong to earlier floorplans and are kept as history:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial global route
     - Busiest line
     - Die above capacity
     - Edges over capacity
   * - first floorplan, macros upright, side by side
     - 108% (x = 235 um)
     - 0.4%
     - 370
   * - earlier floorplan, macros turned R90, stacked in pairs
     - 80% (x = 265 um)
     - 0.0%
     - 12
   * - the same, with each half port's pins spread over its column and its registers above it
     - 69% (x = 255 um)
     - 0.0%
     - 19
   * - macros turned R90, last build before they stood upright
     - 66%
     - \-
     - \-
   * - present floorplan, macros upright, facing each other across the 20 um gap
     - 75% (x = 145 um)
     - 0.0%
     - 62

Edges over capacity counts the global router's cell edges that need more tracks than their derated capacity. The derating keeps a quarter of each layer for detailed routing. A dash marks a figure that is not recorded for that route.

Partitions route on M1 to M6. The top routes up to M7, and every third M7 track is left to the chip's DSP-to-host buses. The floorplan script places this as a routing blockage that the top's supply straps respect too. The die is 521.856 um wide, so M7 has 8,154 tracks (pitch 0.064 um, the first at x = 0.016 um), of which 2,718 are reserved, from x = 0.144 um on at a pitch of 0.192 um.

Clock trees
===========

.. list-table:: Trees through the hierarchy in functional mode (release run of b4a690d, ``make clock-hierarchy``)
   :header-rows: 1
   :widths: 18 30 18 34

   * - Tree
     - Insertion, SS and FF
     - Skew, SS and FF
     - Specification's limit, and the partition's share
   * - ``core_clk``
     - 449.6 and 276.2 ps
     - 67.0 and 49.1 ps
     - insertion under 600 ps, skew 100 ps. The partition's own core tree takes 121.8 ps at SS
   * - ``lane_clkI``
     - 311.9 to 318.7 and 178.5 to 181.8 ps
     - 16.5 and 13.4 ps
     - insertion under 350 ps, skew 80 ps. The partition's own lane tree takes 258.3 ps at SS
   * - ``fab_clk``
     - 412.7 and 240.2 ps
     - 2.9 and 2.8 ps
     - matched to the core tree at the fabric-facing core registers


In release 1.1 (release run of e06fe8a) the trees took 466.4, 336.2 to 348.0 and 450.1 ps at SS, with the lane insertion 2.0 ps under the specification's 350 ps. Release 1.1.1 takes the second crossing of the partition off the lane clock (see below). In the release run of b4a690d the lane insertion is 31.3 ps under the limit, the margin that any later change to the lane path, the partition's lane tree among it, may spend.

``core_clk`` enters at the middle of the north edge. A balanced tree feeds the top's registers and the eight partition ``core_clk`` pins. Each register file's two clock pins are driven by its two clock gates (see Register file clock gates), and the gates' clock pins, not the files', are taken off the tree before clock tree synthesis. Each gate is placed beside the clock pin that it drives, made an ICGx4 so that it drives the 25 fF pin with a sharp edge, and kept from later repairs together with its output net. After the tree is built, both gates of a file are joined to the register tree, in place of the BUFx16f tap of earlier builds, at the leaf of the nearest register that launches into the file or up to five levels above it, at the lowest level where the file's inputs meet hold at FF with the 10% macro derate and a margin, 25 ps up to release 1.1 and, since release 1.1.1, the 10 ps to which the repairs hold every other end. The gate adds its own delay between the tree and the pin, so the files will take the tree higher up than the three levels of earlier builds. The gate's enable is timed against the gate's clock pin, which this join makes early, so its setup at SS is checked in both modes like that of any other clock gate. It is launched at the leaves, later than the gate is clocked, so its hold has margin. In the release run of 83848b5, with the BUFx16f taps, every file took the tree three levels up, the files' clock arrived at 350.1 ps at SS and 208.0 ps at FF at the latest (flat timing), and their inputs met hold by +13.5 ps at FF (own sessions on the sign-off's data, an estimate on the typical-only macro view). In the layout of 868981c, with the gates, ten files took it four levels up and six five levels up. The file clock pins were then clocked at 292.5 to 329.7 ps at SS and 174.5 to 190.6 ps at FF (the flow's extracted timing), against 259.2 to 324.3 ps and 157.2 to 192.7 ps with the taps in the release run of a5ced25. The gate enables meet setup by +305.3 ps at SS and hold by +139.8 ps at FF in both modes (own session on the flow's extraction). In the release run of e06fe8a three files took the tree three levels up, ten four levels and three five levels, where the flow's measurement after the tree left +26.3 to +79.9 ps of hold at FF on their inputs, against -42.0 to -71.7 ps at the leaf. The file clock pins are clocked at 382.5 ps at SS and 249.2 ps at FF at the latest (flat timing), 107.9 ps and 82.4 ps apart from file to file. The gate enables were not timed apart in that run. With 25 ps of margin, a layout of release 1.1.1 had seven files take the tree five levels up, and the read data into the SRAM read registers took 858 hold buffers; with 10 ps, in the release run of b4a690d, two files take the tree two levels up, nine three levels, three four levels and two five levels, and the file clock pins are clocked at 382.4 ps at SS and 230.5 ps at FF at the latest, 110.3 ps and 71.0 ps apart from file to file.


``lane_clkI`` enters at the south edge under the middle of partition I. Its port buffer stands in the first row above the partition, beside the partition's ``lane_clk`` pin on the north edge, so the clock crosses the partition once on M7. The lane insertion through the hierarchy is 311.9 to 318.7 ps at SS (release run of b4a690d, ``make clock-hierarchy``), 31.3 ps under the specification's 350 ps, and the partition's own lane tree takes 258.3 ps of it. With the pin on the south edge, the first layout of release 1.1.1 came to 343.0 to 363.1 ps (see the run record of release 1.1.1). ``fab_clk`` enters on the west edge beside the AHB pins. Its tree is short, so BUFx2 buffers at its root, on the functional side of the fabric mux, hold it back to the core tree's insertion, because the 2:1 paths are timed both ways. In the release run of b4a690d the flow put in 11 of them, and after the tree the fabric registers were clocked 13.3 ps after the 87 core registers that face them at SS and 3.3 ps after them at FF (14 buffers, 16.5 ps after and 4.1 ps before in release 1.1).


Scan clock at the partitions
----------------------------

In shift, a partition's constraints take ``scan_clk`` at its ``scan_clk`` and ``core_clk`` pins at the same time. Up to release 1.1 the ``core_clk`` pin hung on the top's core tree behind the core mux, while the ``scan_clk`` pin was a leaf of a short ``scan_clk`` tree of its own, behind a chain of BUFx2 delay buffers that the clock tree stage tuned until the pin led the ``core_clk`` pin by no more than 40 ps at FF. The two paths shared nothing after the port, so the 5% derates applied in full to both, some 30 ps between the partition's two trees, and a chain of small buffers tracked a wire-heavy tree neither across corners nor through routing: in the release run of e06fe8a the chains held 97 buffers and left leads of 30.6 to 39.8 ps after the tree and 5.9 to 40.4 ps after routing at FF, and flat timing missed hold in shift inside partitions 6 and 7 (core tree into lane tree, by up to 31.7 ps at SS) and 4 and 5 (lane tree into core side, 2.5 ps at FF).

Since release 1.1.1 both pins take the top's muxed core clock, which carries ``scan_clk`` in shift, and the delay chains are gone. The ``scan_clk`` pin takes it through the partition's scan clock gate, an ICGx4 that the clock tree stage takes off the tree before the tree is built, puts beside the pin and then joins to the very leaf that drives the partition's ``core_clk`` pin. Both pins stand in the middle third of the partition's north edge, so the two share every cell and wire up to that leaf, and the ``scan_clk`` pin lags by the gate's own delay: one cell, which tracks the corners, in place of a path of its own. The stage stops when a partition's ``scan_clk`` pin is not driven by a gate on the core clock that opens on ``scan_mode`` and ``scan_en``. Fed from the net above the leaf instead, the gates led their pins by 3 to 21 ps at the tree, as far as each leaf buffer's delay differed from the gate's, and that layout was not routed. The gate's lag puts the lane tree behind the core tree in shift, which the partition's paths from its core tree into its lane trees take from their hold margin; flat timing below shows what is left.

``make clock-hierarchy`` lists, for each partition, the arrival of ``scan_clk`` at both pins after routing and their difference, at SS, TT and FF:

.. list-table:: The ``scan_clk`` pin less the ``core_clk`` pin in shift, each the middle of early and late arrival (release run of b4a690d, ``make clock-hierarchy``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partitions
     - SS
     - TT
     - FF
   * - ``u_lane0`` to ``u_lane7``
     - +28.4 to +29.6 ps
     - +18.9 to +19.7 ps
     - +13.3 to +14.0 ps

With both pins on one leaf, the partition's shift paths between its trees time flat as the partition signs them off, within the gate's lag. In shift, flat timing meets hold at every end: by +28.5 ps at SS, +18.2 ps at TT and +10.2 ps at FF over the whole block (release run of b4a690d). The worst end at FF is a scan hop from a write stage register into an SRAM read register of the top. Inside the partitions the worst is +10.8 ps, a scan hop between two FIFO output registers, the same figure as in the partition's own sign-off. The partitions' paths from the core tree into the lane trees, which now take the gate's lag, meet hold at FF by at least +25.8 ps (the read-ready synchronizer's first stage) and +21.5 ps (the enable synchronizer's), against -17.5 ps in release 1.1. The paths back, which gain it, meet it by +96.4 ps and more (own session with the flat timing script on the layouts of the release run of b4a690d).

In func the gate holds the ``scan_clk`` pin low. The timer does not carry ``scan_mode`` through the gate's latch, so the top's func constraints disable the partitions' ``scan_clk`` pins, in the views and in the flat netlist, where the lane clock mux's cell (an OA222x2) passes the clock from one of its two ``scan_clk`` inputs whatever ``scan_mode`` is. Left in, ``core_clk`` would reach every lane register as well as ``lane_clkI``. The line stands before any budget that counts from a mean clock arrival: on the first layout of release 1.1.1 it stood after them, the mean of ``core_clk`` took in the lane registers, and flat timing read the decoder ports as missing setup by 245.9 ps at SS against a reference register that ``core_clk`` no longer reached.

The fabric mux takes ``scan_clk`` straight from its port, and the core tree behind the core mux is far longer than the fabric tree. Until release 1.1 the ``scan_clk`` tree, which also fed the partitions' ``scan_clk`` pins, held the fabric mux's scan input back. Now BUFx2 buffers at the fabric mux's scan input hold the fabric registers to the fabric-facing core registers in shift, split evenly between SS and FF as the buffers on the functional side do in func. In the release run of b4a690d the stage put three of them there, and after the tree the fabric registers were clocked 9.6 ps after the fabric-facing core registers at SS and 0.7 ps after them at FF in shift (the stage's own estimate). The 2:1 paths meet hold flat in shift with the rest of the block.

Clock gates are ICG cells behind the wrapper ``clock_gate``, on register groups with a clear enable (FIFO entries, bank write registers, port registers, the correlator's window and count registers), on the register files' clock pins and on the partitions' ``scan_clk`` pins. Their test enable is ``scan_en``.

Scan
====

Flops are swapped to SDFH scan flops after the floorplan and stitched by location after global placement. The chain lengths below are those of the release run of b4a690d, from the flow's chain reports.

* A partition has 16 chains of at most 250 flops. Its 3,192 scan flops give 199 or 200 a chain.
* A chip chain runs through at most 50 top flops of one column and then one partition chain, so it holds at most 300 flops, the specification's limit. The built chains carry 25 to 38 top flops, 237 flops at most.
* The 128 chains through the partitions (8 columns of 16) carry the top's 3,653 core-tree flops, among them the write, SRAM read and port registers. The 269 flops of the register file, on the fabric tree, get 8 chains of their own of 33 or 34 flops.
* The block has 136 chains. A full load takes 237 shifts, 2.37 us at 100 MHz.
* A DLLx1 lockup latch stands wherever a chain passes from one clock tree to another. The only such passes lie inside the partitions, where the trees are known: each of the 15 chains that enter the lane tree has a latch on the core tree where it enters and one on the lane tree at its tail, 30 in a partition. The top has none.
* No chain ends on a synchronizer's first stage. The asynchronous flops of ``reset_sync`` are not in any chain.
* ``scan_en`` has its own buffer tree.


The partition's timing views are written from one constraint file that defines ``lane_clk``, ``core_clk`` and ``scan_clk`` with the clock muxes live, so the top sees the scan pins' arcs in shift as well, each corner in a session of its own. Since release 1.1.1 the views keep the setup and hold checks at ``scan_in``, which the partition's own func constraints bound as an asynchronous pin, so the top's repairs and sign-off time every hop of a chain into a partition, in both modes. Every partition chain starts on the partition's core tree, 14 of the 16 at a DLLx1 lockup latch and two at a core-tree flop, so the checks that apply relate to the ``core_clk`` pin: a latch's D pin is live in func too, and a hop into it is checked for hold at the rising edge, when the latch closes. The views also carry setup arcs at ``scan_in`` against ``lane_clk`` and ``scan_clk``, for the path through an open head latch on to the first flop of the lane tree; that path goes on inside the partition, which bounds it from the latch, and the top's func constraints bound it at the pin as a crossing, to one core cycle without clock latency and without a hold check, rather than time it between ``core_clk`` and the asynchronous ``lane_clkI``. A false path there left the crossing without a bound, which the sign-off's constraints check refuses. In release 1.1 the views carried no hold check at ``scan_in``, and only flat timing found the hop into ``u_lane2``'s first lockup latch missing hold by 17.5 ps at FF in both modes. Every hop from the top into a partition meets hold flat at FF by at least +15.4 ps in both modes (own session with the flat timing script on the layouts of the release run of b4a690d). Flat timing across the hierarchy is run in both modes.

In shift the lane inputs reach only the ingress registers, at D pins that ``scan_en`` = 1 deselects while the chains shift, and the tester holds them through the load. Since release 1.1.1 both levels' shift constraints bound them like the asynchronous pins (500 ps in the partition, 1,000 ps at the top, without clock latency) with no hold check, as the top already bounds its held outputs in shift. Up to release 1.1 they kept the scan ports' budget, 2,500 ps and 0 ps from the mean ``scan_clk`` arrival over every register, which the lane trees follow: flat timing missed that hold by 2.4 ps at FF at ``lane7_valid`` in release 1.1, and by 1.0 ps at ``lane7_data[75]`` in a layout of release 1.1.1 whose lane trees lag the core tree by the scan clock gate. A hold cut with the setup budget kept would leave a clocked port without a hold check, which the sign-off's constraints check refuses.

Power grid and IR drop
======================

The specification limits static IR drop to 3% per rail. The drops of the two levels add, so we share the limit as 1.0% inside a partition and 2.0% at the top, 7 mV and 14 mV of the 0.7 V nominal supply. Each SRAM is taken at 2.5 mW (40 mW for the 16, about 3.6 mA each).

* The partition grid has M1 and M2 rails as the platform draws them, M5 straps of 0.12 um with each net every 10.8 um, and M6 straps of 0.288 um with each net every 5.4 um. The M6 straps run east to west and are the partition's supply pins.
* The top grid has M1 and M2 rails, M5 straps of 0.12 um with each net every 4.05 um, and M7 wires over the whole die. M5 and M7 both run north to south, so M6 rungs join them. A VDD and a VSS rung of 0.16 um, 0.16 um apart, repeat every 10.8 um. In the band they take about 3% of the M6 tracks, which the crossbar needs most.
* The register files stand upright, so their own M4 supply stripes run east to west. Each register file gets M5 straps of its own with each net every 1.35 um, which cross its M4 stripes, and M6 rungs of 0.16 um with each net every 5.4 um, which join those straps to the M7 wires above.
* The partitions' M6 supply pins meet the top's M7 wires directly, with the V6 cuts 46 nm apart as the rule deck wants.

The reservation of every third M7 track limits the M7 wires to the minimum width of 0.032 um. The next width the layer allows is 0.16 um, which with its 0.072 um spacing would cover a reserved track. Two wires on the two free tracks of one group would put their V6 cuts closer than the cut spacing, so every M7 wire stands alone on the first free track of its group. A strap is eight such wires on eight neighbouring groups. The straps of one net repeat every 104 groups (19.968 um), with VSS half way between two VDD straps: 26 VDD straps from x = 10.000 um and 25 VSS straps from x = 19.984 um. A register file draws about 11.5 mA at the workload (8.05 mW) from its 8.4 um wide column, more than rungs from straps up to 10 um away can carry, so a further M7 wire stands on every group over a file that no strap takes. These are shared evenly between VDD and VSS with the strap wires that cross the file, 298 VDD and 278 VSS wires in the release run of 83848b5.

The grid's repair of the die's west and east margins, beside the end partitions, leaves M7 straps there in pieces 32 nm apart. These broke M7's line-end rules, so the grid script joins the pieces of each strap into one wire and draws back the ends where a VDD and a VSS piece meet on one track.

The chip feeds the block from above. Its M8 straps run east to west and join every M7 wire of their net that they cross, and both levels' analyses are fed at those crossings: VDD every 10 um from y = 10 um and VSS every 10 um from y = 5 um, 8,631 VDD and 8,177 VSS feed points at the top. The points are generated from the finished top, and the release run checks them against its layout. The integration notes state this feed as a requirement on the chip.

The partition's analysis places its sources only where the top's M7 wires cross its M6 straps, and keeps the 1.0% limit. The partition pitch of 65.088 um is not a multiple of the straps' 19.968 um, so the wires cross each column at a different offset. The one hardened partition is analysed with the sources of the column that leaves the longest M6 run to a feed: partition 2 for VDD (54 wires, a run of at most 10.192 um along an M6 pin to its nearest feed, 988 feed points) and partition 0 for VSS (50 wires, 10.384 um, 1,000 feed points).

.. list-table:: Static drop (sign-off's drop analysis)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Partition, release run of b4a690d
     - Top, release run of b4a690d
   * - feed points, VDD and VSS
     - 988 and 1,000
     - 8,631 and 8,177
   * - power at the workload
     - 3.949 mW a partition
     - 166.1 mW, 237 mA on each net
   * - worst drop, VDD and VSS
     - 0.654% (4.57 mV) and 0.577% (4.04 mV), limit 1.0%
     - 1.59% (11.1 mV) and 1.45% (10.2 mV), limit 2.0%


In release 1.1 the partition's worst VDD point lay at a FIFO entry in its north-west corner, and its VDD drop rose from 0.695% (4.86 mV) in release 1.0.1 to 0.886% although its power fell to a third. The run record of the partition's static drop traces it: the corner is where the VDD grid is fed from one side (the M5 pattern starts with VSS, and the last VDD M6 strap stands 5.67 um below the north edge), and the busy hard bits of the word output, with their hold chains and a leaf buffer, had moved there with the order of the pins. The 0.8 mV left to the 1.0% share was not a safe margin, since nothing in the flow holds that corner's current down. In the release run of b4a690d the partition's worst drop is 0.654% (4.57 mV) on VDD, at a logic gate in that north-west corner, and 0.577% (4.04 mV) on VSS, at the root buffer of the core tree, with 0.35 points left on VDD. The weak corner and the pin order are as before, so the next change to the partition's pins or placement must be checked against the share again.

In the release run of b4a690d the top's drop is 1.59% (11.1 mV) on VDD, at a write stage register in the gap between bank 1's two register files, near their lower ends, and 1.45% (10.2 mV) on VSS, at a repair buffer in the gap of bank 4, near its upper end, at 166.1 mW, within its 2.0% share. On release 1.0.1, the worst VDD point of the top lay at repair buffers in the gap between bank 1's two register files, near their lower ends, and the worst VSS point at a register file clock tap in the band, with an average drop of 1.62 mV on VDD and 1.41 mV on VSS. Power is that of the workload at TT, with 2.5 mW added to each register file and each partition counted at its own sign-off's figure. Because the register files' power rests on their Liberty and on that addition, both levels' drops are estimates.

Timing and area budgets
=======================

* Setup is met at SS (0.63 V, 100 C) with 5% OCV on cells and nets and 10% on the SRAMs, whose view is typical only. The uncertainties are 30 ps on core, 35 ps on lane and 60 ps on fabric for setup, and 10 ps on every clock for hold. The port budgets are in the interface document.
* Hold is met in both modes at SS, TT and FF.
* Placed timing must be within 5% of the period before routing starts.
* SLVT is at most 35% of cells at each level. Synthesis uses LVT and RVT, and repair may add SLVT within that share.
* Hold-fix buffers and delay cells stay under 10% of standard-cell area at each level.

The plan expected the most hold cells at the SRAM inputs, at the lane and AHB inputs, and on chains that cross trees. In the release run of b4a690d the partition has 3.82% of its cell area in hold cells (1,594 buffers, 127.1 um2) and the top 3.61% (1,441 buffers, 124.5 um2), by the layout-targets check, against 3.55% and 4.33% in release 1.1 and 6.24% and 2.43% in release 1.0.1. No delay cell was used. The top's chain hops into the partitions' ``scan_in`` pins, which the partition's views time, took 4 of them, the register file inputs 153 and the read data from the register files 64.


 The hold note gives the hold cells by group, with their slack at each corner.

At the top, the nets from the lane ports through their port buffers to the partition pins are kept out of every repair. The partitions' views count their own lane trees into the hold arcs of ``lane_data`` and ``lane_valid`` (on ``lane_valid`` in the views of the release run of 83848b5, 107 to 165 ps at SS and 70 to 98 ps at FF over the slew tables), while the lane ports' budget counts from the mean arrival at the lane registers inside the partitions, which only flat timing sees. Padded against the views, the lane inputs had taken about 5,000 hold buffers, 14% of the top's cell area. Hold on these pins is therefore judged by flat timing across the hierarchy. In the release run of 83848b5 it is met there by +129.9 ps at SS and +61.4 ps at FF on the worst pins (our flat session with the flat timing script on the run's layouts). In the release run of e06fe8a, ``make flat-timing`` meets hold in func on every end of the lane trees, the lane pins among them, by at least +42.1 ps at SS and +11.1 ps at FF, but in shift ``lane7_valid`` and ``lane7_data[55]`` miss by 2.4 and 2.3 ps at FF. ``make lane-pins`` was not run on that layout. In the release run of b4a690d, ``make lane-pins`` finds every lane pin meeting hold in func by at least +120.1 ps at SS (``lane5_data[84]``) and +62.9 ps at FF (``lane7_data[63]``). In shift the lane pins have no hold check, as the Scan section says, and the 136 scan outputs meet it by at least +65.9 ps at FF.


Along the read path the macro's 218 ps clock to output, 240 ps with the derate, leaves about 700 ps to the SRAM read register (+697.2 ps of setup slack at SS in the release run of 83848b5, an estimate on the typical-only view). The crossbar cycle carries an 8:1 select and a wire of up to about 470 um across the band. In the top's sign-off at commit 5077a94, 12 of its paths, from a bank's read register to a decoder port register at the far end of the die, missed setup at SS by up to 31.3 ps. In the release run of 83848b5 the crossbar's 1,024 ends meet setup at SS by +29.6 ps on the sign-off's data and by +16.4 ps flat (own sessions), against +146.4 and +136.7 ps in the release run of 8b6ef95. In the flow's own figures, the worst setup slack at SS was +58.2 ps after detailed routing, and the repair on extracted wires, which ran in this run and not in that of 8b6ef95, left +10.2 ps. The ECO stage then resized 64 cells on the 25 ends under its 20 ps aim, 14 crossbar read registers among them, and the flow finished at +16.4 ps on the crossbar.

In the release run of b4a690d the top's sign-off meets setup at SS by +120.2 ps, on the crossbar (``column[7].u_bank.read_word[48]`` to ``decoder[1].u_port.low_data[48]``). The partition's sign-off meets it by +38.9 ps at the word outputs' budget and by +54.5 ps in the correlator's adder tree. Flat timing at SS meets it by +88.7 ps in the top's core tree, from the read scheduler into a partition's ``scan_in`` pin, and by +37.0 ps in the lane trees, in the adder trees. The partition timed flat on its own meets it by +21.8 ps at the word outputs' budget.


Verification
============

The top-level testbench is written from this specification and the interface document. It drives eight lane sources, which build their frames from one transmitter schedule, an AHB-Lite master and a row checker on the decoder ports. Every data word carries its lane, word number and frame, so the checker traces each row on its own: the codeword time of every half, the crossbar's order, and rows without a gap or a repeat within an alignment. In steady traffic the bench also times every row from the lane pins, taking each lane's words through a two-word window at the lane's offset as the aligner does. A row must reach the ports no later than the cycle that the write of its last word and the pipeline give, or the cycle after the row before, and never earlier. Each run is selected by ``+test``, ends in ``BENCH PASS`` or ``BENCH FAIL`` and reports the rows that it checked. A run that checks no row fails.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - line rate with the lane clocks spread over +/-100 ppm and skew up to 40 words: codewords per cycle over two whole frames at F = 1,024 against the lanes' arrival limit, and the activity for power
   * - ``fullrate``
     - the same with the lanes at the core period
   * - ``core_reset``
     - three core resets in mid-traffic, one released on a clock edge, each with an AHB access in the first fabric cycle after it, then relock, rows and ROW_COUNT
   * - ``fabric_reset``
     - a fabric reset in mid-traffic: transfers during it are not taken, the first transfer after it is, the registers return to their reset values and traffic stops until the lanes are enabled again
   * - ``lane_reset``
     - four lanes reset one at a time in mid-traffic, then all lanes released so that a marker starts in the fourth word after the release, which is lost, or in the fifth, the first accepted
   * - ``lane_clock``
     - a short stop, a stop with a lane reset, a return with the stream moved by 20 words and 5 symbols, lane edges 15 and 17 core cycles apart around the monitor's threshold, a single edge before the clock returns, and lane 0 held low for 15.8 to 17.0 ns in steps of 0.1 ns, each stop ending either in a new alignment with one lock loss or with the rows running on
   * - ``lock``
     - every offset over four rounds, THRESHOLD 10 against 10 and 11 errors, two missed markers that keep lock and a third that drops it, and the lowest of several matching offsets
   * - ``offsets``
     - every offset clean at THRESHOLD 0, half of them with exactly THRESHOLD errors, and a round at THRESHOLD 23 whose errors cover all 128 marker bits at every offset
   * - ``skew``
     - 47 words of skew aligned, eight pauses of every lane after which two lanes hold exactly one unread word of the next row, 60 words refused, and deskew errors with the restart that follows them
   * - ``registers``
     - the scan-mode case below, reset values, read-write fields, transfers that are not taken, writes to read-only and unmapped addresses, a read after a write, random transfers and W1C writes against hardware sets
   * - ``frame128``
     - FRAME_LEN 0 with lane 0 restarting around the others' frame starts, and lanes 48 words apart
   * - ``config``
     - a threshold change in mid-traffic, the sweeps after core resets, MARKER0 changed during a core reset (below), a THRESHOLD change timed against the sweep (below), one lane's enable bit, and a new marker and frame length together with the transmitter

In the scan-mode case the lane clock pins are stopped and ``scan_mode`` is 1, so every clock root runs from ``scan_clk`` and, with ``scan_en`` low, the block works as one synchronous design. The bench configures it over AHB on the scan clock and gives every lane the same words. Each word stands from 1 ns after a falling edge of ``scan_clk`` to 1 ns after the next rising edge, and random words fill the rest of the cycle. LOCK_STATUS is read in every cycle until past the lock. Every lane must lock, because its registers take the rising edge, and identical lanes on one clock lock on one edge, so each read must give 0x00 or 0xFF. A lane clock mux that inverted ``scan_clk`` would leave its lane unlocked. The chains exist only in the netlists and are flushed by the scan shift simulation.

In the case of MARKER0 changed during a core reset, the bench sets MARKER0 to another value, resets the core, writes the right value back during the reset and reads LANE_STATUS in every fabric cycle after the release, first of lane 0 and in a second pass of lane 4. The first sweep changes the stored word, so the enable may rise only after the second sweep. The core logic leaves reset four edges after the pin rises and the sweep reaches the partitions two cycles later, so the 16th word comes at edge 22 at the earliest, and no read that ends by edge 22 may see the enable. On the RTL it is first read at edge 27.

In the case of the timed THRESHOLD change, the bench resets the core, releasing it between two edges so that the sweep's phase is known, and waits for the rows. The sweep register then samples THRESHOLD at edges 9 + 8n after the release. The bench writes a new value half a sweep before such an edge and reads LANE_STATUS0 in every fabric cycle. The partitions take the changed word two edges after the sample and the address-7 word of the next whole sweep 11 edges after that, so no read that ends by 13 edges after the sample may see the enable again, and one that ends by 21 edges after it must. The enable must also be read low in between. On the RTL it is read low 7 edges and high again 19 edges after the sample.

The partition bench runs ``lane_partition`` alone at 8 offsets per cycle, where lock may take four marker periods, and checks the lock time and every aligned word against the symbol stream. It has six runs: offset 27; offset 8 with F = 256, input gaps and 8 marker errors; offset 31 with input gaps; offset 13 with a word at one of the ignored addresses 9 to 15 in every sweep; offset 5 with a core reset in traffic; and offset 22 with lane clock stops.

In the core reset run, the lane is locked and its words are checked, and then ``core_rst_n`` falls for 12 ns with the registers unchanged. The bench sweeps as the top does after a core reset, with the first word (address 0) at the seventh core edge after the release. The copy is back at the registers' reset values, so the first sweep changes it and the second is the first that can be stable. ``sts_enabled`` must stay low until edge 22, which takes the second sweep's address-7 word, and must be high by edge 32, two edges after the third sweep ends. The lane must then lock again and deliver three whole frames. On the RTL the enable rises at edge 24.

The lane clock stop run holds the lane clock low for 15.8 to 17.0 ns in steps of 0.05 ns, from four phases against the core clock, and then for 30 and 100 ns. Some of these stops make the monitor find the clock absent for a single core cycle, which resets the FIFO's read side for less than a lane cycle. After each stop the lane must be locked again and 64 words must follow in order. Whenever ``sts_clock_present`` fell, they must start at word 0 of a frame whose marker came after the clock returned. ``sts_clock_present`` may fall only 18 core cycles after a lane edge that was followed by a gap of at least 16, must be low once 21 core cycles have passed without a lane edge, and must be high again 5 core cycles after the edge that ends the gap. The run fails if no stop gives a single-cycle absence.

Besides the benches, a four-state simulation of the top checks that no control output is unknown once every reset has acted.

The sign-off command draws mutants against the bench. The partition's draw runs the top's bench with the mutants in ``u_lane0``. The top ties every partition's ``cfg_addr[3]`` to 0, so there the qualifier ``!request_address[3]`` of ``config_copy`` is 1 in every cycle, and a mutant that holds it at 1 changes nothing at the top's ports. It stays a survivor of that draw. The fourth partition bench run covers it: with the qualifier held at 1 the ignored words break every sweep, the lane is never enabled and the run fails.

In the top's draw, a mutant that holds ``cfg_valid`` of the west half at 1 stays a survivor, because it changes nothing at the ports after a core reset of the specified length. The bus stages then hold address 0 with MARKER0, so the west partitions take only that word two more times, which can alter the stable flag in the first sweep alone. That sweep never enables a lane, since an enabled lane's enable bit leaves its reset value 0 at address 6 and a disabled lane does not show the flag.
