=========================
R17 Stage 3 Deadline Rule
=========================

Stage 3 now starts a fresh deadline for a port whose offer appears more than
5 cycles after its last grant. The RTL of commit 53cff2a carries the change.
In R17 the reference model and the interface and design specifications follow
it, and a run now fails when a lone queue waits longer than the limit.
Sign-off ran ``design,bench,coverage,mutants`` at both levels, with ``goals``
added at the top.

1. Cause and rule
=================

In R13 the directed worst case of the credit run granted the lone queue of
port 7 again after 13 cycles, against the limit of 10. Ports that came back
from short credit stalls kept the deadlines of grants made before the lone
queue's own, so each of them ranked ahead of it. The rule for an offer that
appears in cycle *a*, with *g* the last grant of its port at the pins, is
compared below.

=====  ==============================  =============
Rule   Deadline *g + 10* when          Otherwise
=====  ==============================  =============
R13    *a - g* is 10 or less           *a + 10*
R17    *a - g* is 5 or less            *a + 10*
=====  ==============================  =============

A lone queue answered in the cycle after its grant offers again at
*a - g = 5* and keeps its deadline. A port that comes back from a credit
stall, a pause or an empty queue offers later and starts a fresh deadline, so
it ranks behind the lone queue unless it came back by the cycle of the queue's
last grant. The model holds the bound as ``LONE_LOOP``.

2. Order checks
===============

A quick build of the bench with the RTL of 53cff2a and the model of R13 gave
the order errors listed below. With the R17 model every run has none, and the
exact grant counts are those of the sign-off bench at the slice level.

=============  ==============  =============  =============  ================
Run            Errors, before  Errors, R17    Exact grants   Checked as a set
=============  ==============  =============  =============  ================
workload       0               0              13,588         0
core_reset     230             0              12,838         154
fabric_reset   0               0              6,011          349
pfc_storm      57              0              18,680         0
single_class   0               0              13,188         0
drr_ratio      0               0              19,988         0
shaper         6,751           0              28,190         0
min_quantum    0               0              9,834          0
credit         1,006           0              18,843         0
registers      0               0              24,024         2,436
port_rr        0               0              11,188         0
queue_sweep    1,485           0              15,336         0
=============  ==============  =============  =============  ================

A typical error of the old model, which kept the deadline of an earlier
grant where the RTL starts a fresh one:

.. code-block:: text

   ERROR cycle 2720: stage 3 of cycle 2718 chose port 7 of slice 3, the order allows ports 0x08 (port 3  due 2719..2719; port 7  due 2722..2722; )

3. Re-grant
===========

The bench now fails any run whose re-grant figure exceeds 10 cycles, and the
credit run with its directed worst case is one of them. The worst re-grant
interval of every run that measures it is listed below. The R13 column was
measured on the RTL of commit 628cbcc with the model of R13 and the new
check, and the R17 column is from the sign-off bench at the slice level.

===============================  ===========  ===========
Run                              R13          R17
===============================  ===========  ===========
credit, after long stalls        9            9
credit, after short stalls       13           9
credit (figure)                  13           9
workload                         8            8
single_class                     8            8
port_rr                          9            9
===============================  ===========  ===========

.. code-block:: text

   re-grant worst case: 2012 intervals, longest 9 cycles after long stalls, 9 after short stalls (limit 10)
   FIGURE regrant_cycles 9

The check was seen to fail on the R13 RTL, where the credit run ends with
BENCH FAIL:

.. code-block:: text

   FIGURE regrant_cycles 13
   ERROR cycle 9197: a lone queue was granted again after 13 cycles, limit 10

A quick build of the bench with one more case, outside sign-off, gave lone
queues to ports 0, 2, 4 and 6 beside port 7 and returned single credits to
ports 1, 3 and 5 together at swept offsets from the grants of port 7. The
interval reached 10 cycles, on port 7 and on the other lone queues, and never
more. That case is not part of the credit run, so the 9 cycles of the
directed worst case are not the worst that the rule allows, and the limit is
met with no margin.

4. Mutants, coverage and run time
=================================

The kill counts against the bars (85% of the 30 mutants drawn over all
modules and 70% of the 20 in control logic) are listed below.

============  ====================  ====================  ===================  ===================
Level         All, R13              All, R17              Control, R13         Control, R17
============  ====================  ====================  ===================  ===================
sched_slice   28 of 30 (93.3%)      28 of 30 (93.3%)      19 of 20 (95.0%)     19 of 20 (95.0%)
egress_sched  29 of 30 (96.7%)      29 of 30 (96.7%)      20 of 20 (100%)      20 of 20 (100%)
============  ====================  ====================  ===================  ===================

The slice keeps the survivors of R13: mutant 7 (``ring_stop`` response
address bit 2 stuck at 0) and mutant 94 (write flag of a configuration
response stuck at 1) change only response fields that no input of the top
reads, and mutant 11 (state bank 1 read enable stuck at 1) changes no output.
At the top the one survivor is mutant 15 (state bank 2 write enable of slice
3 stuck at 1 at the macro pin), which is equivalent as in R13, because a write
with an all-zero mask changes no bit.

Coverage and the bench time, the sum over the 12 runs in the simulator as
sign-off reports it, are listed below.

============  ============  ============  ===============  ===============  ==========
Level         Lines, R13    Lines, R17    Branches, R13    Branches, R17    Bench time
============  ============  ============  ===============  ===============  ==========
sched_slice   97.735%       98.058%       96.651%          97.129%          15.9 s
egress_sched  98.053%       98.282%       97.460%          97.778%          16.2 s
============  ============  ============  ===============  ===============  ==========

The mutant checks took 593 s at the slice and 1094 s at the top, one level
after the other on the same three CPUs, while other jobs loaded the machine.
At the top the goals group passed the grant rate (3.4014 G grants/s), the
re-grant interval (9 cycles, at most 10) and the pause stop (5 cycles, at most
12). It failed on the die area, which a partial run does not measure:

.. code-block:: text

   ERROR goals        3 of 4 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2

5. Not checked
==============

Gatesim and the layout, timing and other sign-off groups were not run in
R17. The layouts built from the RTL of 53cff2a were not judged here. The
mixed case of section 3 is not in the bench, which still runs the twelve
plusargs entries that sign-off takes.
