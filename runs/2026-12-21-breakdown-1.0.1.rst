Breakdown of release 1.0.1
==========================

Release 1.1 is to recover power and area, so we first broke the release run of a5ced25 (``make signoff`` on a clean clone of commit a5ced25, release 1.0.1) down by the kind of cell that costs them. At that run the partition signs off at 11.04 mW and 3,391.2 um2 of standard cells, and the top at 242.0 mW and 3,820.6 um2. Nothing was rebuilt. Every figure below comes from ``make breakdown`` (commit ec495dc) on that run's sign-off outputs, its stage databases and its stage logs, and is a figure of the release run of a5ced25.

How the cells are counted
-------------------------

- Power is the sign-off's own at TT on the workload run: its table of power per instance (internal, switching and leakage) for the standard cells and the register files, each partition at the partition sign-off's 11.04 mW, and the 2.5 mW that the specification adds to each register file (``signoff/pingo_dil.power.toml``).
- Area is the LEF size of each cell of the kit, summed over the finished DEF without taps, fillers and decaps, as the layout-targets check counts it.
- Roles follow the instance names that the specification's "Levels" section counts by: ``hold<N>`` and HB cells (the layout-targets check's rule), the repair's ``rebuffer``, ``load_slew``, ``wire``, ``max_length`` and ``clone`` buffers, ``input<N>`` and ``output<N>`` port buffers, tie cells, and registers by their masters. The clock network holds the tree buffers (``clkbuf``, ``memory_clock_tap``, ``fabric_clock_delay``, ``scan_clock_delay``), the ten clock port buffers and the 24 clock gates. It therefore has 380 cells against the specification's 346 clock tree cells, and the port buffers are 2,371 here against its 2,379, which include the eight lane clock port buffers.
- A register or other cell that synthesis named belongs to the unit in its name (``u_correlator``, ``decoder[2].u_port`` and so on). Synthesis kept no hierarchy for the logic between registers, so each unnamed cell, buffers included, belongs to the units whose registers, block pins and ports its output reaches through other unnamed cells. At the top, logic that reaches a decoder port register or the crossbar's select registers counts as crossbar, logic that reaches the read scheduler or a register file's read pins as scheduler.
- A repair buffer belongs to the stage whose database first holds it. The repair numbers every new cell from one counter, so within the placement stage the buffers numbered below the first port buffer were added by timing-driven global placement, and the others by the repairs that follow ``buffer_ports``. Its net group is that of the net it repeats, from the cell that drives the chain of buffers to the pins that end it.

Top power by role
-----------------

=============================  ======  =======  =========  ==========  =========  ======
Role                           Cells   Area     Internal   Switching   Power      Share
                                       (um2)    (mW)       (mW)        (mW)
=============================  ======  =======  =========  ==========  =========  ======
register files, Liberty        16      \-       86.215     0.452       88.729     36.7%
register files, 2.5 mW added   16      \-       \-         \-          40.000     16.5%
partitions                     8       \-       45.749     42.543      88.330     36.5%
clock network                  380     76.9     1.073      2.066       3.140      1.3%
registers                      3,924   1,439.2  5.034      0.713       5.748      2.4%
crossbar and scheduler logic   4,351   589.5    0.437      0.384       0.822      0.3%
repair buffers                 10,535  1,050.0  2.447      8.970       11.421     4.7%
port buffers                   2,371   207.4    0.539      2.211       2.753      1.1%
hold buffers                   1,124   92.9     0.062      0.016       0.078      0.0%
tie cells                      1,036   45.3     0.000      0.000       0.000      0.0%
other logic                    4,696   319.3    0.121      0.867       0.988      0.4%
total                          28,417  3,820.6  141.677    58.221      242.010
=============================  ======  =======  =========  ==========  =========  ======

Leakage is 2.112 mW in all, 2.062 mW of it in the register files. The register files and the partitions take 217.06 mW, 89.7% of the top. Of a file's 5.55 mW at its Liberty, 5.39 mW is internal power on its clock pins, which is the 1.345 pJ that the Liberty charges on every edge of ``rclk`` and ``wclk``.

The top's own cells take 24.95 mW, and the repair buffers are 46% of that. Most of their power is switching power of the wires that they drive, which would be charged to the cells ahead of them without the buffers. Removing a buffer saves its internal power (2.447 mW over all of them) and some of the wire and pin load, not its whole figure.

The other logic splits into the write stage (1,936 cells, 0.552 mW), the 1,062 inverters and gates ahead of output ports (0.346 mW; most are the inverters behind the decoder port registers, whose scan flops have only an inverted output), the AHB register file, sweep and status (1,553 cells, 0.056 mW), and 145 cells that reach partition pins, resets or more than one unit.

Partition power by unit and role
--------------------------------

===================  ======  =======  ======  ========  ========
Unit                 Cells   Area     Power   Share of  Share of
                             (um2)    (mW)    power     area
===================  ======  =======  ======  ========  ========
correlator           13,300  1,942.8  6.942   62.9%     57.3%
aligner              1,470   288.3    0.956   8.7%      8.5%
FIFO                 2,757   604.9    0.818   7.4%      17.8%
configuration copy   1,761   247.5    0.255   2.3%      7.3%
others               2,579   277.8    1.013   9.2%      8.2%
clock trees          162     29.8     1.058   9.6%      0.9%
total                22,029  3,391.2  11.041
===================  ======  =======  ======  ========  ========

Others are the ingress, lock control, marker removal, status, clock monitor, resets and lockup latches, and 438 unnamed cells that reach more than one of the four named units. The clock gates (16) sit with the units that they clock.

Power in mW by unit and role:

===================  =======  =========  =======  =======  =====  =====
Unit                 Clock    Registers  Hold     Repair   Port   Logic
===================  =======  =========  =======  =======  =====  =====
correlator           \-       1.687      0.004    0.838    \-     4.413
aligner              \-       0.834      0.001    0.002    \-     0.119
FIFO                 0.018    0.540      0.015    0.044    0.000  0.201
configuration copy   0.010    0.139      0.017    0.009    0.023  0.057
others               \-       0.325      0.285    0.203    0.121  0.079
clock trees          1.058    \-         \-       \-       \-     \-
total                1.087    3.524      0.321    1.096    0.145  4.869
===================  =======  =========  =======  =======  =====  =====

The eight tie cells draw nothing. The correlator's logic, its adder trees, takes 40% of the partition's power, and 918 repair buffers (0.838 mW) end in the correlator.

Standard-cell area by role
--------------------------

================  ================  =================  ==============  ===============
Role              Partition cells   Partition (um2)    Top cells       Top (um2)
================  ================  =================  ==============  ===============
clock network     178               40.2 (1.2%)        380             76.9 (2.0%)
registers         3,240             1,178.8 (34.8%)    3,924           1,439.2 (37.7%)
logic             14,199            1,804.4 (53.2%)    9,047           908.8 (23.8%)
repair buffers    1,434             127.1 (3.7%)       10,535          1,050.0 (27.5%)
port buffers      337               28.7 (0.8%)        2,371           207.4 (5.4%)
hold buffers      2,633             211.7 (6.2%)       1,124           92.9 (2.4%)
tie cells         8                 0.3 (0.0%)         1,036           45.3 (1.2%)
total             22,029            3,391.2            28,417          3,820.6
================  ================  =================  ==============  ===============

The top's logic is the crossbar and scheduler logic (589.5 um2) and the other logic (319.3 um2) of the power table. In the partition, the hold buffers reach the configuration copy (933), the FIFO (594), the ingress (423) and the partition's output ports (640). The 849 that ``make hold-groups`` puts on the configuration capture are counted there by the paths through them, so the two counts differ.

Top repair buffers
------------------

By the stage that added them:

==================================  =======  =======  ======  =============  ==========================================
Stage                               Buffers  Area     Power   At a block     Names
                                             (um2)    (mW)    pin
==================================  =======  =======  ======  =============  ==========================================
placement, global placement         6,200    615.9    7.091   354            rebuffer 6,200
placement, after the port buffers   763      80.6     0.973   74             load_slew 459, rebuffer 295, max_length 9
clock trees                         7        0.6      0.001   2              clone 4, max_length 2, load_slew 1
detailed routing                    3,565    353.0    3.357   147            load_slew 3,186, wire 352, max_length 26,
                                                                             rebuffer 1
total                               10,535   1,050.0  11.421  577
==================================  =======  =======  ======  =============  ==========================================

No repair buffer was added from synthesis through scan stitching or in the ECO stage. A buffer is at a block pin when its chain starts at a partition or register file output or ends at one's input. The detailed stage's 3,565 come from the repair on extracted wires after routing, whose log counts 3,235 buffers in its two rounds and 329 on wires whose slews it left, 3,564 in all.

By net group and stage:

=======================================  =========  =========  ====  ========  =====  =======  ======
Net group                                Global     After      Tree  Detailed  Total  Area     Power
                                         placement  port                              (um2)    (mW)
                                                    buffers
=======================================  =========  =========  ====  ========  =====  =======  ======
crossbar, from the bank read registers   5,073      563        \-    3,178     8,814  892.5    10.109
crossbar, within the multiplexers        273        79         \-    34        386    45.1     0.512
AHB                                      281        27         1     85        394    33.3     0.220
scan                                     221        19         2     78        320    27.7     0.019
configuration to the partitions          158        59         \-    22        239    19.9     0.360
register-file pins                       58         \-         \-    91        149    11.3     0.080
status from the partitions               62         11         \-    13        86     8.2      0.000
decoder ports                            16         \-         \-    52        68     5.0      0.049
clock and reset                          9          3          1     3         16     1.5      0.000
other                                    49         2          3     9         63     5.7      0.071
=======================================  =========  =========  ====  ========  =====  =======  ======

The bank write path from the partitions (``word_data`` to the write stage) and the bank read buses (register file outputs to the read registers) have no repair buffer. The 1,024 bank read registers each drive about 15 multiplexer pins spread along the top, through 8.6 repair buffers on average and up to 15.

The cause of each buffer is not kept in the database, so the causes come from the stage logs, which count the nets that each repair found:

=====================================  ===============  ================================
Repair                                 Nets found       Buffers
=====================================  ===============  ================================
global placement, timing-driven        not counted      584.7 + 14.2 um2 added
placement, after the port buffers      slew 38, long    566 inserted; setup repair then
                                       wire 470, into   removed 1,123 and inserted 315
                                       blocks 31, near
                                       limits 416
clock trees                            long wire 2      3 inserted
after routing, first round             slew 315, long   2,712 inserted, and 329 wires
                                       wire 96, into    buffered for slews left
                                       blocks 3,335
after routing, second round            slew 72, long    523 inserted
                                       wire 5, into
                                       blocks 584
=====================================  ===============  ================================

"Into blocks" counts nets that run into or over a partition or register file and that the router wants with sharper edges than the slew limit asks for. No repair reported a capacitance or fanout violation. The sign-off holds slew to 0.32 ns and capacitance to 46.08 fF at the top and limits no fanout. The setup repairs after routing and in the ECO stage resized cells only.

Against the sign-off's figures
------------------------------

=============================  ===================  ===================  ===================  ===================
Figure                         Partition, ours      Partition, sign-off  Top, ours            Top, sign-off
=============================  ===================  ===================  ===================  ===================
power (mW)                     11.041               11.041               242.010              242.010
standard-cell area (um2)       3,391.177            3,391.177            3,820.602            3,820.602
standard cells                 22,029               22,029               28,417               28,417
clock / sequential /           1.087 / 3.524 /      1.088 / 3.524 /      3.140 / 5.748 /      3.108 / 5.748 /
combinational (mW)             6.431                6.429                16.062               16.094
=============================  ===================  ===================  ===================  ===================

Power and area reconcile to under 0.0001 mW and 0.0001 um2 at both levels, and so do the internal, switching and leakage sums. The sign-off's clock group differs from our clock network by 0.032 mW at the top and 0.001 mW in the partition, because the power report groups a few cells on the clock paths (port buffers and delay buffers) otherwise. Our role totals, not the clock group, are used above.

What looks unnecessary
----------------------

- **Repair after routing into and over blocks.** Of the 3,746 nets that the first round found, 3,335 run into or over blocks, against 315 over the slew limit and 96 long wires, and the second round is alike. 3,178 of the round's buffers sit on the bank read registers' fan-out, which crosses the band over the partitions. The sign-off limits no edge rate beyond 0.32 ns, so these 353.0 um2 and 3.357 mW look unneeded against its limits. The crossbar carries the top's worst setup path (+29.6 ps at SS), so a run without them must show its setup, slew and the lane pins' hold first.
- **Placement's own buffers on the read fan-out.** Timing-driven global placement added 6,200 buffers (615.9 um2, 7.091 mW), 5,073 of them on the same fan-out, before port buffers, ties and the setup repair. The setup repair that follows removed 1,123 of the repair buffers placed so far (port buffers are kept from it), so the placement's buffering went beyond what timing needed at that point.
- **Tie cells for the write masks.** 1,024 tie cells (44.8 um2) each hold one write mask pin at one. Synthesis left three tie cells, and the placement's tie repair added 1,033 because they held too many pins or too much wire.
- **Register file clocks.** The files' Liberty charges 5.39 mW per file for clock edges on clocks that run every cycle, 86.2 mW in all. Gating ``rclk`` and ``wclk`` by the read and write enables is the largest single lever, and it changes the RTL of ``sram_128x64``.
- **Hold buffers at the partition's outputs.** 640 of the partition's 2,633 hold buffers (54.3 um2, 0.178 mW) reach only its output ports, 590 of them ``word_data``. Their hold is set by the port budgets, which the flat timing across the hierarchy may show to be larger than the top needs. That was not checked.

What was left unchecked
-----------------------

- Whether each class above can go was not tried on a layout. No run was made for this record.
- The cause of each repair buffer is not recorded, so causes are given per repair and stage, not per buffer. Which of the placement's 6,200 buffers served slew, wire length or timing is unknown.
- Units of unnamed cells come from what their outputs reach. A cell that reaches several units is counted once, under crossbar or scheduler at the top when it reaches either, else under "others" or "mixed".
- Power is that of the workload run at TT only, without glitch power, as the sign-off reports it. The register files' power rests on their typical-only Liberty and the 2.5 mW added, so their rows are estimates.
- The partition's repair buffers were not split by stage.
