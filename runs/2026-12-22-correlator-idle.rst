Marker correlator stopped in LOCKED
===================================

The breakdown of release 1.0.1 put 6.94 mW of the partition's 11.04 mW at TT
in the marker correlator: its window registers, its 32 adder trees and their
repair buffers toggle on every valid word. In LOCKED only the expected
position is checked, once a marker period, so the search serves nothing
between markers. We stopped it there and rebuilt the partition (commits
25d4ae9 to 367ac93).

Changes
-------

- The window registers (128 flops) stand behind one clock gate that loads on
  ``active`` and a valid word, and the partial counts and match flag of each
  offset behind a gate of their own (32 gates, 25 flops each). The newest word
  enters the adder trees through an AND with ``active``, so the trees see a
  constant input while the gates are closed.
- Lock control raises ``active`` outside LOCKED and for the five windows before
  the expected one. Its expected-window count starts at the wake lead, written
  as the correlator's pipeline delay plus three, so the check at the expected
  position sees the same window as before.
- The plan was reviewed before the RTL changed (C1 to C4 in the design review).
  The review's side-by-side runs of the old and new partition on random
  streams found no difference at any port on any edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (partition sign-off)
     - Release 1.0.1
     - Correlator stopped
   * - power at TT on the workload
     - 11.04 mW
     - 3.94 mW
   * - correlator registers and gates
     - 1.687 mW
     - 0.105 mW (layout of 78b575d)
   * - setup, SS
     - +56.3 ps
     - +50.7 ps
   * - hold, FF
     - +11.7 ps
     - +10.2 ps
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The window, slice and partial-count registers toggle 2.2 to 2.9% as often as
in release 1.0.1 on the workload. The locked testbench passes all twelve runs
in the sign-off's bench check with 3.3153 and 3.9922 codewords per cycle, and
``make partition-bench`` passes 4 of 4. A wake lead of four windows fails 8 of
the 12 bench runs, so the bench sees a lead that is too short.

A first version shared one array of partial counts across the 32 gated clocks,
which the sign-off's RTL comparison read as a memory with 128 write ports and
could not map. Each offset now declares its own counts (367ac93).

Unchecked: a mutant that only keeps the correlator awake changes no port, so
no bench can kill it. The default draw holds none, and a second draw (seed 2)
held two, both passing the check's bar. The partition bench in the four-state
simulator fails run ``lock`` at seed 1 on this RTL and on release 1.0.1's alike,
a case that the locked testbench's own timing gives.
