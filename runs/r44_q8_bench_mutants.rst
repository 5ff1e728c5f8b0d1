=================================================
R44 Eight-Queue Part: Testbench for Three Mutants
=================================================

Run R43 left three mutants of the part's top alive that the 16-queue
part's bench never drew (28, 33 and 36). The part's bench patch was
extended to reach them (commit 95498ef), and both levels of the part were
signed off again with the release bars on R43's layouts, whose final DEFs
were unchanged (digests 373196a1... and 10b2f806...).

1. Why they survived
====================

- 28 holds the shaper enable of queue 5 of slice 2's port 0 at 1. It shows
  only when a queue that its token count holds back has its shaper turned
  off, which must release it at once, and no run did that.
- 33 holds bit 0 of that queue's class at 1 in slice 2's port 5. It shows
  only with the queue in class 0, and the queue_sweep run gave every port
  of a slice the same class order, so that queue was never in class 0.
- 36 keeps slice 3's port 2 from becoming the youngest after a grant. It
  shows only when ports 2 and 7 tie on their deadline, both offered in a
  cycle that the refill does not withhold, and the eight-port ties of the
  credit run never put the two side by side.

2. Changes to the part's bench
==============================

==============  ===============================================================  ================
Run             Change                                                           Cycles
==============  ===============================================================  ================
queue_sweep     each slice's class order shifts by one queue per port            18,470 (same)
credit          every ordered pair of ports ties alone, in both refill phases    13,784 to 18,961
shaper          the shaper of each of the 60 shaped queues is turned off while   16,575 to 23,211
                its count holds it back, and the queue must be served at once
==============  ===============================================================  ================

The twelve runs take 11.3 s in the sign-off command's simulator, and the
bench still passes at twelve queues per port (``make bench-at-12``).

3. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS sched_slice_q8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_q8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=======================  ======================  ======================
Figure                   R43                     R44
=======================  ======================  ======================
top mutants              26 of 30, 20 of 20      29 of 30, 20 of 20
top survivors            15, 28, 33, 36          15
slice mutants            28 of 30, 19 of 20      28 of 30, 19 of 20
slice coverage           97.7% and 96.7%         98.1% and 97.2%
top coverage             98.1% and 97.5%         98.3% and 97.8%
=======================  ======================  ======================

Survivor 15 of the top holds a state bank's write enable at 1 at its write
gate, which gates the bank's write clock by the same enable, so no
functional run can see it. The part's own checks and tap report were not
run again, since the bench takes no part in them. The bench's check of a
class compare reaches about one class in eight in one run, and its shaper
check covers the 15 shaped queues of each slice, not every queue.
