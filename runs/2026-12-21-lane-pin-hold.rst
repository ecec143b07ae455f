Hold at the top's lane pins
===========================

The top's sign-off reports hold misses on all 1,032 lane pins. At the release run of ee4efab (``make signoff`` from a clean checkout of commit ee4efab) they are -166.8 ps at SS and -115.6 ps at FF in func, and up to -77.8 ps at SS in shift. ``signoff/pending`` lists them with a ``tool:`` reason: the command counts the lane ports' budget from the ``lane_clk`` port, because every register behind those ports sits inside a partition. We worked one pin, ``lane2_valid``, through three views of the same path at SS and at FF to see whether that reason is true. It was the worst pin at SS in both the sign-off and flat timing at the earlier release run (top layout of commit 94ae19d, signed off at commit 5077a94, partition layout of commit 7a4cb0f), and we keep it so that the two runs compare. At the release run of ee4efab the worst pin at SS in both is ``lane5_valid``.

How each column was obtained
----------------------------

- **Sign-off path.** The top's hold report in the sign-off's timing folder for func at SS, as the command wrote it. At FF the report's 50 paths do not reach ``lane2_valid``, so the column takes the same path from a timing session of our own on the sign-off's database, parasitics, libraries and constraints. Its slack equals the one that the sign-off's table of every end gives for that pin, -105.0 ps.
- **Partition view.** The hold arc of ``lane_valid`` against ``lane_clk`` in the partition's Liberty views of the release run (``lane_partition_ss.lib`` and ``lane_partition_ff.lib``, the views that the top's sign-off reads), interpolated by hand in its table at the clock and data slews that the sign-off path shows at the partition's pins. The interpolation gives the sign-off's figure to 0.1 ps.
- **Flat path.** A session of our own in OpenSTA, one corner a session: the sign-off's routed netlists of both levels (``layout/final.v``), linked as one design, the top's extracted parasitics and the partition's under each of the eight instances (``read_spef -path``), the committed ``constraints/pingo_dil.func.sdc``, clocks propagated. The sign-off writes its parasitics with ``|`` as the divider, and names that hold a ``/`` did not match the netlist, so the session reads run-time copies of the two files with ``/`` as the divider and the ``/`` inside names escaped. No other byte changes. 29 drivers were left without parasitics, on nets that nothing loads. Besides the path, the session takes the worst hold path through each of the 1,032 lane pins.

Side by side
------------

Times in ps, from the rising edge of ``lane_clk2`` at the block's pin. Early and late arrivals carry the 5% derates.

====================================  ===============  ===============  ==============  ===============
Term                                  Sign-off, SS     Flat, SS         Sign-off, FF    Flat, FF
====================================  ===============  ===============  ==============  ===============
data launched (input delay 0 from)    0.0, the pin     288.4, the mean  0.0, the pin    175.2, the mean
data at the partition pin             82.0             about 370        50.4            about 226
data at the ingress register's D pin  inside the arc   495.5            inside the arc  295.6
clock at the partition pin            96.7             96.7             61.8            61.8
clock at the ingress register         inside the arc   336.8            inside the arc  204.7
hold uncertainty                      10.0             10.0             10.0            10.0
hold requirement beyond the clock     135.2, view arc  13.3, flop       83.5, view arc  6.9, flop
slack                                 **-159.9**       **+135.3**       **-105.0**      **+74.0**
====================================  ===============  ===============  ==============  ===============

"The mean" is the reference pin that the constraints' ``at_mean_arrival lane_clk2`` picks, a register clock pin inside ``u_lane2`` at the mean arrival of the lane's registers (early arrival shown). The flat report has no point at the partition's pins, which are hierarchical there, so the data and clock at the pin are the flat arrivals at the top's port buffers plus the sign-off path's wire delays to the pin. Flat, the data pass the top's port buffer and the partition's input buffer, an AND gate and one hold buffer ahead of ``u_ingress.word_valid``.

The partition view's arc, from its table (related pin ``lane_clk``, ``hold_rising``, data falling):

=====================================  =============  =============
View                                   SS             FF
=====================================  =============  =============
clock slew at the pin                  99.8 ps        83.2 ps
data slew at the pin                   53.4 ps        38.9 ps
table rows (clock slew) used           80 and 160 ps  80 and 160 ps
table columns (data slew) used         40 and 80 ps   20 and 40 ps
interpolated hold                      135.2 ps       83.5 ps
flat clock inside the partition, late  240.1 ps       142.9 ps
flat data inside the partition, early  125.1 ps       70.0 ps
flat equivalent, with the flop's hold  128.3 ps       79.8 ps
=====================================  =============  =============

The flat rows come from the two flat reports less the arrivals at the partition pin. The view carries 6.9 ps more than the flat paths at SS and 3.7 ps more at FF, so it is close to them and slightly pessimistic.

The difference between the two slacks is almost all the launch: 295.2 ps at SS, of which 288.4 ps is the reference and 6.9 ps the view's pessimism, and 179.0 ps at FF, of which 175.2 ps is the reference.

Over all 1,032 lane pins, flat hold in func is met with +130.8 ps at SS (``lane5_valid``, the pin that the sign-off finds worst at SS) and +61.7 ps at FF (``lane6_data[56]``), every path ending at an ingress register. The sign-off finds ``lane5_data[61]`` worst at FF, which meets flat by +65.1 ps. ``make flat-timing`` of the release run of ee4efab found no end inside the partitions failing in func. In shift it found none at SS or TT and one at FF, a lane input (``lane7_data[61]``, -1.1 ps), whose budget flat counts from the mean ``scan_clk`` arrival over the whole block.

Conclusion
----------

The ``tool:`` reason is true as a description of the miss. At the top the constraints call ``at_mean_arrival lane_clkI``, the sign-off's SDC procedure finds no register of ``lane_clkI`` in the top, and the input delay stays on the clock's edge at the port, with no clock network delay. The partition's view then puts the partition's lane tree into its hold arc on the capture side only. Counted as the specification counts port budgets, from the mean clock arrival at the registers, the same pin meets hold with +135.3 ps at SS and +74.0 ps at FF.

Two qualifications go with it:

- The command's help states that its budgets count only the level's own registers and that a top is timed by its blocks' views. This is a stated limit of the command rather than a wrong result of its own rule, and the top's constraints cannot move the reference into the partition within the command's limits, which hold the minimum input delay at 0 or below. The row's reason stands, with flat timing as the check that applies the specification's reference.
- The flat pass holds only if the chip keeps to that reference: the equalizer's data may change no earlier than the mean lane clock arrival at our registers, 288 ps (SS) and 175 ps (FF) after the edge at our pin. Counted from the pin's edge, the command's figures are the real margin. The integration notes now state this.

Not checked: TT flat for the lane pins (the sign-off's TT miss is -127.6 ps, between the two), and shift flat for the lane pins beyond ``make flat-timing``'s count of failing ends.

Before and after
----------------

====================================  =====================  ========================
Term                                  Earlier release run    Release run of ee4efab
====================================  =====================  ========================
sign-off, ``lane2_valid``, SS / FF    -174.8 / -114.1        -159.9 / -105.0
sign-off, worst lane pin, SS / FF     -174.8 / -115.6        -166.8 / -115.6
flat, ``lane2_valid``, SS / FF        +121.9 / +65.7         +135.3 / +74.0
flat, worst lane pin, SS / FF         +121.9 / +65.4         +130.8 / +61.7
mean lane clock arrival, SS / FF      290.2 / 176.7          288.4 / 175.2
view's arc over flat, SS / FF         6.5 / 3.3              6.9 / 3.7
====================================  =====================  ========================

At the pin, ``lane2_valid``'s data arrive 9.2 ps later at SS than at the earlier release run (82.0 against 72.8 ps), its clock 1.6 ps earlier, and the view's arc is 4.1 ps smaller. Together these make the 14.9 ps by which its sign-off miss shrank. The reason and the conclusion hold at both runs.
