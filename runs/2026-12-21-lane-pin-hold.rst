Hold at the top's lane pins
===========================

The top's sign-off reports hold misses on the lane pins and on nothing else. At the release run of 8b6ef95 (``make signoff`` from a clean checkout of commit 8b6ef95) all 1,032 lane pins miss in func, by up to 147.3 ps at SS, 115.0 ps at TT and 103.9 ps at FF. In shift 72, 76 and 104 of them miss, by up to 35.4, 23.9 and 20.4 ps. ``signoff/pending`` lists them with a ``tool:`` reason: the command counts the lane ports' budget from the ``lane_clk`` port, because every register behind those ports sits inside a partition. We worked one pin, ``lane2_valid``, through three views of the same path at SS, TT and FF to see whether that reason is still true. It is the pin that the earlier records worked, so that the runs compare. At this run the worst pin at SS is ``lane6_valid`` in both the sign-off and flat timing, and at FF ``lane2_data[52]`` in both.

From the top's sign-off verdict, and from ``make lane-pins`` at FF in func:

.. code-block:: text

   fail hold/func/SS: -0.14731 ns (at least 0), lane6_valid to u_lane6/lane_valid; 1032 of 10333 endpoints miss
   fail hold/func/FF: -0.10388 ns (at least 0), lane2_data[52] to u_lane2/lane_data[52]; 1032 of 10333 endpoints miss
   fail hold/shift/FF: -0.020405 ns (at least 0), lane6_data[85] to u_lane6/lane_data[85]; 104 of 10469 endpoints miss

   lane2_data[52]         59.2  u_lane2/u_ingress.word_data[52]$_DFF_P_/D
   lane2_valid            99.9  u_lane2/u_ingress.word_valid$_SDFF_PP0_/D

How each column was obtained
----------------------------

- **Sign-off path.** ``make hold-groups HOLD_PATHS=u_lane2/lane_valid``: a session of our own on the sign-off's database, parasitics and libraries and the committed constraints, one corner a session, whose worst hold slack equals the sign-off's. The sign-off's own hold reports list 50 paths each and do not reach ``lane2_valid``. The slack that the session gives at SS, -87.5 ps, is the one in the sign-off's table of every end.
- **Partition view.** The hold arc of ``lane_valid`` against ``lane_clk`` in the partition's Liberty views of the release run (``lane_partition_ss.lib``, ``_tt.lib`` and ``_ff.lib``, the views that the top's sign-off reads), interpolated in its table at the clock and data slews that the sign-off path shows at the partition's pins. The interpolation gives the sign-off's figure to 0.1 ps at each corner.
- **Flat path.** ``make lane-pins``, which runs the flat sessions of ``make flat-timing`` (``scripts/flat_timing.tcl``) and then lists the worst hold path from each lane port and the full path from ``lane2_valid``. Both routed netlists are linked as one, the partition's parasitics are read under each of the eight instances (``read_spef -path``), and the committed ``constraints/pingo_dil.func.sdc`` and ``.shift.sdc`` are read with the clocks propagated. The top's netlist and parasitics were written by flat timing's own step from the release's finished top, in our build, and the partition's are its views. The top's parasitics are byte for byte those of the release's ``make flat-timing``, and the sessions' slack and clock tables equal its reports. Earlier records used the sign-off's netlists and parasitics here instead.

Side by side
------------

Times in ps, from the rising edge of ``lane_clk2`` at the block's pin. Early and late arrivals carry the 5% derates.

====================================  ===========  ===========  ===========  ===========  ===========  ===========
Term                                  Sign-off SS  Flat SS      Sign-off TT  Flat TT      Sign-off FF  Flat FF
====================================  ===========  ===========  ===========  ===========  ===========  ===========
data launched (input delay 0 from)    0.0, pin     269.8, mean  0.0, pin     197.9, mean  0.0, pin     157.6, mean
data at the partition pin             126.4        about 401    97.0         about 299    80.2         about 241
data at the ingress register's D pin  in the arc   524.2        in the arc   385.4        in the arc   305.1
clock at the partition pin            83.8         about 86     62.0         about 62     51.3         about 50
clock at the ingress register         in the arc   321.0        in the arc   235.3        in the arc   188.2
hold uncertainty                      10.0         10.0         10.0         10.0         10.0         10.0
hold requirement beyond the clock     120.1, view  13.6, flop   89.0, view   8.9, flop    74.6, view   7.0, flop
slack                                 **-87.5**    **+179.7**   **-64.0**    **+131.2**   **-55.7**    **+99.9**
====================================  ===========  ===========  ===========  ===========  ===========  ===========

"Mean" is the reference pin that the constraints' ``at_mean_arrival lane_clk2`` picks, a register clock pin inside ``u_lane2`` at the mean arrival of the lane's registers (early arrival shown). The flat report has no point at the partition's pins, which are hierarchical there, so the data and clock at the pin are the flat arrivals at the top's port buffers plus the sign-off path's wire delays to the pin. Flat, the data pass the top's input buffer, the partition's input buffer, an AND gate and one hold buffer ahead of ``u_ingress.word_valid``.

The partition view's arc, from its table (related pin ``lane_clk``, ``hold_rising``, data falling):

=====================================  =============  =============  =============
View                                   SS             TT             FF
=====================================  =============  =============  =============
clock slew at the pin                  57.7 ps        50.1 ps        46.8 ps
data slew at the pin                   110.4 ps       95.1 ps        86.9 ps
table rows (clock slew) used           40 and 80 ps   40 and 80 ps   40 and 80 ps
table columns (data slew) used         80 and 160 ps  80 and 160 ps  80 and 160 ps
interpolated hold                      120.1 ps       89.0 ps        74.6 ps
flat clock inside the partition, late  235.2 ps       173.1 ps       138.4 ps
flat data inside the partition, early  122.8 ps       86.2 ps        64.2 ps
flat equivalent, with the flop's hold  126.0 ps       95.8 ps        81.2 ps
=====================================  =============  =============  =============

The flat rows come from the flat reports less the arrivals at the partition pin. The view's arc is 5.9, 6.8 and 6.6 ps below the flat equivalent, so it is close and slightly optimistic. The earlier records found it 3 to 7 ps above, with the sign-off's parasitics in the flat session, so part of this turn may be the parasitics rather than the view. We have not separated the two.

The difference between the two slacks is almost all the launch. At SS it is 267.2 ps: the reference's 269.8 ps, plus 5.2 ps more data delay to the pin flat, less 2.0 ps of later clock at the pin flat and the view's 5.9 ps. At TT it is 195.2 ps against a reference of 197.9 ps, and at FF 155.6 ps against 157.6 ps.

Over all 1,032 lane pins, flat hold in func is met with +128.0 ps at SS (``lane6_valid``), +89.9 ps at TT (``lane5_data[127]``) and +59.2 ps at FF (``lane2_data[52]``), every path ending at an ingress register.

Shift
-----

In shift the top's budget counts from the mean ``scan_clk`` arrival over the top's own registers, 504.4 ps at SS. ``lane2_valid`` then meets hold at the sign-off by +36.6, +34.9 and +30.9 ps at SS, TT and FF, and flat by +94.3, +74.5 and +56.9 ps. The pins that miss in shift all belong to lanes 2, 3, 6 and 7, whose ``scan_clk`` pins sit behind the most scan clock delay buffers (6 to 8, against 3 or 4 for the other lanes). The worst, ``lane6_valid`` at SS and TT and ``lane6_data[85]`` at FF, meet flat: over all lane pins flat shift hold is +27.5 ps at SS, +20.1 ps at TT and +9.3 ps at FF (``lane6_data[12]``).

Conclusion
----------

The ``tool:`` reason is still true as a description of the miss. At the top the constraints call ``at_mean_arrival lane_clkI``, the sign-off's SDC procedure finds no register of ``lane_clkI`` in the top, and the input delay stays on the clock's edge at the port, with no clock network delay. The partition's view then puts the partition's lane tree into its hold arc on the capture side only. Counted as the specification counts port budgets, from the mean clock arrival at the registers, the same pin meets hold with +179.7 ps at SS, +131.2 ps at TT and +99.9 ps at FF, and every lane pin meets hold flat in both modes.

Two qualifications go with it:

- The command's help states that its budgets count only the level's own registers and that a top is timed by its blocks' views. This is a stated limit of the command rather than a wrong result of its own rule, and the top's constraints cannot move the reference into the partition within the command's limits, which hold the minimum input delay at 0 or below. The row's reason stands, with flat timing as the check that applies the specification's reference.
- The flat pass holds only if the chip keeps to that reference: the equalizer's data may change no earlier than the mean lane clock arrival at our registers, 270 ps (SS), 198 ps (TT) and 158 ps (FF) after the edge at our pin. Counted from the pin's edge, the command's figures are the real margin.

The figures that the row gives (-175 ps at SS, -116 ps at FF, up to -73 ps in shift) are those of an earlier run. At this run the misses are smaller, as above.

Not checked: the view against a flat session on the sign-off's parasitics at this run, and the flat paths through the partitions' ``scan_clk`` view arcs of the lane pins in shift beyond the worst path from each port.

Before and after
----------------

The left column comes from the run of ee4efab, a ``make signoff`` from a clean checkout of commit ee4efab that was cut off before it finished. Its figures are not release figures and stand here only for comparison. Its flat figures came from the sign-off's parasitics, those of 8b6ef95 from flat timing's own.

====================================  ========================  ========================
Term (func)                           Run of ee4efab, cut off   Release run of 8b6ef95
====================================  ========================  ========================
sign-off, ``lane2_valid``, SS / FF    -159.9 / -105.0           -87.5 / -55.7
sign-off, worst lane pin, SS / FF     -166.8 / -115.6           -147.3 / -103.9
flat, ``lane2_valid``, SS / FF        +135.3 / +74.0            +179.7 / +99.9
flat, worst lane pin, SS / FF         +130.8 / +61.7            +128.0 / +59.2
mean lane clock arrival, SS / FF      288.4 / 175.2             269.8 / 157.6
view's arc over flat, SS / FF         +6.9 / +3.7               -5.9 / -6.6
====================================  ========================  ========================

At the pin, ``lane2_valid``'s data arrive 44.4 ps later at SS than at the run of ee4efab (126.4 against 82.0 ps), its clock 12.9 ps earlier, and the view's arc is 15.1 ps smaller. Together these make the 72.4 ps by which its sign-off miss shrank. The worst pin moved less, by 19.5 ps at SS. The reason and the conclusion hold at both runs.
