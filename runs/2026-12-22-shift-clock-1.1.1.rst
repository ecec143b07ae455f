Release 1.1.1: the partitions' shift clock on the core tree
=============================================================

Release 1.1 (e06fe8a) missed hold in flat timing in shift inside partitions
6 and 7 (core tree into lane tree, -31.7 ps at SS, -17.5 ps at FF), inside
partitions 4 and 5 (lane tree into core side, -2.5 ps at FF), at the chain
hop from the top's write stage into ``u_lane2``'s first lockup latch
(-17.5 ps at FF in both modes) and at ``lane7_valid`` and ``lane7_data[55]``
in shift (-2.4 ps at FF). The partitions' ``scan_clk`` pins hung on a short
tree of their own with chains of BUFx2 delay buffers, while their
``core_clk`` pins hung on the core tree: the two paths shared nothing after
the port. The layouts below were built one after the other from the same
flow, each with 8 threads, and timed flat with ``make flat-timing`` and
``make clock-hierarchy``. Figures are the flow's own unless a row names the
sign-off.

Layout 1: both pins on one leaf
-------------------------------

Each partition's ``scan_clk`` pin took the muxed core clock (``core_clock``)
in the RTL, the delay chains went, and the clock tree stage moved each
``scan_clk`` pin onto the leaf of its ``core_clk`` pin after the tree. The
partitions' views kept the hold and setup checks at ``scan_in``, and the top's
func constraints disabled the partitions' ``scan_clk`` pins.

The first attempt stopped in the clock tree stage: the register file gate
check followed ``scan_en`` through at most 16 buffers and inverters, and one
gate's test enable came through 16. The search now goes up to 32.

* Flat hold was met everywhere: +5.7 ps at FF in both modes.
* Flat setup at SS missed by 245.9 ps on 1,028 decoder outputs. The disable
  line stood at the end of the top's func constraints, after the decoder
  ports' budget had taken its reference register from the mean arrival of
  ``core_clk``. Flat, the lane clock mux's cell (OA222x2) passes ``core_clk``
  from the ``scan_clk`` pin whatever ``scan_mode`` is, so the mean took in
  the lane registers, and once the pin was disabled the reference register
  was no longer reached at all. The line now stands before any budget.
* The top's own flow timed the views' setup arcs at ``scan_in`` against
  ``lane_clk`` as paths from ``core_clk`` to the asynchronous ``lane_clkI``,
  missing by up to 408.0 ps at SS on 14 pins a partition; the top now bounds
  them as crossings (layout 5).
* Lane insertion through the hierarchy was 343.0 to 363.1 ps at SS, over
  the 350 ps limit on lanes 1, 4 and 7. The ``lane_clkI`` port buffer stands
  in the first row above the partition, since the top has no rows under the
  partitions, so the clock ran up over the partition to the buffer and back
  down to the partition's south pin: two wires of about 110 um on M7. On
  lane 1 they lay on neighbouring tracks, and the buffer's output net
  carried 20.8 fF against 12.4 fF on lane 0, most of it coupling to its own
  input net. With no coupling at all the lanes came to about 348 ps, the
  2 ps margin of release 1.1. Larger port buffers, tried in a flat session
  on this layout, took only 4 to 7 ps off.

Layout 2: the lane clock pin on the north edge
-----------------------------------------------

The partition's ``lane_clk`` pin moved to the middle of its north edge,
beside the top's port buffer, which takes the second 110 um wire away.

* Flat timing met at every level, mode and corner: hold +4.4 ps at FF in
  shift (the top's scan outputs) and +9.7 ps at FF in func; setup +9.8 ps at
  SS in the partition, +95.8 ps in the top.
* Lane insertion 303.2 to 329.2 ps at SS; core insertion 435.6 ps, skew
  53.8 ps. The two pins of each partition arrived within 0.9 to 1.4 ps at SS.
* The partition's layout changed with its pins: 3,328.9 um2 against
  3,301.9 um2, 4.25% hold cells.
* The partition's power check failed: in the workload the partition's
  ``scan_clk`` pin now ran at the core clock's 1 ns, faster than the 10 ns
  at which its constraints take it. In func the pin switched every cycle,
  with the partition's ``scan_clk`` root buffer behind it.

Layout 3: a clock gate on each partition's scan_clk pin
-------------------------------------------------------

Each partition's ``scan_clk`` pin takes ``core_clock`` through a clock gate of
its own at the top (``clock_gate``, enabled by ``scan_mode``, test enable
``scan_en``), which holds the pin low in func. The clock tree stage takes
the gates off the tree, makes them ICGx4 beside the pins and joins each to
the leaf of its partition's ``core_clk`` pin.

* The partition's power check passed at 4.029 mW and its drop check at
  0.787% on VDD (``signoff run --only power,ir``).
* The ``scan_clk`` pins lagged their ``core_clk`` pins by the gate's delay:
  30.0 to 30.7 ps at SS, 20.6 to 21.4 ps at TT, 15.1 to 15.9 ps at FF.
* Flat hold in shift at FF missed by 1.0 and 0.5 ps at ``lane7_data[75]``
  and ``lane6_data[5]``, the held lane inputs, whose budget counts from the
  mean ``scan_clk`` arrival over every register. Every other end met, the
  partitions' own paths from core tree into lane tree by at least 14.7 ps
  at FF.
* Top 3,324.6 um2, 3.02% hold cells; lane insertion 303.4 to 329.3 ps.

A fourth attempt fed each gate from the net above its leaf, so that the
gate and the leaf buffer would each be one cell on the way to their pin.
At the tree the gates then led their pins by 2.6 to 20.8 ps at SS and 3.6
to 19.2 ps at FF, as far as each leaf buffer's delay differed from the
gate's; the lane-to-core paths, which the partition closes with the pins
at one time, would have lost that much. The stage was stopped there and
the leaf kept.

Layout 4: the held lane inputs in shift
---------------------------------------

The lane inputs reach only the ingress registers, at D pins that
``scan_en`` = 1 deselects while the chains shift. Both levels' shift
constraints first left their hold out with their setup budget kept, and
``make shift-exceptions`` showed on the finished partition that all 279 end
pins of the shift exceptions, these among them, are ignored by their cells.
The sign-off's constraints check refuses that form, a clocked port with its
hold cut (its early run in CI failed on 1,032 top ports and 129 partition
ports), so both levels now bound the lane inputs in shift like their
asynchronous pins, with no hold check, as the top already bounds its held
outputs in shift.

The partition's layout took the first form of these constraints from the
clock tree on: 3,328.1 um2, 3.95% hold cells. The top held 3,485.5 um2,
with 6.02% hold cells: seven register files took the tree five levels up,
against three in layout 3, and the read data into the SRAM read registers
took 858 hold buffers. The register file tap stage looks for the lowest
level where the file's inputs meet hold at FF with 25 ps of margin; every
level up clocks the file earlier, which its inputs gain and its read data
lose. The margin is now the 10 ps to which the repairs hold every other
end. The flat timing of this layout stopped: the flat session's reader of
the partition's exceptions did not know ``get_pins``, which it now maps
into each copy as it does ``get_cells``.

The partition's own layout did not return to release 1.1's with the lane
clock pin moved. Keeping every other pin at its release 1.1 place, with the
lane clock's old slot on the south edge left empty and the pin on a free
track of the north edge, gave 3,322.2 um2 and 4.08% hold cells.

Layout 5: the release layout
----------------------------

With the lane inputs bounded like asynchronous pins in shift, the register
file taps at the 10 ps margin and the lane clock pin on a free track of the
north edge with every other partition pin in its release 1.1 place:

* The partition holds 3,305.2 um2 (4.05% hold cells), 3.3 um2 over release
  1.1's 3,301.9 um2; its sign-off's slack check passes with +27.5 ps of
  setup at SS and +10.1 ps of hold, and its constraints check passes.
* The top holds 3,415.8 um2 (3.17% hold cells); six register files take the
  tree three levels up and ten four levels.
* Flat timing passes at both levels, in both modes, at SS, TT and FF: hold
  +29.8, +18.6 and +10.6 ps in shift and +35.8, +20.3 and +10.6 ps in func
  over the whole block; setup at SS +9.9 ps in the partition's core tree
  and +79.2 ps at the top. Lane insertion 296.2 to 322.1 ps at SS, core
  461.2 ps with 43.0 ps of skew. The scan_clk pins lag by 29.7 to 30.7 ps at
  SS and 15.1 to 15.9 ps at FF.
* Every chain hop from the top into a partition meets hold at FF by at
  least +13.8 ps in both modes (own session with the flat timing script);
  the partitions' core-to-lane paths in shift by +16.8 ps.

The top's constraints check on this layout failed once more: the views'
setup arcs at ``scan_in`` against ``lane_clk``, made false at the top, left
the crossing from ``core_clk`` to each ``lane_clkI`` without a bound. They
are now bounded like the partition's other crossings, to one core cycle
without clock latency and without a hold check, and the check passes
(19 of 19). The layout came out the same.

The release run of 682b2a0 built these layouts again from a clean checkout
(see the release 1.1.1 run record).
