================================================
R48 Release 2.0 Testbench and the Directed Runs
================================================

The release 2.0 testbench is release 1.3.1's with ``r2/tb.patch``, run on
release 2.0's RTL and on release 1.3.1's in both simulators the project
uses, at commits 74ec618 and 77b920e. ``make regrant-worst`` was run on
every part at commit cd5f658.

1. Model and counting
=====================

The model follows the rules of the interface specification for release 2.0:
a win moves the winner's deadline and age whether or not the grant stage
drops it (a range where a drop is possible), the refill withholds no port,
a register access withholds its bank in one cycle at most and never while an
offered port of the bank is due within 4 cycles, ``qm_evt_ready`` must be
high from cycle 1, and ``BLOCK_INFO[23:20]`` must read 1. An interval of a
lone queue counts whenever the queue-manager model presented the answer in
the cycle after the grant, or meant to and was held up by the slice; only
answers that the model itself delayed are skipped. The bench also checks
the two queue-manager rules that the proof takes as given (an event not
taken stays unchanged, nonempty exactly when the length is not zero).

The patterns of run R40 and finding N1 are folded into the existing runs,
as listed below.

======================================================================  =============  ==========
Pattern                                                                 Run            Lone queue
======================================================================  =============  ==========
three rivals of the lone queue's bank dropped by PFC pauses 0 to 7      pfc_storm      port 7
times, each trial planned three ways
ports back from credit stalls over every refill phase, and again with   credit         port 7
register reads of the lone queues' own configuration words
two ports back from stalls against six other lone queues                single_class   six ports
ports 0 and 4 granted once in four cycles with bursts of announcements  min_quantum    port 7
(N1), forced register reads of a bank busy in every cycle, the grant
rate with only the even ports busy
24 shaped queues at 16 tokens, each granted once on a chosen cycle      shaper         \-
around its refill visit, and the 10 Gb/s real-time check
lengths 1 to 4095 on every queue                                        queue_sweep    \-
a group waiting below its pointer                                       drr_ratio      \-
======================================================================  =============  ==========

2. Results
==========

On release 2.0 all 12 runs pass. The figures are listed below beside
release 1.3.1's RTL under the same bench, where all 12 runs fail.

==================================  ==============  ==============
Figure                              Release 2.0     Release 1.3.1
==================================  ==============  ==============
grant rate of the block             3.4014 G/s      \-
re-grant, pfc_storm                 8               34
re-grant, min_quantum               7               21
re-grant, single_class              8               10
re-grant, credit                    9               \-
grants per cycle, even ports only   1.0000          0.7572
pause stop                          5               \-
10 Gb/s queue in real time          10,004.0 Mb/s   \-
==================================  ==============  ==============

.. code-block:: text

   0..7 drops of each rival, planned for release 1.3.1: again after 8 10 14 18 22 26 30 34 cycles
   re-grant: 212 intervals measured, 145 of them with an answer held back by the slice   (1.3.1)
   FIGURE regrant_cycles 34                                                              (1.3.1, pfc_storm)
   ERROR cycle 7170: qm_evt_ready 0xd in cycle 7144 after the core reset                 (1.3.1)

A queue-manager model that announces queue 5 with length 0 fails the
workload run on the new nonempty check, which is how that check was seen to
fail.

3. Mutants
==========

The sign-off command's mutants check first caught 24 of the slice's 30
drawn mutants. The shaper's meeting cases, full-range lengths and the group
below its pointer reached mutants 7, 95, 22 and 29, and the check rose to
27 of 30 (90%) and 19 of 20 in the control draw. The top stays at 29 of 30
and 20 of 20. The survivors change nothing that the block's pins show: 6
(an address bit of a ring response), 9 (a head-length clock gate on the
inverted clock, which only moves a capture half a cycle), 11 and 102 (read
enables held at 1) and, at the top, 16 (a state bank's write enable held at
1).

4. Directed worst case
======================

``make regrant-worst`` runs the directed bench of run R40 on every part. It
withholds no refill slot under release 2.0's rules (``+rules=1``) and
cancels the pauses that a shorter interval leaves unused.

.. code-block:: text

   850 at 1.176 ns: BENCH FAIL
     FIGURE regrant_cycles 34
   1ghz at 1.0 ns: BENCH FAIL
     FIGURE regrant_cycles 34
   q8 at 1.176 ns: BENCH FAIL
     FIGURE regrant_cycles 30
   2.0 at 1.176 ns: BENCH PASS
     FIGURE regrant_cycles 7

The target still fails while releases 1.3.1, 1.4.1 and 1.5 miss the limit.
The no-drop patterns of run R40 (11 and 13 cycles) were not reproduced by
the bench on release 1.3.1, which reached 10 and 9; the proof's
counterexamples cover the 11-cycle one (run R45).
