Hold at the top's lane pins
===========================

The top's sign-off of the release run (top layout of commit 94ae19d, signed off at commit 5077a94, partition layout of commit 7a4cb0f) reports hold misses on all 1,032 lane pins, -174.8 ps at SS and -115.6 ps at FF in func, and up to -72.7 ps at SS in shift. ``signoff/pending`` lists them with a ``tool:`` reason: the command counts the lane ports' budget from the ``lane_clk`` port, because every register behind those ports sits inside a partition. We worked one pin, ``lane2_valid``, through three views of the same path at SS and at FF to see whether that reason is true. It is the worst pin at SS in both the sign-off and flat timing.

How each column was obtained
----------------------------

- **Sign-off path.** The top's hold report in the sign-off's timing folder for func at SS and FF, as the command wrote it.
- **Partition view.** The hold arc of ``lane_valid`` against ``lane_clk`` in the partition's Liberty views of the release (``lane_partition_ss.lib`` and ``lane_partition_ff.lib``), interpolated by hand in its table at the clock and data slews that the sign-off path shows at the partition's pins. The views were rewritten at the end of the release run from the same database and constraints, and the interpolation gives the sign-off's figure to 0.1 ps.
- **Flat path.** A session of our own in OpenSTA, one corner a session: the sign-off's routed netlists of both levels (``layout/final.v``), linked as one design, the top's extracted parasitics and the partition's under each of the eight instances (``read_spef -path``), the committed ``constraints/pingo_dil.func.sdc``, clocks propagated. The sign-off writes its parasitics with ``|`` as the divider, and names that hold a ``/`` did not match the netlist, so the session reads run-time copies of the two files with ``/`` as the divider and the ``/`` inside names escaped. No other byte changes. 29 drivers were left without parasitics, on nets that nothing loads. Besides the path, the session takes the worst hold path through each of the 1,032 lane pins.

Side by side
------------

Times in ps, from the rising edge of ``lane_clk2`` at the block's pin. Early and late arrivals carry the 5% derates.

====================================  ===============  ===============  ==============  ===============
Term                                  Sign-off, SS     Flat, SS         Sign-off, FF    Flat, FF
====================================  ===============  ===============  ==============  ===============
data launched (input delay 0 from)    0.0, the pin     290.2, the mean  0.0, the pin    176.7, the mean
data at the partition pin             72.8             about 363        43.7            about 220
data at the ingress register's D pin  inside the arc   484.2            inside the arc  289.2
clock at the partition pin            98.3             98.3             63.4            63.4
clock at the ingress register         inside the arc   339.0            inside the arc  206.5
hold uncertainty                      10.0             10.0             10.0            10.0
hold requirement beyond the clock     139.3, view arc  13.3, flop       84.5, view arc  6.9, flop
slack                                 **-174.8**       **+121.9**       **-114.1**      **+65.7**
====================================  ===============  ===============  ==============  ===============

"The mean" is the reference pin that the constraints' ``at_mean_arrival lane_clk2`` picks, a register clock pin inside ``u_lane2`` at the mean arrival of the lane's registers (early arrival shown). The flat report has no point at the partition's pins, which are hierarchical there, so the data and clock at the pin are the flat arrivals at the top's port buffers plus the sign-off path's wire delays to the pin. Flat, the data pass the top's port buffer and the partition's input buffer, an AND gate and one hold buffer ahead of ``u_ingress.word_valid``.

The partition view's arc, from its table (related pin ``lane_clk``, ``hold_rising``, data falling):

=====================================  =============  =============
View                                   SS             FF
=====================================  =============  =============
clock slew at the pin                  99.8 ps        83.1 ps
data slew at the pin                   58.5 ps        44.7 ps
table rows (clock slew) used           80 and 160 ps  80 and 160 ps
table columns (data slew) used         40 and 80 ps   40 and 80 ps
interpolated hold                      139.3 ps       84.5 ps
flat clock inside the partition, late  240.7 ps       143.1 ps
flat data inside the partition, early  121.2 ps       68.8 ps
flat equivalent, with the flop's hold  132.8 ps       81.2 ps
=====================================  =============  =============

The flat rows come from the two flat reports less the arrivals at the partition pin. The view carries 6.5 ps more than the flat paths at SS and 3.3 ps more at FF, so it is close to them and slightly pessimistic.

The difference between the two slacks is almost all the launch: 296.7 ps at SS, of which 290.2 ps is the reference and 6.5 ps the view's pessimism, and 179.8 ps at FF, of which 176.7 ps is the reference.

Over all 1,032 lane pins, flat hold in func is met with +121.9 ps at SS (``lane2_valid``) and +65.4 ps at FF (``lane2_data[12]``, the pin that the sign-off finds worst at FF), every path ending at an ingress register. The release's ``make flat-timing`` found no end inside the partitions failing in func, and in shift none at SS or TT.

Conclusion
----------

The ``tool:`` reason is true as a description of the miss. At the top the constraints call ``at_mean_arrival lane_clkI``, the sign-off's SDC procedure finds no register of ``lane_clkI`` in the top, and the input delay stays on the clock's edge at the port, with no clock network delay. The partition's view then puts the partition's lane tree into its hold arc on the capture side only. Counted as the specification counts port budgets, from the mean clock arrival at the registers, the same pin meets hold with +121.9 ps at SS and +65.7 ps at FF.

Two qualifications go with it:

- The command's help states that its budgets count only the level's own registers and that a top is timed by its blocks' views. This is a stated limit of the command rather than a wrong result of its own rule, and the top's constraints cannot move the reference into the partition within the command's limits, which hold the minimum input delay at 0 or below. The row's reason stands, with flat timing as the check that applies the specification's reference.
- The flat pass holds only if the chip keeps to that reference: the equalizer's data may change no earlier than the mean lane clock arrival at our registers, 290 ps (SS) and 177 ps (FF) after the edge at our pin. Counted from the pin's edge, the command's figures are the real margin. The integration notes now state this.

Not checked: TT flat for the lane pins (the sign-off's TT miss is -133.0 ps, between the two), and shift flat for the lane pins beyond ``make flat-timing``'s count of failing ends.
