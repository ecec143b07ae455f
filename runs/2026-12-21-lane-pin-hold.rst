Hold at the top's lane pins
===========================

The top's sign-off reports hold misses on the lane pins and on nothing else. At the release run of 83848b5 (``make signoff`` from a clean checkout of commit 83848b5) all 1,032 lane pins miss in func, by up to 144.9 ps at SS, 112.5 ps at TT and 100.0 ps at FF. In shift 38, 54 and 79 of them miss, by up to 26.0, 18.7 and 20.3 ps. ``signoff/pending`` lists them with a ``tool:`` reason: the command counts the lane ports' budget from the ``lane_clk`` port, because every register behind those ports sits inside a partition. We worked one pin, ``lane2_valid``, through three views of the same path at SS, TT and FF to see whether that reason is still true. It is the pin that the earlier records worked, so that the runs compare. At this run the sign-off's worst pin is ``lane1_data[127]`` at SS and ``lane5_data[65]`` at FF, and flat timing's ``lane5_valid`` and ``lane5_data[52]``.

The partition's layout and views are those of the release run of 8b6ef95, byte for byte. The top's layout differs: its repairs hold the scan outputs further, its ECO stage mends more ends, and the repair on extracted wires ran. Every change between the two runs below therefore lies in the top's wires and buffers ahead of the partition pins.

From the top's sign-off verdict, and from ``make lane-pins`` at FF in func:

.. code-block:: text

   fail hold/func/SS: -0.1449 ns (at least 0), lane1_data[127] to u_lane1/lane_data[127]; 1032 of 10333 endpoints miss
   fail hold/func/FF: -0.10002 ns (at least 0), lane5_data[65] to u_lane5/lane_data[65]; 1032 of 10333 endpoints miss
   fail hold/shift/FF: -0.02028 ns (at least 0), lane6_data[69] to u_lane6/lane_data[69]; 79 of 10469 endpoints miss

   lane5_data[52]         61.4  u_lane5/u_ingress.word_data[52]$_DFF_P_/D
   lane2_valid            89.0  u_lane2/u_ingress.word_valid$_SDFF_PP0_/D

How each column was obtained
----------------------------

- **Sign-off path.** ``make hold-groups HOLD_PATHS=u_lane2/lane_valid``: a session of our own on the sign-off's database, parasitics and libraries and the committed constraints, one corner a session, whose worst hold slack equals the sign-off's. The sign-off's own hold reports list 50 paths in func and 5 in shift, and do not reach ``lane2_valid``.
- **Partition view.** The hold arc of ``lane_valid`` against ``lane_clk`` in the partition's Liberty views of the release run (``lane_partition_ss.lib``, ``_tt.lib`` and ``_ff.lib``, the views that the top's sign-off reads), interpolated in its table at the clock and data slews that the sign-off path shows at the partition's pins. The interpolation gives the sign-off's figure to 0.1 ps at each corner.
- **Flat path.** ``make lane-pins``, which runs the flat sessions of ``make flat-timing`` (``scripts/flat_timing.tcl``) and then lists the worst hold path from each lane port and the full path from ``lane2_valid``. Both routed netlists are linked as one, the partition's parasitics are read under each of the eight instances (``read_spef -path``), and the committed ``constraints/pingo_dil.func.sdc`` and ``.shift.sdc`` are read with the clocks propagated. The top's netlist and parasitics were written by flat timing's own step from the release's finished top, in our build, and the partition's are its views. The top's netlist and parasitics are byte for byte those of the release's ``make flat-timing``, and the sessions' slack and clock tables equal its results.

Side by side
------------

Times in ps, from the rising edge of ``lane_clk2`` at the block's pin. Early and late arrivals carry the 5% derates.

====================================  ===========  ===========  ===========  ===========  ===========  ===========
Term                                  Sign-off SS  Flat SS      Sign-off TT  Flat TT      Sign-off FF  Flat FF
====================================  ===========  ===========  ===========  ===========  ===========  ===========
data launched (input delay 0 from)    0.0, pin     270.7, mean  0.0, pin     198.6, mean  0.0, pin     158.1, mean
data at the partition pin             118.1        about 390    92.1         about 289    77.8         about 231
data at the ingress register's D pin  in the arc   511.7        in the arc   374.3        in the arc   294.8
clock at the partition pin            84.7         about 87     62.8         about 63     52.1         about 51
clock at the ingress register         in the arc   322.0        in the arc   236.1        in the arc   188.8
hold uncertainty                      10.0         10.0         10.0         10.0         10.0         10.0
hold requirement beyond the clock     119.9, view  13.6, flop   88.8, view   8.9, flop    74.4, view   7.0, flop
slack                                 **-96.6**    **+166.1**   **-69.5**    **+119.3**   **-58.8**    **+89.0**
====================================  ===========  ===========  ===========  ===========  ===========  ===========

"Mean" is the reference pin that the constraints' ``at_mean_arrival lane_clk2`` picks, a register clock pin inside ``u_lane2`` at the mean arrival of the lane's registers (early arrival shown). The flat report has no point at the partition's pins, which are hierarchical there, so the data and clock at the pin are the flat arrivals at the top's port buffers plus the sign-off path's wire delays to the pin. Flat, the data pass the top's input buffer, the partition's input buffer, an AND gate and one hold buffer ahead of ``u_ingress.word_valid``.

The partition view's arc, from its table (related pin ``lane_clk``, ``hold_rising``, data falling):

=====================================  =============  =============  =============
View                                   SS             TT             FF
=====================================  =============  =============  =============
clock slew at the pin                  60.6 ps        52.8 ps        49.4 ps
data slew at the pin                   114.8 ps       99.2 ps        90.7 ps
table rows (clock slew) used           40 and 80 ps   40 and 80 ps   40 and 80 ps
table columns (data slew) used         80 and 160 ps  80 and 160 ps  80 and 160 ps
interpolated hold                      119.9 ps       88.8 ps        74.4 ps
flat clock inside the partition, late  234.9 ps       172.8 ps       138.0 ps
flat data inside the partition, early  122.1 ps       85.5 ps        63.4 ps
flat equivalent, with the flop's hold  126.4 ps       96.2 ps        81.6 ps
=====================================  =============  =============  =============

The flat rows come from the flat reports less the arrivals at the partition pin. The view's arc is 6.5, 7.4 and 7.2 ps below the flat equivalent, so it is close and slightly optimistic, as at the release run of 8b6ef95 (5.9, 6.8 and 6.6 ps). The earlier records found it 3 to 7 ps above, with the sign-off's parasitics in the flat session, so part of this turn may be the parasitics rather than the view. We have not separated the two.

The difference between the two slacks is almost all the launch. At SS it is 262.7 ps: the reference's 270.7 ps, plus 0.8 ps more data delay to the pin flat, less 2.4 ps of later clock at the pin flat and the view's 6.5 ps. At TT it is 188.8 ps against a reference of 198.6 ps, and at FF 147.8 ps against 158.1 ps.

Over all 1,032 lane pins, flat hold in func is met with +129.9 ps at SS (``lane5_valid``), +92.2 ps at TT (``lane6_data[126]``) and +61.4 ps at FF (``lane5_data[52]``), every path ending at an ingress register.

Shift
-----

In shift the top's budget counts from the mean ``scan_clk`` arrival over the top's own registers, 508.7 ps at SS. ``lane2_valid`` then meets hold at the sign-off by +33.2, +32.5 and +30.9 ps at SS, TT and FF, and flat by +79.8, +60.9 and +47.3 ps. The pins that miss in shift all belong to lanes 2, 3, 6 and 7, whose ``scan_clk`` pins sit behind the most scan clock delay buffers (6 to 8, against 3 or 4 for the other lanes). Lane 6 has the most of them (23, 29 and 44 of the 38, 54 and 79). The worst, ``lane6_data[126]`` at SS and TT and ``lane6_data[69]`` at FF, are also the worst flat, where they meet hold: over all lane pins flat shift hold is +31.1 ps at SS, +20.8 ps at TT and +8.1 ps at FF. The counts per lane come from a separate timing session on the same inputs as ``make hold-groups``, which listed every lane port with a failing hold path. That query is not one of the project's targets.

Conclusion
----------

The ``tool:`` reason is still true as a description of the miss. At the top the constraints call ``at_mean_arrival lane_clkI``, the sign-off's SDC procedure finds no register of ``lane_clkI`` in the top, and the input delay stays on the clock's edge at the port, with no clock network delay. The partition's view then puts the partition's lane tree into its hold arc on the capture side only. Counted as the specification counts port budgets, from the mean clock arrival at the registers, the same pin meets hold with +166.1 ps at SS, +119.3 ps at TT and +89.0 ps at FF, and every lane pin meets hold flat in both modes.

Two qualifications go with it:

- The command's help states that its budgets count only the level's own registers and that a top is timed by its blocks' views. This is a stated limit of the command rather than a wrong result of its own rule, and the top's constraints cannot move the reference into the partition within the command's limits, which hold the minimum input delay at 0 or below. The row's reason stands, with flat timing as the check that applies the specification's reference.
- The flat pass holds only if the chip keeps to that reference: the equalizer's data may change no earlier than the mean lane clock arrival at our registers, 271 ps (SS), 199 ps (TT) and 158 ps (FF) after the edge at our pin. Counted from the pin's edge, the command's figures are the real margin.

The figures that the row gives (-147.3, -115.0 and -103.9 ps in func, up to -35.4 ps in shift, and flat +128.0 ps at SS, +59.2 ps at FF and +9.3 ps at FF in shift) are those of the release run of 8b6ef95. At this run the misses are -144.9, -112.5 and -100.0 ps in func and up to -26.0 ps in shift, and flat timing gives +129.9 ps, +61.4 ps and +8.1 ps for the same three.

Not checked: the view against a flat session on the sign-off's parasitics at this run, and the flat paths through the partitions' ``scan_clk`` view arcs of the lane pins in shift beyond the worst path from each port.

Before and after
----------------

The first column comes from the run of ee4efab, a ``make signoff`` from a clean checkout of commit ee4efab that was cut off before it finished. Its figures are not release figures and stand here only for comparison. Its flat figures came from the sign-off's parasitics, those of the two release runs from flat timing's own.

====================================  ========================  ========================  ========================
Term (func)                           Run of ee4efab, cut off   Release run of 8b6ef95    Release run of 83848b5
====================================  ========================  ========================  ========================
sign-off, ``lane2_valid``, SS / FF    -159.9 / -105.0           -87.5 / -55.7             -96.6 / -58.8
sign-off, worst lane pin, SS / FF     -166.8 / -115.6           -147.3 / -103.9           -144.9 / -100.0
flat, ``lane2_valid``, SS / FF        +135.3 / +74.0            +179.7 / +99.9            +166.1 / +89.0
flat, worst lane pin, SS / FF         +130.8 / +61.7            +128.0 / +59.2            +129.9 / +61.4
mean lane clock arrival, SS / FF      288.4 / 175.2             269.8 / 157.6             270.7 / 158.1
view's arc over flat, SS / FF         +6.9 / +3.7               -5.9 / -6.6               -6.5 / -7.2
====================================  ========================  ========================  ========================

From the release run of 8b6ef95 to that of 83848b5, ``lane2_valid``'s data arrive at the pin 8.3 ps earlier at SS (118.1 against 126.4 ps), its clock 0.9 ps later, and the view's arc is 0.2 ps smaller. Together these make the 9.1 ps by which its sign-off miss grew. Flat, the same pin lost 13.6 ps at SS, since its data reach the ingress register 12.5 ps earlier and its clock 1.0 ps later. The worst pin moved the other way, by 2.4 ps at SS at the sign-off and 1.9 ps flat. The partition is the same in both runs, so these shifts come from the top's wires and buffers between the lane ports and the partition pins. The reason and the conclusion hold at all three runs.
