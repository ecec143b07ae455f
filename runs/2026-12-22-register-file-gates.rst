Register file clock gates
=========================

The breakdown of release 1.0.1 put 86.2 mW of the top's 242.0 mW at TT on
the register files' clock pins: their Liberty charges 1.345 pJ on every edge
of ``wclk`` and ``rclk``, and both pins sat on the free-running core clock,
although a bank is written and read on about 80% of the workload's cycles.
We gated each pin through the clock-gate wrapper on the enable that the file
samples at the same edge, with ``scan_en`` as test enable, and rebuilt the top
from synthesis on the partition of release 1.0.1 (commits 79af8f1 to
987628f).

Changes
-------

- ``rtl/common/sram_128x64.sv`` holds a write gate on ``write_enable`` and a
  read gate on ``read_enable``, the nets that also reach ``wen_in`` and
  ``ren_in``. ``rtl/top/bank.sv`` passes ``scan_en`` down.
- ``flow/pingo_dil/cts.tcl`` takes the gates' clock pins off the core clock
  before the tree is built, makes each gate an ICGx4 beside the pin it drives,
  and after the tree joins both gates of a file to the register tree up to
  five levels above the leaf of the nearest launching register, where the
  file's inputs meet hold at FF. Ten files took the tree four levels up and six
  five. The stage stops when a file's clock pin is not driven by a gate on the
  core clock, or a gate's enable or test enable comes from another net.
- The plan was reviewed before the RTL changed (G1 to G3 in the design
  review).

Results
-------

Sign-off of slack, clocks, electrical and power on the rebuilt top, against
the release run of a5ced25:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Gated
   * - power at TT on the workload
     - 242.0 mW
     - 224.3 mW
   * - register files' internal power
     - 86.2 mW
     - 68.1 mW
   * - taps or gates in front of the files
     - 0.52 mW (16 taps)
     - 0.38 mW (32 gates)
   * - setup, func, SS
     - +29.6 ps
     - +35.5 ps
   * - hold at the file inputs, FF (flow)
     - +15.6 ps
     - +19.9 ps
   * - hold buffers at the file pins
     - 1
     - 0

Each file now takes 4.25 to 4.27 mW at its Liberty, near the 4.22 mW that
the enables' duty on the workload gives. The ``wclk`` and ``rclk`` pins of a
file are clocked within 0.9 ps of each other at SS. The locked testbench
passes all twelve runs in the sign-off's bench check with 3.3153 and 3.9922
codewords per cycle, and the mutant check caught every drawn mutant but one
equivalent one, the wrapper's among them.

Unchecked: the top's area grew to 3,900.3 um2 on this build, 4.7 um2 of it the
gates against the taps and the rest a different outcome of the repair on
extracted wires, which the area work then took out. Flat timing was not run
on this build. G1 (a write and a read that meet on one address after a
return to ALIGNING) is the same with or without the gates and is not covered
by any run.
