Partition static drop, release 1.0.1 against 1.1
================================================

The partition's worst static drop on VDD rose from 0.695% in release 1.0.1
(a5ced25) to 0.886% in release 1.1 (e06fe8a), while its power on the workload
fell from 11.04 to 3.966 mW. The specification's section Power grid and IR
drop left the cause open. The partition's share of the 3% per rail is 1.0%
(7 mV of 0.7 V), as that section and ``signoff/lane_partition.limits.toml``
both state, with 2.0% at the top.

The grid script, the feed points in ``signoff/lane_partition.power.toml``, the
functional constraints, the testbench and the design description are the same
in both commits. The partition differs only in its RTL (the correlator
stopped in LOCKED, with its 33 clock gates, and the lock control's wake
count), so every change in the drop comes from where the current is drawn.

Runs
----

Each layout was checked in a worktree of its own commit. The 1.0.1 layout was
rebuilt with ``make lane_partition-gds THREADS=3``. The 1.1 layout is that of
the current build of 471454f, whose partition inputs equal those of e06fe8a
(``git diff e06fe8a 471454f --stat`` lists only documents and run records).
The partition's power and drop checks then ran alone, once per layout:

.. code-block:: text

   signoff run signoff/lane_partition.toml --only power,ir -j 3 --out <folder> -v
   python3 scripts/drop_regions.py --run <folder> --def build/lane_partition/final.def \
       --at 36.369 1.89 --at 1.863 105.57 --box 0 102.6 10.8 108 \
       --box 0 102.33 14.58 108 --row 105.57

Both runs give the release figures again:

.. code-block:: text

   1.0.1  pass total: 11.04 mW on the run test=workload, mode func, corner TT
          pass drop/VDD: 0.69471 % (at most 1), 4.86 mV at u_ingress.word_data[85]$_DFF_P_ (36.369, 1.89)
          pass drop/VSS: 0.57243 % (at most 1), 4.01 mV at rebuffer201 (8.802, 10.8)
   1.1    pass total: 3.966 mW on the run test=workload, mode func, corner TT
          pass drop/VDD: 0.88643 % (at most 1), 6.2 mV at u_fifo.g_entry[3].stored[13]$_DFF_P_ (1.863, 105.57)
          pass drop/VSS: 0.52071 % (at most 1), 3.65 mV at clkbuf_leaf_0__03192_ (8.046, 105.3)

``scripts/drop_regions.py`` reads the check's instance powers and pin
voltages and the layout's nets. It sums current by region, kind and module,
and follows the hold chains to their ports. Currents are power over 0.7 V.
The pin order was read from the finished DEF, the strap and segment currents
from the check's ``ir/VDD.current.csv``, the output gate's duty from the
activity that the power check annotated, and the other columns' feeds from
the top's DEF with the functions of ``scripts/power_sources.py``.

What we found
-------------

The worst point moved from the south edge to the north-west corner. In 1.0.1
the drop was set by the busy south band, where the ingress registers, the lane
input buffers, some of the correlator's partial counts, repair buffers with
fanouts of 15 to 18 and a leaf buffer of the lane tree drew 248 uA from a
10.8 x 4.6 um window. Stopping the correlator took that window to 68.2 uA,
nearly all of it the lane input buffers on the bottom row, and its drop to
4.23 mV.

The north-west corner is the grid's weakest place for VDD, and nothing about
the grid changed there:

* The M5 pattern starts with VSS at x = 3.78 um, so the first VDD strap
  stands at x = 9.18 um. West of it, the VDD rails are fed from one side only,
  over up to 9.2 um, where inside the partition a rail is never more than
  5.4 um from a strap. On the east side the last VDD strap is 1.2 um from the
  edge.
* The last VDD M6 strap is at y = 102.33 um, 5.67 um below the north edge
  (VSS has one at y = 105.03 um). Cells above it reach the M6 strap only
  along the M5 straps.
* The nearest feed lies on that M6 strap at x = 10.19 um, 1.01 um east of the
  M5 strap. In the top of the current build no other partition's column has
  its nearest feed farther from that strap (0.05 to 0.82 um, and partition 6
  equals partition 2), so the analysed column is also the worst one for this
  corner.

In release 1.1 the FIFO's output register moved into this corner. The
register (``u_fifo.word_data``, 128 flops behind the output gate, which opens
on ``pop``) draws the same in both releases, 269 and 275 uA, with 252 and
256 uA more in the hold chains in front of the ``word_data`` pins. What
changed is which bits stand at the west end of the low word's pins. The pins
are placed before the cells, and of the 32 westmost low-word pins 27 carry
reliability bits in 1.0.1 and all 32 carry hard bits in 1.1. The workload's
data words carry a hash in their hard bits, which toggle about half the time,
and the word number, frame and lane in the reliability bits of the low word,
which hardly toggle. So in 1.0.1 the corner held the quiet bits, and in 1.1 it
holds the busy ones, with their hold chains and the leaf buffer that clocks
them.

.. list-table:: North of the last VDD M6 strap and west of x = 14.58 um (x 0 to 14.58, y 102.33 to 108 um)
   :header-rows: 1

   * - Cells
     - Release 1.0.1
     - Release 1.1
   * - output register flops
     - 12, reliability bits, 17.7 uA
     - 30 hard bits, 73.9 uA, and 2 reliability bits, 2.8 uA
   * - hold buffers in front of ``word_data`` pins
     - 109, reliability bits, 11.2 uA
     - 162, hard bits, 84.5 uA
   * - leaf buffers of the output clock
     - none
     - ``clkbuf_leaf_0__03192_`` (BUFx12f), 25 flops, 15.1 uA
   * - all cells
     - 56.8 uA
     - 253.7 uA
   * - current in the M5 VDD strap at x = 9.18 um, just above the M6 strap
     - 110 uA
     - 232 uA

The instances that draw most in the corner tile (x 0 to 10.8, y 102.6 to
108 um) in 1.1 are ``clkbuf_leaf_0__03192_`` at 15.14 uA and the output
register's ``word_data[29]``, ``[41]``, ``[21]`` and ``[36]`` at 2.81, 2.70,
2.67 and 2.61 uA. The worst pin itself, a FIFO entry at the west end of the
rail, draws 0.54 uA. In 1.0.1 the largest in the same tile were a hold
buffer at 1.81 uA and output register flops of 1.3 to 1.4 uA.

The drop at the worst point splits along its path as below. The M6 and M5
parts are the solver's segment currents times the sheet resistances that
the check uses (M5 0.463 and M6 0.38 ohm per square). The rail figures are
pin voltages, and the vias take what is left.

.. list-table:: VDD drop at (1.86, 105.57) um, mV
   :header-rows: 1

   * - Part of the path
     - Release 1.0.1
     - Release 1.1
   * - M6 from the feed at x = 10.19 um to the M5 strap
     - 0.20
     - 0.36
   * - M5 strap from y = 102.33 to 105.57 um
     - 1.08
     - 2.30
   * - vias, from V5 at the M6 strap down to the rail
     - 0.55
     - 1.23
   * - sum, the rail at the strap (x = 9.2 um)
     - 1.83
     - 3.89
   * - rail from x = 9.18 to 1.86 um
     - 0.15
     - 2.31
   * - at the worst pin
     - 1.98
     - 6.20

The corner tile now draws 2.87 uA/um2, about 2.0 uW/um2, nearly three
times the partition's mean of 0.98 uA/um2. In 1.0.1 it drew 0.49 uA/um2
against a mean of 2.73. The grid script sizes the M5 pitch for under 2 mV
along a rail at 3 uW/um2, but that holds only for a rail fed from both
sides. The corner's one-sided rail lost 2.31 mV at 2.0 uW/um2.

.. list-table:: Whole partition, VDD
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - power at TT on the workload
     - 11.04 mW
     - 3.966 mW
   * - current
     - 15.77 mA
     - 5.67 mA
   * - logic and repair buffers, registers, clock buffers
     - 8.53, 5.03, 1.50 mA
     - 0.96, 2.77, 1.16 mA
   * - hold, port buffers, clock gates
     - 0.46, 0.21, 0.04 mA
     - 0.40, 0.28, 0.10 mA
   * - cells named under the correlator, under the FIFO
     - 2.41 mA, 0.80 mA (5.1%)
     - 0.14 mA, 0.81 mA (14.4%)
   * - worst drop, VDD
     - 0.695% (4.86 mV), south edge at the ingress
     - 0.886% (6.20 mV), north-west corner at the FIFO
   * - mean drop over the pins
     - 1.65 mV
     - 0.60 mV
   * - worst drop, VSS
     - 0.572% (4.01 mV)
     - 0.521% (3.65 mV)

Stopping the correlator removed most of the combinational current, which was
spread over the middle and south of the partition. The mean drop fell with
it. The FIFO's read side did not change and now draws a larger share of the
current. The worst point is no longer set by total power but by a few hundred
microamperes placed where the VDD grid is fed from one side.

Margin
------

The margin is not safe to carry into another build. Release 1.1 as built
passes, with 0.114 points (0.80 mV) to spare. That is about 15% of the
corner's current, and nothing in the flow holds that current down.

* From the two layouts, the worst point rises by about 21 mV per mA drawn in
  the corner region above (4.22 mV for 197 uA more). The 0.80 mV margin is
  therefore about 37 uA. That is some seven more hard bits of the output
  register with their hold chains (about 5.3 uA each). This is an estimate
  from two solved layouts, not a run of its own.
* The workload opens the output gate on 79.4% of core cycles. At line rate
  the FIFO pops on 82.85% of them (830.08 MHz x 1,024/1,026 over 1 GHz).
  Scaling the corner's gated current by that ratio adds about 7.7 uA, or
  0.16 mV, and gives an estimated 0.91% in steady traffic.
* The order of the low word's pins is left to pin placement, which runs
  before the cells are placed, and no script of ours sets it. Between the
  releases its west end went from mostly reliability bits to all hard bits.
  Any change to the partition's RTL or constraints can move the bits again,
  or lengthen the hold chains at those pins.
* With live traffic the reliability bits toggle as much as the hard bits.
  In 1.1 this adds little, because the corner holds only two reliability
  registers and none of their hold chains.

The sum with the top's 1.28% on VDD (release run of e06fe8a) is 2.17%, under
the 3%. It is the partition's own share of 1.0% that is at risk.

No fix was made. These options were not tried, and any of them must be
judged by the drop check on a rebuilt layout:

* a VDD M5 strap near the west edge, or the pattern's first strap on VDD
* a VDD M6 strap nearer the north edge, which changes the partition's pins
  and so the top's feed points
* low-word pins that alternate hard and reliability bits, so that no corner
  takes only busy bits

Not checked
-----------

* No full sign-off of either level was run, only the power and drop checks.
  Nothing was changed or rebuilt to test a fix.
* The 1.1 layout is the build of 471454f, not a rebuild of e06fe8a. Its power
  and drop equal the release run's.
* The VSS drop was read but not traced. It fell from 0.572% to 0.521%, and
  its worst point in 1.1 is the output clock's leaf buffer in the same
  corner, where VSS has straps at x = 3.78 and y = 105.03 um.
* The steady-traffic figure and the margin in microamperes are estimates from
  the workload's activity and two layouts. The power check was not run over a
  window of steady traffic, and no live-data workload was run.
* The drop of the top was not analysed again.
