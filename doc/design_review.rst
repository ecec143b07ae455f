=======================
Pingo-DIL design review
=======================

Before design work started, the plan of Pingo-DIL was reviewed against the requirements by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the budgets of area, pins, timing, clocks and power. Only faults that could be shown with a failing case were kept. R1 to R11 come from the first review, S1 to S5 from a second review of the plan. A1 came from the routed top and led to a change of the architecture, the register files standing upright again; B1 to B6 come from a review of the changed plan. C1 to C4 come from a review of the plan that stops the marker correlator in LOCKED between expected markers, which found no functional fault, G1 to G3 from a review of the plan to gate the register files' clocks, and K1 to K10 from a review of the plan of release 1.1.1 for the partitions' shift clocks. Each fix below is part of the specification.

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

K1 to K10 come from a review of the plan of release 1.1.1, which hangs each partition's ``scan_clk`` pin on the top's core tree beside its ``core_clk`` pin. The cases were worked in both modes at SS, TT and FF from the plan, the constraints, the clock tree script, the partition's timing views and the flow's reports of a build of release 1.1. The Fix column gives what the release does; K1, K2, K5, K6 and K9 changed the plan, and K7 and K10 were found by the runs that the plan named. The release run of 682b2a0 is ``make signoff`` from a clean checkout of that commit.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Flat timing in func, every corner. Each partition's lane clock mux is synthesized as an OA222x2, Y = (A1 + A2)(B1 + B2)(C1 + C2), with ``!scan_mode`` on A1, ``scan_mode`` on B1, the partition's ``scan_clk`` (behind its root buffer) on A2 and C1, and ``lane_clk`` on B2 and C2. With ``scan_mode`` at 0 the timer disables the arc from A2 only, and C1 to Y stays live. In release 1.1 the pin was held at 0 by the top's case analysis on ``scan_clk``. It now carries ``core_clk``, so flat, ``core_clk`` clocks all of a copy's lane registers as well as ``lane_clkI``. A timing session on the cell alone, wired as in the partition's netlist, shows both clocks at the register behind it with ``scan_mode`` held at 0. The lane trees' paths are then timed at 1,000 ps. They meet setup flat by +21.8 ps at SS at 1,204.5 ps, so they would miss by about 178 ps. The exceptions that name ``lane_clk`` (the lockup latches, the clock monitor) do not cover the new ``core_clk`` paths. In ``make clock-hierarchy``, ``core_clk`` takes in the lane registers, at about 580 to 650 ps at SS against the 600 ps limit (``core_clk`` pin up to 352.2 ps plus 227.6 to 294.1 ps behind the ``scan_clk`` pin in the view), and with a spread of well over the 100 ps skew limit.
     - high
     - The top's func constraints disable the partitions' ``scan_clk`` pins as pins of the views and of the flat netlist alike, before any budget that counts from a mean clock arrival. In the final design the pin sits behind a clock gate that ``scan_mode`` closes, through whose latch the timer carries no case analysis, so the line stays.
     - ``make flat-timing`` and ``make clock-hierarchy`` in the release run of 682b2a0: ``core_clk`` reaches 6,575 registers at the top, 365 a partition, as in release 1.1, and every ``lane_clkI`` 2,846; flat timing passes. The first layout of release 1.1.1, with the line after the budgets, read the decoder ports as missing setup by 245.9 ps (run record of release 1.1.1)
   * - K2
     - Chain hops into the partitions in func. The plan removes the top's bound on the partitions' ``scan_in`` pins and disables only the ``scan_clk`` pins. In the release 1.1 views, each of the 14 ``scan_in`` pins of a copy whose chain starts at a lockup latch has setup arcs related to ``lane_clk`` (-43.8 to -99.5 ps at SS) and to ``scan_clk``, as well as to ``core_clk``. The flow's scene report after the finished stage of a build of release 1.1's top already times these pins as ``core_clk`` to ``lane_clkI`` paths, 14 ends a copy, from -460.8 ps (``u_lane0``) to -627.9 ps (``u_lane2/scan_in[0]`` from ``u_status.lane_offset[16]``) at SS. At its earlier stages the top's bound still held them (``lane_clk2`` +491.4 to +522.9 ps). Without the bound, any such arc left in the new views is timed between asynchronous clocks at their closest edges by the top's repairs and sign-off, and cannot be met. The disable itself removes the right arcs and nothing that func needs: setup and hold at ``lane_valid`` and ``lane_data`` against ``scan_clk``, the setup arcs of ``scan_in``, ``scan_en``, ``scan_mode`` and the reset pins against ``scan_clk``, the falling-edge arcs to the 15 ``scan_out`` pins behind lane-tree tail latches, and the pin's own pulse width. The lane ports' budgets stay on their ``lane_clk`` arcs, and the ``scan_out`` ports on the top's bound.
     - high
     - The top's func constraints bound the paths through the partitions' ``scan_in`` pins to ``lane_clk*`` as crossings, to one core cycle without clock latency and with no hold check, with the reason that the head latch sits on the core tree and the partition bounds the rest from the latch; a false path there left the crossing unbounded, which the sign-off's constraints check refused. A false path to those clocks in the views' own constraints changed nothing: the view writer leaves out exceptions with ``-to``, and the views keep their ``lane_clk`` and ``scan_clk`` setup arcs at ``scan_in``.
     - the views of the release run of 682b2a0 (``scan_in[9]``: hold and setup against ``core_clk``, setup against ``lane_clk`` and ``scan_clk``); the top's flow after the line: no ``lane_clkI`` end at ``u_lane*/scan_in``, against -408.0 ps at SS before it (run record of release 1.1.1); the top's sign-off in func
   * - K3
     - Which clock pin the new checks at ``scan_in`` relate to, and what they ask. All 16 chains of a partition start on its core tree: 14 at a DLLx1 lockup latch and 2 (chains 2 and 10) at a core-tree flop, so the checks relate to the ``core_clk`` pin. A one-latch model written by the open timer puts the latch's setup at ``scan_in`` on the falling edge, where the transparent-low latch opens, and its hold on the rising edge, where it closes. At the top in func, each of the 112 latch-first hops is therefore held to half a core cycle (500 ps less 30 ps), with no borrowing, where the 16 flop-first hops get a full cycle. In shift they get 5 ns and 10 ns. Hold on both kinds is taken at the rising edge at the ``core_clk`` pin, which the change does not move. So the three ``u_lane2`` latch hops that missed flat by 17.5 ps at FF in both modes keep that miss until the top's repair pads them. The repair sees them now, through the SS and FF views. The view's hold arc carries the partition's inner clock latency without common-path credit, which costs about 5% of that latency (about 4 ps at FF) more padding than flat needs.
     - medium
     - None; the hops into latches are checked at their setup against the core clock, and their hold at the rising edge, in both modes, as the specification's scan section says.
     - flat timing of the release run of 682b2a0 at FF: every hop from the top into a partition meets hold by at least +13.8 ps in both modes (own session with the flat timing script), against -17.5 ps at ``u_lane2`` in release 1.1; the top's sign-off in both modes
   * - K4
     - Shift, FF, partition 7: from the core tree into the lane tree (the clock monitor to the lane reset synchronizer's removal, and the enable synchronizer's first stage), and back (FIFO reads, write-ready synchronizer). The partition's own sign-off takes ``scan_clk`` at both pins at one time with nothing before them, and OCV in full inside. It meets these paths by +31.5 and +30.9 ps at FF and by +108.0 and +119.4 ps at SS. In release 1.1 the two pins shared only the port, and flat took the ``core_clk`` pin early at 307.0 ps and the ``scan_clk`` pin late at 352.1 ps. The lane side was late by 45 ps that the partition never saw, so the paths missed by up to 17.5 ps at FF and 31.7 ps at SS. Now the pins, 0.96 um apart on M5 at the north edge, share the leaf net. Common-path pessimism removal takes back everything down to the leaf buffer's output, and only the two stubs, well under 1 ps, stay derated. Flat should then equal the partition's own figures within about 1 ps at each corner. The paths back lose the lead's cost and gain up to 40 ps. The two assumptions left are that pessimism removal is on in the flat sessions and the sign-off, and that the leaf's edge, which now drives two root buffers (5.8 and 6.2 fF), moves both of the partition's trees alike, where the partition's sign-off takes a BUFx4 driving cell.
     - medium
     - None in the plan. The final design puts a clock gate between the leaf and the ``scan_clk`` pin (K10), which makes the pin lag by the gate's delay; the core-to-lane paths take that from their margin.
     - ``make clock-hierarchy`` in the release run of 682b2a0: each ``scan_clk`` pin lags its ``core_clk`` pin by 29.7 to 30.7 ps at SS and 15.1 to 15.9 ps at FF, the gate's delay. ``make flat-timing`` in shift: the core-to-lane paths meet hold at FF by at least +16.8 ps, the lane-to-core paths by at least +19.0 ps (own session), against -17.5 and -2.5 ps in release 1.1
   * - K5
     - Shift, the fabric tree. The plan lists it as unchanged, but in release 1.1 the builder built ``scan_clk``'s own tree in front of both top muxes and the partitions' ``scan_clk`` pins. It had 280 sinks, 40 buffers and depths 7 to 17 (clock tree log). In the finished DEF the core mux's scan input sits 7 buffers from the port and the fabric mux's 14 buffers, so the fabric registers were held back to balance pins that have 228 to 294 ps of lane tree behind them at SS. With those pins moved to the core tree, nothing calls for the 7 extra levels. In shift the fabric registers may then come about that much earlier than the core registers (roughly 100 ps at FF). In release 1.1 at FF in shift, the fabric side launched at 298.1 ps against a core capture at 422.4 ps, and the fabric-to-core paths took 215 hold cells for +40.0 ps. Each of them would need the difference again, which could mean several hundred more cells. The fabric chains' ``scan_out`` ports (+195.7 ps at FF at sign-off, lower flat) lose the same amount. No chain hop joins fabric and core segments: the 269 fabric flops fill 8 chains of their own, and the top has no lockup latch. Paths from the core to the fabric registers gain hold margin, and setup has 10 ns.
     - medium
     - The clock tree stage measures the gap between the fabric registers and the fabric-facing core registers in shift as it does in func, and puts BUFx2 buffers at the fabric mux's scan input until the gap is split evenly between SS and FF.
     - the clock tree log of the release run of 682b2a0: six buffers at the fabric mux's scan input, fabric registers 29.1 ps after the fabric-facing core registers at SS and 4.3 ps before them at FF in shift; ``make flat-timing`` in shift passes; ``make hold-groups`` of that run
   * - K6
     - The tree builder while the ``scan_clk`` pins are still sinks of the core tree. The view gives each ``scan_clk`` pin 172 to 294 ps behind it at SS, against 80 to 164 ps behind ``core_clk``. The builder therefore aims to clock each ``scan_clk`` pin 90 to 130 ps before its ``core_clk`` pin, on a branch or leaf sized for that, and counts the pins in its skew. The move then changes the tree after it is balanced. A leaf that keeps other sinks drives them faster than balanced. Unloaded buffers are removed only while a net has no input pin at all, so a buffer left with a dummy load stays, and so does its toggling. The ``core_clk`` leaf takes a second 6.2 fF pin without resizing, and its other sinks come later by the same amount. None of these is large in release 1.1's tree (no dummy loads, 202 buffers), but none is measured by the flow.
     - medium
     - The clock tree stage takes each partition's scan clock gate off the core clock before the tree is built, as the register file gates are, and joins it to the leaf of the partition's ``core_clk`` pin afterwards. It stops when a partition's ``scan_clk`` pin is not driven by a gate on the core clock that opens on ``scan_mode`` and ``scan_en``.
     - the clock tree log of the release run of 682b2a0, one line per partition; ``make clock-hierarchy``: ``core_clk`` skew 43.0 ps at SS and 36.9 ps at FF, against 62.7 and 65.5 ps in release 1.1
   * - K7
     - Insertion limits in func. The change does not touch the lane path (port buffer, ``lane_clk`` pin, mux, lane tree), but the lane insertion of release 1.1 is 348.0 ps at SS against 350 ps. The partition's func constraints change, in their view branch only, so a rebuild of the partition that moves its lane tree (260.8 ps at SS) by more than 2 ps breaks the limit. The core tree gains 8 sinks (K6), against 466.4 ps at SS (600 ps) and a skew of 62.7 and 65.5 ps (100 ps). K1 would break both core limits in flat timing if left.
     - low
     - The partition's ``lane_clk`` pin moves to its north edge, beside the top's port buffer: the first layout with the south pin came to 343.0 to 363.1 ps at SS, over the limit on three lanes, from the clock's two 110 um wires over the partition and their coupling.
     - ``make clock-hierarchy`` in the release run of 682b2a0: ``lane_clkI`` 296.2 to 322.1 ps at SS, ``core_clk`` 461.2 ps with 43.0 ps of skew, all within their limits
   * - K8
     - Shift, the partitions' ``scan_out`` pins. Each chip chain ends with its partition chain, and the pin drives the top's ``scan_out`` port directly. 15 of a copy's 16 chains end on a lane-tree DLLx1 that changes on the falling edge at the ``scan_clk`` pin. Chain 2 ends on a core flop at the rising edge. The tails move later by the lead that is taken away (5.9 to 40.4 ps at FF), which adds hold margin, and setup has 10 ns. Flat, the ports' reference is the mean arrival over every register. About three quarters of the registers sit on lane trees, and the leads averaged 24.4 ps, so the reference moves about 19 ps later, which takes that much off every ``scan_out`` port's flat hold and adds it to every ``scan_in`` port's. The partition chains' ports meet hold by +164.6 ps at FF at the top's sign-off, but their flat figure was last measured in release 1.0.1 (+79.7 ps at FF). In func the ``scan_clk`` arcs to ``scan_out`` go with the disable, and the ``lane_clk`` arcs stay under the top's bound on the ports.
     - low
     - None.
     - ``make lane-pins`` in shift at SS, TT and FF in the release run of 682b2a0 (the ``scan_out`` rows); ``make flat-timing`` in shift passes
   * - K9
     - Shift, FF, the held lane inputs (``lane7_valid`` and ``lane7_data[55]``, -2.4 and -2.3 ps flat in release 1.1). Their minimum input delay of 0 counts from the mean ``scan_clk`` arrival, which is a different point at each level. In the partition's sign-off it is the mean of its own two trees, clocked from the pins at one time, and the pins meet hold there by +14.6 ps at FF. The top's sign-off takes the mean of its own registers and leaves these pins out of its repairs. Flat takes every register in the block. The repair works to the first, and flat judges the third, against the latest lane tree. After the change, the latest trees are those of partitions 2, 3, 6 and 7 (``core_clk`` pins at 337.0 to 340.0 ps at FF, middle of early and late, against 331.4 ps for partition 7's ``scan_clk`` pin in release 1.1). The flat mean moves about 19 ps later (K8), which estimates the worst pin at about +8 ps at FF. That margin depends on the average of eight leads, not on the registers that take the pins.
     - medium
     - In shift the lane inputs reach only D pins of the ingress scan flops, which ``scan_en`` = 1 deselects, and the tester holds them through the load, so both levels' shift constraints bound them like asynchronous pins, with no hold check, as the top bounds its held outputs. Counting from the ingress registers' own mean would have needed a reference pin inside the partition, which the top's constraints cannot name through the views.
     - ``make flat-timing`` and ``make lane-pins`` in shift in the release run of 682b2a0; the sign-off's constraints check of both levels, which refused a hold cut on these ports while their setup budget stood. The third layout of release 1.1.1, before the change, missed by 1.0 ps at FF at ``lane7_data[75]`` (run record of release 1.1.1)
   * - K10
     - Func, power. Each partition's ``scan_clk`` root buffer (BUFx24) and the mux's A2 and C1 inputs now switch at 1.0 GHz in func, where they were held at 0. The partition's own power check simulates its pin at 0 and does not see it, so the 3.966 mW per partition that the top counts leaves it out.
     - low
     - Each partition's ``scan_clk`` pin takes the core clock through a clock gate of its own at the top, which ``scan_mode`` closes, so the pin is held low in func as the partition's constraints and power take it. Without it the partition's power check failed: the workload ran the pin at the core clock's 1 ns.
     - the partition's power check on the third layout of release 1.1.1 (4.029 mW) and in the release run of 682b2a0; the first layout with the pin on the core clock failed that check (run record of release 1.1.1)
