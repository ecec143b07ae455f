Release 1.1.2: three RTL faults and their tests
===============================================

Release 1.1.2 mends three faults of release 1.1.1's RTL at their causes, two
in the partition and one at the top. Each has a test in the project's own
benches that fails on release 1.1.1's RTL and passes on the mended RTL. The
old RTL was put back file by file in scratch copies outside the repository
(``lane_fifo.sv``; ``read_scheduler.sv``, ``bank_write_stage.sv`` and
``pingo_dil.sv`` together; ``config_copy.sv``), with the new benches. The
sign-off's mutant draw on an integration build of 4219122 (the mended RTL
with release 1.1.1's benches) then left three new survivors, two of which
needed better tests.

A short lane clock absence closed the FIFO for good
---------------------------------------------------

A lane clock held low for 15.8 to 17.0 ns can make the clock monitor find it
absent for a single core cycle. The FIFO's read side was then in reset for
one core cycle, shorter than a lane cycle, and its ready flag low for as long.
The write side entered reset two lane edges later through its reset
synchronizer. At its first reset cycle its synchronizer still showed the
read side's flag high, so it cleared its record of a low, and since the read
side's low had passed between two lane edges, it never saw one. The write
side stayed closed while the lane relocked; at the top the block stayed in
ALIGNING with every lane locked and present.

The handshake needed each side to see the other side's flag low after its
own reset began, which the pins' 8-cycle minimum gives and the monitor's
reset does not. Each side now keeps its own flag low after its reset until
it has seen the other side's flag low (commit 9d911aa), so a reset of either
side reaches the other however short it is.

The partition bench's lane clock stop run holds the clock low for 15.8 to
17.0 ns in 0.05 ns steps from four phases, 100 stops, then 30 and 100 ns.
On release 1.1.1's FIFO:

.. code-block:: text

   ERROR at 6517.000 ns: stop 19, lane clock low 16.700 ns: 0 of 64 words within 890 ns of its return, sts_locked 1, sts_clock_present 1
   stop 19: lane clock low 16.700 ns from 0.092 ns after a core edge, absent for 1 core cycles, no restart
   BENCH FAIL after 18 errors

With the mend, 85 of the 102 stops are found absent, 70 of them for one core
cycle, and every stop is followed by a restart at word 0 of a new frame or by
words that run on. The top bench's ``lane_clock`` run ends with 13 stops of
lane 0's clock, 15.8 to 17.0 ns in 0.1 ns steps. On release 1.1.1's FIFO it
fails at every seed tried (1 to 9):

.. code-block:: text

   ERROR at 6002.000 ns: lane 0 clock low 16.400 ns: 100 rows expected within 1000 ns
   ERROR at 6028.000 ns: after lane 0 clock low 16.400 ns: ALIGN_STATUS 0x00000000, expected 1

Only one or two of the 13 stops land in the failing window, whose width is
the lane period less the core period; the partition run has far more margin.

Two lanes with one unread word each held a row
-----------------------------------------------

Each write stage prepared its ready flag for the next cycle with its own flag
standing in for the issue that follows. When two lanes each held exactly one
unread word, no word was written and the two flags stood in opposite phase,
the lane whose flag was high took the issue as coming and dropped its flag,
the other raised it, and the issue, the AND of all eight, never came. The row
and every row after it waited until one of the two lanes wrote again. The
scheduler now sends that AND (``issue_next``) back to every write stage,
which prepares its flag for the issue that actually follows (commit 20ff5a6).
The path is a second trip across the band in the same cycle; the
integration build of 4219122 met setup at SS by +124.6 ps after routing.

The top bench now times every row from the lane pins: a row must reach the
decoder ports within the latency derived from the partition's and the top's
pipelines of its last word's arrival at the pins, and not before. The
``skew`` run adds eight pauses that leave two lanes with exactly one unread
word each. On release 1.1.1's RTL only the ``skew`` run fails, at every one
of 16 seeds:

.. code-block:: text

   ERROR at 1510.000 ns: row at codeword time 809 not at the decoder ports by 1509.046 ns, its last word (lane 7 word 865) at the pins at 1493.723 ns
   NOTE pauses with lanes 47 words apart, trial 2: row 809, where lanes 6 and 7 end, at the ports 159.277 ns after its last word (lane 7)
   BENCH FAIL with 6 errors

With the mend the same row reaches the ports 15.277 ns after its last word,
and every row of every run within 14.3 to 15.3 ns at line rate. The
throughput figures are unchanged, 3.3153 and 3.9922 codewords per cycle. The
second case seen before the mend, a stall after three core resets with some
lane clocks stopped, has no test of its own.

A core reset left the configuration copies as they were
--------------------------------------------------------

The copy's marker words, threshold, frame length and enable shadow had no
reset, so after a core reset the first sweep compared the old values, found
no change and set the stable flag one sweep early. They now take the
registers' reset values in reset, and their clock gates open while the core
side is in reset (commit 4219122). The partition bench's core reset run locks
the lane, resets the core for 12 ns with the registers unchanged and sweeps as
the top does after a core reset. On release 1.1.1's copy:

.. code-block:: text

   core reset: sts_enabled high after core edge 16 from the release
   ERROR at 763.000 ns: core reset: sts_enabled high after core edge 16, before the second sweep ends at edge 22

With the mend the enable rises after edge 24. The second effect reported for
this fault, unknown decoder valid outputs in a four-state simulation of the
bring-up, does not show in the project's four-state check: its bench
performs that bring-up and passes on release 1.1.1's RTL as on the mended
RTL. The simulator takes the else branch of an ``if`` whose condition is
unknown, so the unknown comparison of the first sweep never reaches the
stable flag at RTL. A gate-level netlist of the old copy alone made the flag
unknown for one sweep, but no decoder valid output. No test of the project
separates the two RTLs in four states.

The lock run's timing
---------------------

The top bench's ``lock`` run disabled every lane in rounds 1 to 3 with
``steady`` still set from the round before, and asked for rows for up to
25 ns after the write, while the top may stop rows as soon as the sweep
carries the disable. It failed on that alone at seed 1 in four states and at
``+seed=58``, 66 and 78 of 1 to 80 in two. ``steady`` is now cleared at the
start of every round; the run passes at seeds 1 to 24 in four states and 1
to 80 in two, and its pending row is gone.

Mutants
-------

The sign-off's draw on the integration build of 4219122, with release
1.1.1's benches, left these survivors besides the known ``cfg_addr[3]`` one:

======================================================  ===========================================================
Mutant                                                  Outcome with this release's benches (mutation by hand)
======================================================  ===========================================================
``config_copy.sv``: the sweep's first-address test      killed by the ``config`` run's THRESHOLD change while the
inverted (partition 27)                                 lanes run: ``sts_enabled read high again in a read that
                                                        ended 11 edges after the sample``
``lane_fifo.sv``: ``write_low_seen`` taken as 1 in the  killed by the ``lane_clock`` run's stops at ``+seed=1``,
read side's flag (partition 93)                         ``lane 0 clock low 16.400 ns: 100 rows expected``
``configuration_sweep.sv``: ``cfg_valid[0]`` stuck at   survives, every run passes; equivalent for any core reset
1 (top 109)                                             of at least one core cycle (Verification in the
                                                        specification)
======================================================  ===========================================================

The first became killable only by a new test: with the copy reset, the
enable bit also changes in the first sweep after a core reset, so the
``config`` run's core reset case no longer separates it. The third takes two
stale words (address 0, MARKER0) in the west half just before the sweep's
first word after a core reset, which only stores MARKER0 two cycles early. A
scratch bench found one case that separates it, a 0.3 ns ``core_rst_n``
pulse that misses every core edge at one sweep phase; such pulses are
shorter than the reset pulse rule allows and are not verified. The
sign-off's own draw on these benches is in the release run.
