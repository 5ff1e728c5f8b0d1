=======================================
R19 Release Sign-off from a Clean Clone
=======================================

``make signoff`` was run once, as one command, in a fresh clone of commit
014025e with no build folder, as the release run is made. The Makefile pins
the slice's layout to six threads on CPUs 0 to 5 and the top's to four on
CPUs 8 to 11. The command synthesized and laid out both levels to GDS, ran
the sign-off command on the slice and then on the top, and then the H-tree
tap report and the project's own checks. It took 2,178 s (36.3 minutes) of
wall time and ended with exit status 0.

1. Verdicts
===========

The last line of each sign-off run is given below. The excerpts are
``sched_slice-signoff-6.txt`` and ``egress_sched-signoff-5.txt``, the own
checks ``own-checks-2.txt`` and the tap report ``egress_sched-taps-2.txt``.

.. code-block:: text

   SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   43 passed, 0 failed

The record check compared every main figure with ``runs/signoff.csv``, which
run R18 wrote on the same commit's layouts, and passed at both levels (17 and
18 items). The synthesized netlists, the final DEF of the slice and the
placed and final DEF of the top were byte for byte those of R18, so the
layouts repeat at the pinned thread counts. The merged GDS files differ only
in the time stamps of their headers.

2. Figures
==========

The main figures of the run are listed below.

=======================================  ====================  ====================
Figure                                   sched_slice           egress_sched
=======================================  ====================  ====================
setup, SS / FF                           +58.9 / +270.1 ps     +29.1 / +321.3 ps
hold, SS / FF                            +33.3 / +12.6 ps      +20.1 / +6.8 ps
synthesized cells                        20,030                2,401
cells as placed                          22,952                6,964
static drop, VDD / VSS                   0.66% / 0.67%         1.50% / 1.45%
mutants, all / control                   28/30, 19/20          29/30, 20/20
coverage, lines / branches               98.1% / 97.1%         98.3% / 97.8%
=======================================  ====================  ====================

The block holds 98,772 cells and 30 SRAMs as placed. Flat timing across both
levels gives setup +13.7 ps at SS and hold +12.6 ps at FF, insertion 359.2 ps
and skew 93.5 ps at SS against 595 and 100 ps. The tap spread with 5% OCV and
the common path removed is 11.1 ps at SS and 7.0 ps at FF (nominal 1.7 and
1.1 ps). The testbench gives 3.4014 G grants/s, a worst re-grant of 9 cycles
and a pause stop of 5 cycles.

3. Failures and fixes
=====================

The run passed at its first attempt, so nothing was fixed between attempts.

4. Not checked
==============

The hand-off views are not part of ``make signoff``. ``make handoff`` was run
next in the same clone, where it wrote the block's abstract and its three
timing models and collected the 23 files that the integration notes list, in
15 s. The run read the locked limits from beside the clone, as the lock check
needs.
