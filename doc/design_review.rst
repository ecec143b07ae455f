=======================
Pingo-DIL design review
=======================

Before design work started, the plan of Pingo-DIL was reviewed against the requirements by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the budgets of area, pins, timing, clocks and power. Only faults that could be shown with a failing case were kept. R1 to R11 come from the first review, S1 to S5 from a second review of the plan. A1 came from the routed top and led to a change of the architecture, the register files standing upright again; B1 to B6 come from a review of the changed plan. C1 to C4 come from a review of the plan that stops the marker correlator in LOCKED between expected markers, which found no functional fault, and G1 to G3 from a review of the plan to gate the register files' clocks. Each fix below is part of the specification.

Tests named ``+test=...`` are runs of the top-level testbench (``tb/pingo_dil_tb.sv``). Results are those of the release run of 83848b5 unless a row says otherwise: ``make signoff`` from a clean checkout of commit 83848b5, which built both layouts, ran the sign-off on each level, then the project's own checks and the hand-off. The sign-off of each level ran all twelve runs of the bench on the final RTL (the partition's with the partitions inside the top) and passed them. Rows that give a figure of an earlier run name it. The release run of 8b6ef95 built the same partition layout and an earlier top layout, the release run of ee4efab stopped before the top's sign-off had finished, and an earlier release run signed off the top at commit 5077a94. The hold note and the records in ``runs/`` give the timing figures in full.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lock took three marker periods at 32 offsets and six at 8 (HUNT, then two verifying markers), against one and four.
     - medium
     - LOCKED on the first match. Three missed markers in a row return the lane to HUNT.
     - ``+test=lock`` and ``+test=offsets`` (lock within one marker period at each of the 32 offsets on every lane): pass in the sign-off of both levels at the release run of 83848b5. ``make partition-bench`` at ``OFFSETS_PER_CYCLE`` = 8 (lock within four periods, marker at offsets 27, 8 and 31, and offset 13 with ignored configuration words): 4 of 4 runs pass at commit 83848b5, in a run of ours outside the release run
   * - R2
     - Four codewords per cycle could not be measured. Lanes at 830 MHz give at most 3.32, and the two marker words of each frame take another 4 x 2/(F+2).
     - medium
     - Two figures over whole frames at F = 1,024, one at line rate and one with the lane clocks at the core frequency, each with its own limit.
     - ``+test=workload`` and ``+test=fullrate``: 3.3153 and 3.9922 codewords per cycle at the release run of 83848b5, against 3.30 and 3.96
   * - R3
     - The first AHB write after HRESETn rose completed with OKAY while a synchronized fabric reset still held the slave, so the register kept its old value.
     - high
     - ``fab_rst_n`` is used directly as the fabric domain's synchronous reset and timed as an input on ``fab_clk``.
     - ``+test=fabric_reset`` (AHB write and read in the first cycle after the fabric reset ends, mid-traffic) and ``+test=registers``: pass at the release run of 83848b5. In the top's layout of that run, ``fab_rst_n`` meets its AHB budget with the other AHB inputs (hold +18.7 ps at FF, setup +207.4 ps at SS, own sessions on the top's sign-off data)
   * - R4
     - A lane reset moved the FIFO write pointer from Gray 0111 to 0000 in one edge. The core side could see 12 phantom entries and write stale words into the bank. A short core reset let the read side reread delivered words.
     - high
     - Either reset resets both FIFO sides, with both pins synchronized into both domains. A side blocks while it sees the other in reset, and reads restart only with both pointers at zero.
     - ``+test=lane_reset`` and ``+test=core_reset``, each reset alone and mid-traffic, checking that no stale or repeated word reaches a port, with an access in the first cycle after the reset: pass at the release run of 83848b5
   * - R5
     - After a core reset mid-frame, the write counters restarted at 0 on frame words 9,000 and 8,970 of two lanes, so the ports delivered codewords mixing frame positions for up to 20 us.
     - medium
     - After a core reset, a lane reset, a lock loss or a deskew error, every lane discards its words until its next ``sof``, and reads wait for a common frame start.
     - ``+test=core_reset``, checking every codeword after the reset against the model: pass at the release run of 83848b5
   * - R6
     - With synchronous-reset synchronizers, a lane reset did nothing while that lane's clock was stopped. The lane stayed LOCKED and later wrote misaligned words.
     - medium
     - ``reset_sync`` takes the reset into flops with asynchronous reset (kept out of the scan chains), the lane's lock status in the core domain follows the lane reset pin, and a lane clock monitor marks a stopped lane down.
     - ``+test=lane_clock`` (stops one lane clock, resets the lane, restarts the clock, checks the status and the realignment): pass at the release run of 83848b5
   * - R7
     - The top saw the partition through a timing view made from the functional constraints only, so in shift the chain hops into and out of a partition had no check.
     - medium
     - The lockup latches at the partition's scan pins sit inside the partition. Its views are written from one constraint file with ``lane_clk``, ``core_clk`` and ``scan_clk`` and the clock muxes live. Flat timing runs in both modes.
     - the partition's views carry ``scan_clk`` arcs with the mux live, and ``make flat-timing`` times both levels flat in both modes at SS, TT and FF. On the build before the scan clock delay buffers it found 1,062 hold misses inside the partitions in shift, up to 99 ps at SS. At the release run of 83848b5, with each partition's ``scan_clk`` pin leading its ``core_clk`` pin by 11.4 to 37.6 ps at FF after routing, no end misses in either mode at any corner and ``make flat-timing`` passes, its least hold slack being +8.1 ps at FF in shift, on a lane input. Closed by that run. The release run of 8b6ef95 had failed on a fabric chain's ``scan_out`` port alone (B2), and that of ee4efab also on partition 7's lane input ``lane7_data[61]``, by 1.1 ps at FF
   * - R8
     - The crossbar cut at the die centre (1,024 wires and about 220 configuration and status wires) met about 1,600 usable horizontal tracks, because the macros block M1 to M4 over 33.6 um of the band. That filled 77% of the three layers and 113% of M4 and M6.
     - high
     - M6 in the band carries only thin supply rungs and the configuration goes on a narrow write bus of about 40 wires. A trial global route of the top proves the band before RTL freeze, and the macros are turned R90 if it stays above 80%. The first trial route, with the macros upright side by side, filled the busiest line across the band to 108%, so the macros were turned R90 and stacked in pairs, and the same route reached 80% with no part of the die above capacity. The turn was later given up for pin access (A1), and the macros stand upright again, facing each other across a 20 um gap.
     - the flow's trial global route stage (``make pingo_dil-grt``, band report and congestion map), which the release run does not build, run by us on the placed top of the release run of 83848b5: 75% on the busiest line (x = 145 um) with the macros upright and 0.0% of the die above capacity, against 108% upright side by side, 80% turned R90 and 69% with the port strips on earlier floorplans. The routed top of the release run of 83848b5 has no router marker and passes the sign-off's routing check
   * - R9
     - Lane inputs need 13 to 59 ps of hold delay counted from the mean clock arrival. Clock placement cannot give it, so all 1,032 lane inputs and the AHB inputs fail hold without buffers.
     - medium
     - One to four buffers are planned on each input, about 1% of a partition's area, with the ingress registers within 10 ps of their mean.
     - the partition's sign-off at the release run of 83848b5: the lane inputs meet hold by +20.1 ps at FF in func and +13.6 ps in shift (own sessions on its data), and its hold cells take 6.24% of its cell area. The top's sign-off at that run reads the partitions' views against the ``lane_clk`` ports and misses by 144.9 ps at SS and 100.0 ps at FF on all 1,032 lane pins (B3). Flat, with the budget counted from the ingress registers, every lane pin meets hold, by +129.9 ps at SS and +61.4 ps at FF (our flat session with the flat timing script on the release's layouts). The AHB inputs meet hold by +18.7 ps at FF at the top
   * - R10
     - With partition chains of 280 flops, a chip chain with its share of its column's top flops (about 450/C for C chains) exceeded 300 for every C up to 22. Column 0 reached 326.
     - medium
     - Partition chains hold at most 250 flops and a chip chain at most 50 top flops. The other top flops go on chains of their own.
     - the flow's chain reports and the floorplan and scan check (``make lane_partition-targets``, run by us on the placed partition of the release run of 83848b5): partition chains of at most 200 flops, chip chains of at most 39 top flops and one partition chain (238), pass. ``make scan-shift`` at the release run of 83848b5: all 16 partition chains and all 136 chains of the top, through the partitions, shift with no miss on the routed netlists (29,450 flops)
   * - R11
     - At 0.12 um2 a cell the partition could not hold the correlator, the FIFO and the flops (2,100 um2 alone) at 58% in 50 x 100 um. It would have reached 64 to 72%.
     - medium
     - Sized from 0.145 um2 a cell, giving 55 x 110 um partitions and a 536 x 179 um die, to be replaced by the first synthesis. The first synthesis gave 53.568 x 108.0 um partitions and a 521.856 x 174.96 um die.
     - the layout-targets check on the partition of the release run of 83848b5: 57.79% at placement against 58% +/- 2, and 62.33% when finished. The partition holds 22,029 cells in 3,391.2 um2 and measures 53.568 x 108.0 um
   * - S1
     - With FRAME_LEN = 0 (130 words a frame), a core reset that ended between lane 0's ``sof`` and those of lanes 1 to 7 made lane 0 start one frame later than the others. Lanes 1 to 7 are read 8 to 56 words further on than lane 0, so their unread counts stayed below the error limit, and every codeword mixed lane 0's next frame with the current frame of the others.
     - high
     - The top starts only when all eight ``sof`` fall within the 48-word window. A started lane whose index reaches 48 before the eighth start drops its start silently and waits for its next ``sof``.
     - ``+test=skew`` (frame starts spread up to and beyond the window) and ``+test=frame128`` (FRAME_LEN = 0, with the start between the lanes' frame starts): pass at the release run of 83848b5
   * - S2
     - A partition whose core side left reset in the middle of a sweep received its enable word before the marker words. The lane captured the marker's reset value, hunted for the wrong pattern and never locked.
     - high
     - Stable-sweep rule. The effective enable rises only at the end of a sweep in which addresses 0 to 6 arrived in order and changed nothing, with the core side out of reset throughout.
     - ``+test=core_reset`` (every lane relocks) and ``+test=config`` (changes while the lanes run): pass at the release run of 83848b5
   * - S3
     - The reset synchronizer's output asserted at once, so a reset falling between two edges entered the synchronous resets of a running domain unsynchronized. The bits of one FIFO pointer could take the reset on different edges and cross as a value that was no Gray step.
     - high
     - ``reset_sync`` adds two plain flops after the two asynchronous ones, so both edges of the reset reach the logic synchronized. The FIFO pointers are cleared by the synchronized reset.
     - ``+test=lane_reset`` and ``+test=core_reset`` (resets asserted mid-traffic at random phases): pass at the release run of 83848b5. The crossing check of the partition's sign-off in that run finds every reset reaching only reset synchronizers (10 crossings of ``core_rst_n``, 2 of the clock monitor's reset). Metastability itself is not shown by RTL simulation
   * - S4
     - A lane whose clock stopped and came back kept its LOCKED state and offset. The recovered clock returned at another symbol phase, so the lane sent misaligned words marked as locked until three markers were missed.
     - high
     - A lane clock found absent acts as a lane reset, held until the clock returns. The lane restarts in HUNT with both FIFO pointers at zero.
     - ``+test=lane_clock``, including a return with the stream moved by 20 words and 5 symbols: pass at the release run of 83848b5
   * - S5
     - The partition's analysis took its M6 supply pins as ideal sources along their whole length, and the top's analysis ended at those pins. The drop along the partition's M6 straps between the top's M7 straps was counted at neither level.
     - medium
     - The partition's analysis places its sources only where the top's M7 wires cross its M6 straps, with the pattern of the column that leaves the longest M6 run to a feed, and keeps the partition's 1.0% share. The sources are generated from the finished top and checked against it in every release run.
     - static IR drop of the partition in its sign-off at the release run of 83848b5, fed at 988 VDD and 1,000 VSS points where the top's M7 wires cross its M6 pins: 0.695% on VDD (4.86 mV) and 0.572% on VSS (4.01 mV) against 1.0%, pass. The feed point check of that run found the points equal to those generated from its finished top
   * - A1
     - Turned R90 and stacked, every register file pin had to be reached from M5. The via's landing on M4 came within the spacing of the file's own M4 supply stripes, which end 24 nm inside the pins, and the router left 5,312 markers at the pin edges of the routed top.
     - high
     - The files stand upright two rows above their partition's north edge, the low half of the word on the west facing east (MY) and the high half on the east facing west (R0), with a 20 um gap of rows between the pin edges for the bank's registers. Each file moves up by less than an M4 pitch so that its pins lie on M4 tracks, and every pin is reached along its own M4 track. The files' M4 stripes now run east to west under M5 straps of their own.
     - the routed top's final router report and the sign-off's routing check on the layout of the release run of 83848b5: no marker, pass
   * - B1
     - The files' supply reaches the M7 straps only through the M6 rungs every 10.8 um, three of which cross a file. Worked per column, the top rung and the file's own M5 strap drop 15.3 to 17.6 mV against the top's share of 14 mV.
     - high
     - The top's grid was redesigned. M7 wires stand over every file on each three-track group that no strap takes, the file gets M5 straps every 1.35 um and M6 rungs every 5.4 um per net joined to them, and the chip's feed is taken as its M8 straps of each net every 10 um, which the integration notes require.
     - the top's static IR drop in its sign-off at the release run of 83848b5, with 2.5 mW added to each register file and fed at the chip's M8 crossings: 1.36% on VDD (9.52 mV) and 1.53% on VSS (10.7 mV) against 2.0%, pass, the VDD point at repair buffers in the gap between a bank's two register files and the VSS point at a register file clock tap in the band. At an earlier release run the old grid had dropped 38.3% on VDD and 39.0% on VSS. The drop is an estimate, since the register files' power rests on their Liberty and the 2.5 mW added
   * - B2
     - Flat, the top's two paths to a partition's ``scan_clk`` and ``core_clk`` pins share only the scan tree's root, so 5% OCV on each gives about 35 ps at SS that the partition's own hold repair never sees, and a partition path closed at +5 ps would miss by about 38 ps.
     - high
     - The chains stay, and flat timing judges the result.
     - ``make flat-timing`` in shift at the release run of 83848b5: no end misses at any corner, and the check passes (see R7). At the release run of 8b6ef95 the fabric chains' ``scan_out`` ports had missed hold at ``scan_out[129]``, by 6.9 ps at TT and 19.0 ps at FF, because flat their budget counts from the mean ``scan_clk`` arrival over every register, most of them inside the partitions, while the top's sign-off counts only the top's registers. The flow's repairs now hold the top's scan outputs 100 ps past the top's own reference, and at the release run of 83848b5 ``scan_out[129]`` meets hold flat by +274.4 ps at SS, +176.0 ps at TT and +107.4 ps at FF. The least flat margin of any ``scan_out`` port is +79.7 ps at FF, on ``scan_out[99]`` behind partition 6 (our flat sessions on the run's layouts), and the top's sign-off meets every ``scan_out`` port by +320.4 ps at SS and +159.8 ps at FF. The decoder outputs have no hold check in shift, because the tester does not strobe them while the chains shift. Closed by that run
   * - B3
     - The command counts a port's budget from the mean clock arrival at its registers and leaves blocks out of that mean, so at the top it counts the lane ports from the ``lane_clk`` ports, and every lane pin misses hold by about a partition's lane tree.
     - high
     - None in the design: flat timing across the hierarchy judges these pins, and ``signoff/pending`` lists the sign-off items with a ``tool:`` reason.
     - the top's sign-off at the release run of 83848b5: -144.9 ps at SS, -112.5 ps at TT and -100.0 ps at FF on the 1,032 lane pins in func, and up to -26.0 ps at SS on 38 to 79 of them in shift, the only hold misses at the top, listed with a ``tool:`` reason. Flat, the same pins meet hold by +129.9 ps at SS and +61.4 ps at FF in func, and by +8.1 ps at FF in shift (our flat sessions on the release's layouts). The lane-pin record in ``runs/`` works one pin through the three views at the release run of 83848b5 and finds the reason true, provided the chip keeps the budget's reference, which the integration notes state
   * - B4
     - Each file's lowest pin lies 48 nm above the partition's edge, so its wire breaks M4's spacing to the partition: one marker a file.
     - medium
     - The files stand two rows above the partitions.
     - the sign-off's routing check on the layout of the release run of 83848b5: no marker, pass. The top's mode of the floorplan and scan check takes the files' height from the macro stage's script, two rows and then up to the M4 tracks. Run by us on the finished top of that run (``make pingo_dil-targets``), it finds all 16 files 0.576 um above their partitions, pass. ``make signoff`` runs it as a step of its own, which the release run of 83848b5 did not and the release run of a5ced25 did, with the same result
   * - B5
     - The router derates each layer by a quarter, so 75% of a line's tracks already fills its capacity, and the plan's rule turns the files back only at 80%.
     - low
     - None. The trial route of the upright band leaves 431 tracks of overflow on 429 cell edges, and detailed routing closes it with no marker.
     - our trial global route on the placed top of the release run of 83848b5: 62 tracks of overflow on 62 cell edges, all with free tracks left. The routed top of that run has no router marker and passes the sign-off's routing check
   * - B6
     - The plan's track count, M7 reservation and partition positions still come from the planning die of 536 x 179 um, not the built 521.856 x 174.96 um.
     - low
     - The specification and the integration notes give the built figures. The floorplan check reads the built positions.
     - the layout-targets check on the top of the release run of 83848b5: outline 521.856 x 174.96 um (2.983), channels 11.52 um, partitions in one row 2.016 um above the south edge, pass. The specification and the integration notes give these built figures, the 8,154 M7 tracks with 2,718 reserved and the partition positions
   * - C1
     - The table of the correlator's registers gave 4 to 10 flops outside the gates. At 8 to 32 offsets there are 4 to 8 (fill count, valid stages and, below 32 offsets, the group stages).
     - low
     - The table gives 4 to 8.
     - the partition synthesized from commit 367ac93 at 32 offsets, counted by us: 4 correlator flops on the lane clock, 128 behind the window gate and 25 behind each of the 32 offset gates
   * - C2
     - The wake flag was said to be clear outside LOCKED. It is cleared by the first edge outside LOCKED, so after a lane reset or disable between the wrap and the check it stays set for one cycle in HUNT or DISABLED.
     - low
     - The specification says so. The RTL is unchanged, because the enable is high outside LOCKED in any case.
     - ``+test=lane_reset``, ``+test=lane_clock`` and ``+test=config`` (lane resets, a stopped lane clock and disables while locked): every partition's ports and its lock state, offset and aligned words equal those of the release RTL on every edge, in the simulator, in our comparison runs of commit 4108d44 against a5ced25
   * - C3
     - The wake lead of five windows is the smallest that works. With four, word e-2 enters while the correlator is still stopped whenever three words arrive in consecutive cycles, the expected window is stale and the lane drops lock after three checks. A stage added to the correlator would do the same unless the lead grows with it.
     - low
     - Lock control writes the lead as the correlator's pipeline delay plus three, and the specification gives the rule beside the count.
     - the top bench in the simulator with a lead of four (our runs): ``workload``, ``fullrate``, ``lane_reset``, ``lane_clock``, ``skew``, ``registers``, ``frame128`` and ``config`` fail, ``workload`` with rows missing from 3,858 ns. With the lead of five all twelve runs pass in the sign-off's bench check at commits 4108d44 and 367ac93, with 3.3153 and 3.9922 codewords per cycle, and ``make partition-bench`` passes 4 of 4
   * - C4
     - A mutant that only keeps the correlator awake (the enable, a gate enable or the zeroing of the newest word stuck at 1) changes no port, so no bench can kill it, and the sign-off's proof cannot model this design to set it aside.
     - low
     - None in the design. A draw that fails on such a survivor lists it in ``signoff/pending`` with this reason. The partition's power goal of at most 10.71 mW at TT shows a correlator that stays awake.
     - the sign-off's mutant check on the partition at commit 4108d44: its own draw catches 30 of 30 and 19 of 20, with no mutant on the new lines. A second draw (seed 2, our run) catches 27 of 30 and 17 of 20 and also passes, and two of its survivors are of this kind (an offset gate's enable stuck at 1, the wake flag stuck at 1). The power goal: 3.94 mW at TT on a layout of commit 367ac93 (the sign-off's power check, our run)
   * - G1
     - After a return to ALIGNING, a row issued at the edge at which the restart rises reads bank i at address (R + 8i) mod 128 on the second edge after it, and a lane whose ``sof`` word is registered at the edge between writes address 0 on that same edge. When (R + 8i) mod 128 is 0, a write and a read meet on one address, against the interface's rule, and with the gates the two clock pins no longer share one net.
     - medium
     - None in the design. The case comes from the write stage's start rule and is the same without the gates. A fix, such as holding back a start while a read is in flight, changes the start rule and needs a review of its own. The interface document now states the case and its outcome in the macro model (the old word, which is the row's own data). The two gates of a file stand side by side and are joined to one net of the tree.
     - not covered. No run of the testbench aims at the case, and the macro's views give it no timing arc. In the layout of 868981c the ``wclk`` and ``rclk`` pins of each file are clocked within 0.9 ps of each other at SS and 0.8 ps at FF (middle of early and late arrival, own session on the flow's extraction), against none with the shared tap
   * - G2
     - A gate whose enable is tied high, or a join that bypasses the gate, passes every bench run, because the macro keeps its enable pins. No mutant is drawn on a port connection of the wrapper, and CI stops before the clock tree.
     - low
     - The clock tree stage stops when a file's clock pin is not driven by a clock gate on the core clock, when a gate's enable does not come, through buffers, from the pin that drives the file's own enable, or when its test enable does not come from ``scan_en``. The join after the tree connects only the gates' clock pins. No assertion was put into the RTL, which carries none.
     - the layout of 987628f passes the check on all 32 gates. A copy of its placed top with the enable of the high file's write gate in column 3 moved to ``scan_en`` stops the stage with "clock gate ... is enabled from 'scan_en', its file samples '_15837_/Y'". The sign-off's power check (224.3 mW against 229.9 mW) would show a gate that never closes. The sign-off's mutant check at 868981c drew one mutant in the wrapper (the write enable at ``wen_in`` inverted), and the bench caught it and every other drawn mutant but one equivalent mutant in the lock control
   * - G3
     - The plan gave the saving for steady line rate, while the sign-off judges the workload run, which includes the cycles before alignment. The steady margin over the goal is about 1%.
     - low
     - The specification gives both, 14.8 mW in steady operation and the workload's measured figure, and compares the gates with the taps that they replace.
     - the sign-off's power check on the layout of 868981c: 224.3 mW at TT (242.0 mW in the release run of a5ced25). Each file's internal power fell from 5.39 to 4.25 to 4.27 mW, near the 4.22 mW that the enables' duty on the workload gives. The 32 gates take 0.38 mW against 0.52 mW for the 16 taps

One case was noted without a finding. With the early SRAM clock tap, the hold margin at the macro inputs is almost nil at FF, so the tap is set and measured at FF with the 10% macro derate. At the release run of 83848b5 every file took the tap three levels above the leaf of its nearest launching register, and the inputs meet hold by +13.5 ps at FF (own sessions on the top's sign-off data). Hold repair left a single buffer among the 1,280 inputs, on a read enable (our count on the finished DEF). Both figures are estimates on the typical-only macro view.
