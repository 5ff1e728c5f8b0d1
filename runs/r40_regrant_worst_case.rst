=============================================
R40 Worst Case of the Re-grant Interval
=============================================

The requirements grant a queue alone in its port again within 10 cycles.
The testbench reached 9 at worst, and a trial outside it reached 10, so the
worst case was sought from the port selection's rules (design review,
finding L3). A pattern was found that exceeds the limit in every part. It
is kept as a directed run, ``make regrant-worst``, which fails.

1. Cause
========

The grant stage drops a stage-3 winner whose class is paused by the time
of its grant, or whose port has no credit left (interface specification,
section 5.2). The drop changes no state, and the port selection updates a
port's deadline and its age only on a grant. A dropped winner therefore
keeps its place ahead of the lone queue, and after the three cycles in
which every winner is held out it wins again. Each drop takes one PFC event
that pauses the class that the port offers at that moment, and a port can
be dropped up to seven times while it still offers a lower class. Three
such ports of the lone queue's configuration bank fill the three selection
cycles in four that the refill leaves to that bank, so the lone queue waits
as long as the drops go on. The interface's account of the loop (section
3.3) allows one cycle for each port ranked ahead, which holds only for
ports that are then granted.

2. Directed run
===============

``tests/regrant_worst_tb.sv`` drives the pattern on slice 0 of the whole
block. The lone queue is queue 3 of port 7, class 0, with 128-byte frames
and credit to spare, answered in the cycle after each grant. Ports 1, 3 and
5 share its configuration bank and hold queues in every class. Each gets
one credit timed so that its fresh offer ties the lone queue's deadline and
wins on age, and each of its wins is dropped by a priority pause of the
offered class, sent five cycles before the win. Eight trials take 0 to 7
drops per rival. Every trial's grant came in the cycle that the run planned
from the rules above.

.. code-block:: text

   850 at 1.176 ns: BENCH FAIL
     0 drops of each rival: lone queue granted in cycles 1253 and 1261, 8 cycles (planned 8)
     1 drops of each rival: lone queue granted in cycles 1317 and 1327, 10 cycles (planned 10)
     2 drops of each rival: lone queue granted in cycles 1380 and 1394, 14 cycles (planned 14)
     7 drops of each rival: lone queue granted in cycles 1757 and 1791, 34 cycles (planned 34)
     FIGURE regrant_cycles 34
     ERROR cycle 1831: a lone queue was granted again after 34 cycles, limit 10

=====================  ==========================  =====================
Part                   Intervals, 0 to 7 drops     Worst
=====================  ==========================  =====================
1.3.2 at 850 MHz       8 10 14 18 22 26 30 34      34 cycles, missed
1.4.1 at 1.0 GHz       8 10 14 18 22 26 30 34      34 cycles, missed
1.5, 8 queues          8 10 14 7 22 15 30 7        30 cycles, missed
=====================  ==========================  =====================

In the eight-queue part the 144-cycle sweep puts idle refill visits into
trials 3, 5 and 7, which leaves the lone queue a free selection cycle. The
runs gave the same lines with the sign-off command's simulator.

3. A change of the rule, tried on a copy
========================================

With the deadline and the age updated on every stage-3 win, whether or not
the grant stage drops it, the same run gave at most 8 cycles at 850 MHz.
The change was tried on a copy of the slice's selection tree and not kept.
The reference model of the locked testbench checks the selection order of
every cycle against the rule that only a grant moves a port's deadline and
age, and with the change the eight-queue part's pfc_storm and queue_sweep
runs failed that check:

.. code-block:: text

   ERROR cycle 3374: stage 3 of cycle 3372 chose port 5 of slice 2, the order allows ports 0x80

The change is therefore a change of the specified function, which a
release cannot make without a new reference model. The miss stays open in
every part (release notes, open items), and the directed run stays in as a failing
run.

4. Without drops, and the proposed rule
=======================================

A bounded property check of the selection tree with the proposed rule
(every win moves deadline and age), outside the release runs and not
committed, proved by induction the invariants of the age order and
deadlines and then that a lone queue is picked within 13 cycles of its last
grant at the pins with register accesses and 11 without; the checks at 12
and 10 failed with counterexamples. The worst pattern needs no drop: other
lone queues granted just before the queue, ports back from credit stalls
in its grant cycle, and the refill's first reading visit after the sweep's
idle gap. Repeated on the whole block with the proposed rule, it gave 11
cycles, and 13 with one register access to the queue's configuration bank,
at 850 MHz, at 1.0 GHz and with eight queues per port, and the same 11 and
13 on the released rule. The proposed rule therefore cures the drops but
not the limit: no rule was found that meets 10 cycles in every case, and
the requirement stays missed in every part. The check took 60 minutes on
three cores. The event intake's wait behind a held write of a state
bank (interface specification, section 5.6) was not examined.
