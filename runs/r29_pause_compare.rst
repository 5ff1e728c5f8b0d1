=========================================
R29 Pause Timer Compared with Release 1.1
=========================================

Since commit df8131e the pause timer enables its expiry memory only for a
PFC write or while a per-priority pause is held. Release 1.1 read the memory
in every cycle without a write. The design specification (section 3.6) holds
that the paused bits follow exactly the same cycles either way. The
comparison behind that statement in the Egress Scheduler Design Review
(section 5) was run outside the repository, so it is now kept as an own check.

``tests/pause_timer_compare_tb.sv`` runs the release 1.1 timer beside the
current one on the same PFC traffic and compares their 64 paused bits in the
middle of every cycle. An unknown bit counts as a mismatch. The paused bits
are the only output that either timer has. The reference is
``tests/pause_timer_release11.sv`` with its RAM wrapper
``tests/sram_1p_64x28_release11.sv``, both taken from commit 862507f with
only the module names changed. Both timers get the slice's reset staging
(``pin_rst_n`` from its third stage, ``rst_n`` from its fourth) and a timebase
that steps by the reset value of ``TIME_STEP`` (0x3AD). The RTL is that of
commit e81ea7c, in which the pause timer, its RAM wrapper and the clock gate
have not changed since df8131e.

1. Traffic
==========

The traffic is drawn in phases of 50 to 3,000 cycles, each with its own mix.
The ranges of a phase are listed below.

=================================  ============================================
Setting                            Range
=================================  ============================================
event density                      0 to 2%, 60 to 100% or 0 to 60% of cycles
link pauses                        0 to 50% of events
zero quanta (resumes)              0 to 30% of events
ports addressed                    1 to 8
quanta                             1 to 8, 1 to 64 or 256 to 65,535
aimed events                       none in half the phases, else 10 to 50%
``scan_en``                        high in 10% of cycles in one phase in four
=================================  ============================================

An aimed event is sent to the entry, or for a link pause to the port, whose
expiry is checked in the cycle in which the event is applied, so that events
meet expiries often. A core reset of 1 to 4 cycles starts in one cycle of
20,000 while traffic goes on. Events are sent in each of the six cycles after
its release, so one always reaches the timer in the first cycle after the
timer's own reset ends. The time starts half a run below the wrap of its 28
bits, so every run crosses the wrap.

A run also fails when any of these cases never occurred: a class pause, a
link pause, a resume, back-to-back events, an event in the first cycle after
a reset, a class expiry, a link expiry, an event on an entry in its expiry
cycle and a reset. The bench ends with one of the lines below, and with
``$error`` on a failure.

.. code-block:: text

   PASS pause_compare <cycles> cycles
   FAIL pause_compare: <n> mismatches, first at cycle <c>
   FAIL pause_compare: not reached in <cycles> cycles: <cases>

2. Results
==========

``make pause-compare`` ran four seeds of
750,000 cycles each, one after another, at three simulator threads on CPUs
12 to 14. It was run twice, on a machine whose other work held a load of 12
to 20, and took 133 s and 96 s of wall time with the same lines in its
results. Every seed passed. The counts of each seed are given below.
Expiries count the paused bits that an expiry cleared, so a link expiry
counts once for each priority that it releases.

====  =========  ======  =========  =============  ==============  ==========  =========  ============  ==========
Seed  Cycles     Resets  Events     Class expiry   Link expiry     Event on    Resumes    Memory        Mismatches
                                                                   expiry                 gated
====  =========  ======  =========  =============  ==============  ==========  =========  ============  ==========
1     750,000    26      280,132    17,979         109,061         7,902       42,917     76,538        0
2     750,000    36      265,056    18,643         96,205          6,751       42,050     101,033       0
3     750,000    45      267,400    16,887         91,753          7,587       41,914     100,299       0
4     750,000    33      239,006    18,816         91,481          6,575       35,363     90,456        0
all   3,000,000  140     1,051,594  72,325         388,500         28,815      162,244    368,326       0
====  =========  ======  =========  =============  ==============  ==========  =========  ============  ==========

The first seed's lines in ``build/checks/results/pause-compare.txt`` read:

.. code-block:: text

   seed 1: 750000 cycles, 26 resets
     events 280132: class pauses 181238, link pauses 55977, resumes 42917, back to back 180111, first after reset 26
     expiries: class 17979, link 109061, event on an expiring entry 7902
     memory gated in 76538 cycles, scan_en in 21215 cycles
   PASS pause_compare 750000 cycles

3. Failing case
===============

``tests/cases/pause_timer_link_swap.patch`` makes the scan read the memory
while a link pause is held, in place of a per-priority pause, so a class
pause held alone ends late. ``make pause-compare-demo`` copies the RTL to
``build/checks/demo/pause``, applies the patch, runs seed 1 and requires the
mismatch line. It passed in 39 s:

.. code-block:: text

   cycle 4891: release 1.1 67cc1094912363f9, current 67ce1094912363f9
   FAIL pause_compare: 220483 mismatches, first at cycle 4891
   ERROR: tests/pause_timer_compare_tb.sv:268: pause timers differ

A second fault, a memory enable that leaves out the PFC write, gave 7,456
mismatches in 200,000 cycles of seed 1. It is not kept as a case. The figures
that the design review gives for its comparison are set beside this check's
below.

==================================  ===========================  ==================
Figure                              Design review, section 5     R29
==================================  ===========================  ==================
bench in the repository             no                           yes
cycles compared                     13.3 million                 3.0 million
mismatches, current RTL             0                            0
mismatches, link swap               not given                    220,483
==================================  ===========================  ==================

4. Not covered
==============

The comparison covers the pause timer alone, on RTL. The PFC intake, the
selection tree and the grant stage are not in it, so the pause stop and the
cycle in which a pause ends at the grant pins stay with the testbench, whose
reference model checks both. The timebase is the bench's own count. It does
not restart at a core reset, and no ``TIME_STEP`` write is made. The memory
reads themselves differ on purpose and are not compared, only their effect on
the paused bits. The clock gate is the kit's model at zero delay, so neither
netlists nor gate timing are checked. Dense phases last at most 3,000 cycles,
far below the 2^27 units (43 ms) of unbroken events beyond which the
interface specification (section 7.3) no longer bounds the expiry.

Random traffic that shows no mismatch in the cycles drawn is not a proof of
equivalence. The argument for it is the one in the design specification
(section 3.6).
