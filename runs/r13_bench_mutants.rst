=====================================================
R13 Testbench: Exact Grant Order and Mutant Survivors
=====================================================

The testbench now checks the port and queue of every grant, and the cycle in
which every pause ends, against the reference model. The model follows the
selection cycle by cycle from the pins, with the timing that the interface
specification now states (sections 5.2, 5.5, 5.6 and 7.3): the head, pending
and answer flags of every queue, the head event intake and the write port of
each state bank, the refill sweep and its withholding, the token counts, the
credit counters, the paused bits with the expiry scan and the link checks, and
each port's deadline and age. Where the interface leaves a choice free (the
cycle in which a register access to a queue configuration word withholds its
bank, and the cycle in which a new ``TIME_STEP`` takes effect), the model
carries the affected flags as may and must, and the grant is checked against
the set that they allow. The RTL is that of commit 7b70a80 and was not changed.
Sign-off ran ``design,bench,coverage,mutants`` at both levels.

1. Exact order
==============

Every grant of every run matched the port and queue that the order allows, and
no grant that the order required was missing. The counts below are from the
sign-off bench runs of R13 at the slice level.

=============  =============  ================
Run            Exact grants   Checked as a set
=============  =============  ================
workload       13,588         0
core_reset     12,810         155
fabric_reset   6,011          349
pfc_storm      18,666         0
single_class   13,188         0
drr_ratio      19,988         0
shaper         28,424         0
min_quantum    9,834          0
credit         18,802         0
registers      24,024         2,436
port_rr        11,188         0
queue_sweep    15,418         0
total          191,941        2,940
=============  =============  ================

The set checks fall in the cycles of register accesses to configuration words
and after a ``TIME_STEP`` write. The new checks were seen to fail on faulty
RTL: they catch mutant 95 of the top and 102 of the slice through the cycle in
which pauses end, which the old window checks let pass (section 2).

2. Mutant survivors
===================

The last whole sign-off runs left five survivors in the slice and six in the
top. The mutant numbering is unchanged in R13, because the RTL is the same. The
table below gives each survivor, what it changed, and the test that now
catches it or the reason why no test at the block pins can.

=====  =====  ==============================================  ==================================================
Level  No.    Change                                          Now
=====  =====  ==============================================  ==================================================
slice  7      ``ring_stop`` response address bit 2 of a       survives: the ring master and the other slices
              configuration access stuck at 0                 never read a response's address, so the block
                                                              pins cannot show it
slice  11     state bank 1 read enable stuck at 1             equivalent: every use of a bank's read data
                                                              follows a read that was enabled anyway, and data
                                                              after a disabled read goes only to a refill
                                                              result that is not valid
slice  25     refill forwarding takes the token field flag    caught by shaper: head-length writes that meet
              of bank 0 or 1 for a visit of bank 2 or 3       the refill read of the same queue in each bank
slice  94     write flag of a configuration response          survives: the ring master does not read the
              stuck at 1                                      write flag of a response, so the block pins
                                                              cannot show it
slice  102    expiry scan pointer bit 3 inverted              caught by pfc_storm and queue_sweep: exact pause
                                                              end
top    15     state bank 2 write enable of slice 3 stuck at   equivalent: with no write the mask is all zero,
              1 at the macro pin                              so a write changes no bit
top    30     reset of the DRR pointer of slice 0 port 4      caught by core_reset: the short reset meets the
              class 3 lost                                    class 3 group with its pointer on queue 1
top    33     held head event not forwarded to the grant      caught by shaper: an announcement held behind
              read in bank 0 of slice 3                       two grant updates and a refill write
top    35     port 2 grant of slice 3 not made younger than   caught by credit: ties of deadline between ports
              port 7 in the age order                         whose ages are set by single grants in a chosen
                                                              order
top    95     staged reset of slice 1 stuck released at       caught by pfc_storm and queue_sweep: the expiry
              stage 3                                         scan starts early, so pauses end in other cycles
top    109    source bit of one paused entry of slice 0 not   caught by pfc_storm (exact pause end) and by
              written                                         queue_sweep (short pauses of every priority,
                                                              then link pauses)
=====  =====  ==============================================  ==================================================

The kill counts before and after are listed below. The bars are 85% of the 30
mutants drawn over all modules and 70% of the 20 in control logic.

============  ====================  ====================  ===================  ===================
Level         All, before           All, R13              Control, before      Control, R13
============  ====================  ====================  ===================  ===================
sched_slice   27 of 30 (90.0%)      28 of 30 (93.3%)      18 of 20 (90.0%)     19 of 20 (95.0%)
egress_sched  26 of 30 (86.7%)      29 of 30 (96.7%)      18 of 20 (90.0%)     20 of 20 (100%)
============  ====================  ====================  ===================  ===================

Mutants 7 and 94 change only slice outputs that no input of the top reads.
The slice is tested where it stands, so only a bench of the slice alone could
catch them.

Mutant 35 was caught by queue_sweep in quick runs with the project's
simulator, but the first sign-off run of R13 still listed it, because that
catch rested on a random tie between ports 2 and 7 of slice 3. The credit run
now sets the age order by single grants in seven orders, which place every
pair of ports next to each other, and then returns one credit to all eight
ports in one cycle, so that the ports tie on deadline and age alone decides.

3. Re-grant worst case
======================

A directed part of the credit run holds the lone queue of port 7 in every
slice against ports 0 to 6 coming back from credit stalls together, first
after long stalls (equal deadlines, offers more than 10 cycles after their
last grants) and then after short ones (each port holds one credit, returned
0 to 6 cycles after each of its grants). The return cycle is swept over the
loop, and the repeats move it over the refill slots of port 7's configuration
bank.

.. code-block:: text

   re-grant worst case: 1882 intervals, longest 9 cycles after long stalls, 13 after short stalls (limit 10)
   FIGURE regrant_cycles 13

After long stalls the interval stays within 9 cycles. After short stalls it
reaches 13, against the limit of 10. The ports that come back keep the
deadlines of their own last grants, which fell in the cycles just before the
lone queue's grant, so every one of them ranks ahead of it. The lone queue's
deadline *g + 10* is a selection cycle, and a selection in cycle *g + 10*
gives a grant at the pins in cycle *g + 12*. In the traced case (slice 3,
grant at cycle 8995) its offer appeared in cycle 9000. Ports 0, 6, 5 and 4,
due in cycles 9000, 9002, 9003 and 9004, took four selections, and refill
slots withheld its bank in cycles 9001 and 9005. It won in cycle 9006, one
cycle past its deadline, and was granted at the pins in cycle 9008. The order
of the specification, a deadline 10 cycles after the last grant, therefore
allows 12 cycles at the pins before any refill slot, and the statement of the
specification (section 5.1) that such ports add at most one cycle does not
hold. The RTL follows that order exactly, so the miss lies in the budget and
not in the RTL's order.

The limit is held by the locked goal on ``bench_max_regrant_cycles`` (at most
10), which the top's sign-off judges. The run prints the figure and passes,
because coverage and mutants refuse to run while any run fails. A first try of
R13 with the run failing gave these lines:

.. code-block:: text

   FAIL  bench        14 of 15 items passed
   ERROR coverage     run test=credit of egress_sched_tb does not pass
   ERROR mutants      with no mutant on, run test=credit of egress_sched_tb does not pass

With the figure at 13, the top's goal check fails, as a run of the bench and
goals groups showed. The area goal has no figure in such a partial run.

.. code-block:: text

   FAIL  goals        2 of 4 items passed
           fail bench_max_regrant_cycles: 13 (at most 10)

It stays failed until the RTL or the budget changes.

4. Coverage and run time
========================

Coverage before and after, and the bench time, are listed below. The bench
time is the sum over the 12 runs in the simulator as sign-off reports it,
against the 40 s budget of the design description. In the final R13 runs
both levels shared three CPUs, and the first R13 slice run, alone on them,
took 10.5 s.

============  ==============  ==============  =================  =================  ==========
Level         Lines, before   Lines, R13      Branches, before   Branches, R13      Bench time
============  ==============  ==============  =================  =================  ==========
sched_slice   97.411%         97.735%         96.172%            96.651%            14.3 s
egress_sched  97.824%         98.053%         97.143%            97.460%            14.8 s
============  ==============  ==============  =================  =================  ==========

The mutant checks took 863 s at the slice and 1464 s at the top in the final
runs, with the two levels on the same three CPUs.

5. Not checked
==============

Gatesim and the layout, timing and other sign-off groups were not run in
R13, and the goals group only at the top with the bench. The bench still runs
twelve plusargs entries, the most that sign-off takes, so the worst case and
the age ties are parts of the credit run. Shaped queues whose profile or
enable changes in mid-traffic are checked as a set for the rest of the run.
