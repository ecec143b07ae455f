Partition to GDS and its first whole sign-off
=============================================

We took ``lane_partition`` through clock trees, repair in both modes at the slow
and fast corners, routing, fill, GDS and its views, and ran the whole sign-off
twice (commit 1cb70c8 for the layout).

The first run failed in the bench, whose ``lane_clock`` run counted two lock
losses on a lane whose clock had stopped and returned, against one:

::

  fail run/test=lane_clock: BENCH FAIL with 5 errors, after: ERROR at 1238.000 ns:
  after lane 2 clock return: lane 2 lock-loss count 2, expected 1 to 1

The lane's lock register and its core-side synchronizer stayed set while the
clock was stopped, so ``sts_locked`` rose for a cycle when the clock came back,
before the returning clock reset the lane. The lock status now counts only
once the lock has been seen low since the lane came up (commit 63d8702), and
the second run passed every bench run.

Sign-off figures of the second run:

==============================  ==================  ============
Figure                          Result              Limit
==============================  ==================  ============
setup slack, func, SS           +54.8 ps            >= 0
hold slack, func and shift, FF  +10.3 ps            >= 0
router violations, DRC          0, 0                0
LVS                             pass
lines and branches covered      99.0%, 97.3%        90%
mutants caught, all / control   63.3% / 90%         85% / 70%
utilization (final)             63.0%
power, workload                 11.04 mW
==============================  ==================  ============

Every other check passed its own items and failed only on pending rows that
no longer had anything under them, which we then removed. Three items stay
open:

- Mutants. The survivors sit in single offsets of single lanes' correlators,
  which no run hits with a marker whose mismatch count is at the threshold.
- Gate simulation on the synthesized netlist. Every run stopped at a null class
  handle in the testbench, which was being changed while this run read it. The
  final netlist passed every run. It has not been judged again on the settled
  testbench.
- Static drop. Its feed points were placeholders. A later run of ``power`` and
  ``ir`` alone, with feed points where the top's M7 straps cross the M6 pins
  (commit 32bc47c), gave 0.932% on VDD and 0.760% on VSS against the 1.0% share.
