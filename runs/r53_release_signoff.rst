=============================================
R53 Release Run with Release 2.0.1
=============================================

``make signoff`` was run once from a fresh clone of commit 00f7425 with an
empty build folder, and ``make handoff`` after it in the same build. The
first took 4,585 s and exited 0, the second 38 s and exited 0.

1. Verdicts
===========

Every configuration was signed off with the release bars, as listed below.

==========================  =====================================================
Configuration               Verdict with the release bars
==========================  =====================================================
sched_slice, egress_sched   SIGNOFF PASS (release 1.3)
sched_slice_eco, _eco top   SIGNOFF PASS (release 1.3.2)
sched_slice_1ghz, top       SIGNOFF PASS (release 1.4.1)
sched_slice_q8, top         SIGNOFF PASS (release 1.5)
sched_slice_r2              SIGNOFF PASS (release 2.0.1)
egress_sched_r2             SIGNOFF PASS (release 2.0.1)
==========================  =====================================================

The own checks passed 58, 56, 58 and 58 of their items for releases 1.3,
1.3.2, 1.4.1 and 1.5, and 58 of 58 for release 2.0.1. The proof passed all
42 tasks, and the same properties failed on release 1.3.1's rules as they
must. The ring spacing check passed all twelve runs of release 2.0.1's
top-level bench and stopped the register run of both bad ring masters.
Releases 1.3.2, 1.4.1 and 1.5 keep their listed miss of the re-grant limit.

.. code-block:: text

   SIGNOFF PASS sched_slice_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS clock_skew          func  SS 72.8 ps (limit 100), nominal 45.3 ps, latest 352.2 ps
   PASS clock_skew          func  FF 58.3 ps (limit 100), nominal 41.5 ps, latest 220.8 ps
   58 passed, 0 failed
   ring_master_early: 672 errors of the checker
   ring_master_twice: 678 errors of the checker
   drops_33     FAIL         17 s  regrant at step 37, trace of 39 cycles, lone queue not granted again within 33 cycles
   make signoff exit 0 after 4585 s

2. Release 2.0.1
================

The release's layouts at both levels came out byte for byte as run R50's
working build (final DEFs and the slice's timing views), so the slice's
tree is R50's: 205.6 ps of insertion at SS and 123.7 ps at FF, with
26.2 ps and 22.6 ps of skew inside the slice. The figures are listed
below.

====================================  ====================  ====================
Figure                                sched_slice_r2        egress_sched_r2
====================================  ====================  ====================
setup, SS / FF                        +63.2 / +162.5 ps     +42.4 / +238.7 ps
hold, SS / FF                         +38.4 / +13.4 ps      +48.4 / +11.1 ps
workload power                        16.72 mW              74.39 mW
placed cells                          27,965                7,954
die area                              8,750.5 um2           47,891.5 um2
mutants caught                        27/30, 19/20          29/30, 20/20
coverage, lines and branches          98.3%, 97.4%          98.4%, 97.9%
re-grant in the bench, worst          9 cycles              9 cycles
====================================  ====================  ====================

Flat timing gave +46.2 / +251.2 ps of setup and +38.4 / +11.1 ps of hold at
SS / FF, 352.2 ps of insertion at SS, and the tap report 9.9 / 6.2 ps of
spread with OCV. The mutants check ran on the bench with the event-rule
checks of run R51 and caught the same mutants as in run R52.

3. Hand-off
===========

``make handoff`` collected release 2.0.1's views under
``build/handoff_r2/``: the GDS of both levels, the slice's LEF and Liberty
at three corners with the block's, both netlists and SPEF files, the SDC of
both modes with the per-slice budgets, the release's pin tables and the tap
report. Both final layouts held every pin to its table (288 slice pins and
387 die pins, 0 moved, out of order, missing or extra), and the collected
pin tables are the release's own.

4. Not covered
==============

The DRC deck ran on a share of each level's windows, as in every release.
The ring spacing check is the project's own and is not part of the sign-off
command's verdict.
