==========================================================
R43 Release Run of Releases 1.3.2, 1.4.1 and 1.5
==========================================================

``make signoff`` was run once as one command from a fresh clone of commit
066010a with an empty build folder. It laid out releases 1.3 and 1.4.1 side
by side, then release 1.3's metal change beside release 1.5, signed off
every level of every release with the release bars one run at a time, and
ran each release's tap report and own checks beside the next release's
sign-off runs. It took 3,967 s (66 minutes) of wall time and exited 0.

1. Verdicts
===========

The sign-off command's verdicts are listed below. Release 1.3.2 is the pair
of ``sched_slice_eco`` and ``egress_sched_eco``, whose base layers are
those of ``sched_slice`` and ``egress_sched``.

========================  ================================================================================
Configuration             Verdict
========================  ================================================================================
``sched_slice``           SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``egress_sched``          SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
``sched_slice_eco``       SIGNOFF PASS sched_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
``egress_sched_eco``      SIGNOFF PASS egress_sched_eco: 31 passed; not applicable: antenna, rebuilt, faults
``sched_slice_1ghz``      SIGNOFF PASS sched_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``egress_sched_1ghz``     SIGNOFF PASS egress_sched_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
``sched_slice_q8``        SIGNOFF PASS sched_slice_q8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``egress_sched_q8``       SIGNOFF PASS egress_sched_q8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
========================  ================================================================================

The record check compared every main figure with ``runs/signoff.csv`` and
passed in all eight, the re-timed tops' and the part's against the rows of
commit 0734e19. The own checks passed 58 of 58 on release 1.3, 56 of 56 on
release 1.3.2, 58 of 58 on release 1.4.1 and 58 of 58 on release 1.5, and
the H-tree tap report passed at SS and FF on all four.

2. Layouts
==========

The final DEFs of releases 1.3 and 1.3.1, and so of release 1.3.2, are
byte for byte those of run R36, and so is the 1.0 GHz slice. The 1.0 GHz top
and both levels of the part are new. Their digests are listed below, so that
a later run can be held to them.

=========================================  ================================================================
Final DEF                                  SHA-256
=========================================  ================================================================
1.3 ``sched_slice``                        999818d5cdf1a6a5300ab08b722ef56f2afbd1ef961696e7fc5771a250d0f84c
1.3 ``egress_sched``                       318dcd97319a52f91610abb28b491eb51c2034cc5ba66bc6035395927175a3c0
1.3.2 ``sched_slice``                      aa2fa49086e39aec7fc79d4185f3d5d77217c03e8ebe01c5b02ab9ec2256c0a2
1.3.2 ``egress_sched``                     0cf14854660cde656f20bde61a565a7692074f065b4235b12849f329fa1fb19c
1.4.1 ``sched_slice``                      a5a4dd33a2764b6f320b993ab9226cf1f3c39d689b0c86f2ff6d1aa4fcb54c3f
1.4.1 ``egress_sched``                     568e876062f2325b0a54b7c441720882a58e59eb994a95c4acac4f6a2ff2b1a7
1.5 ``sched_slice``                        373196a1aa571d9a437c5ba35296ac6be55cab09d88f4aeff370101469a8f271
1.5 ``egress_sched``                       10b2f806ed53056a0ec4be0205fe51afef0b297bdaa52e8150c77fe67e276d6e
=========================================  ================================================================

3. Figures
==========

The main figures of the three current releases are listed below. Timing is
at SS and FF with 5% OCV, power at TT on the workload run at each part's
clock.

==================================  =====================  =====================  =====================
Figure                              1.3.2 at 850 MHz       1.4.1 at 1.0 GHz       1.5, 8 queues
==================================  =====================  =====================  =====================
setup, slice (SS / FF)              +40.2 / +155.0 ps      +44.7 / +127.6 ps      +54.3 / +178.7 ps
hold, slice (SS / FF)               +36.7 / +13.9 ps       +35.7 / +12.4 ps       +42.0 / +13.1 ps
setup, top (SS / FF)                +55.3 / +267.2 ps      +22.1 / +202.3 ps      +78.5 / +294.0 ps
hold, top (SS / FF)                 +49.4 / +18.6 ps       +43.3 / +9.1 ps        +51.9 / +15.1 ps
flat setup (SS / FF)                +55.6 / +267.8 ps      +11.0 / +197.0 ps      +54.1 / +304.1 ps
flat hold (SS / FF)                 +36.7 / +13.9 ps       +35.7 / +9.1 ps        +43.4 / +13.1 ps
die-port paths, setup / hold        +55.6 / +30.4 ps       +11.0 / +20.1 ps       +66.7 / +20.5 ps
insertion, skew (SS)                376.7, 83.9 ps         388.5, 88.0 ps         327.2, 79.4 ps
tap spread (SS / FF)                10.2 / 6.5 ps          10.2 / 6.5 ps          9.5 / 6.0 ps
SLVT share (slice / top / block)    2.2 / 14.1 / 3.1%      6.4 / 16.0 / 7.0%      1.0 / 8.7 / 1.7%
hold-fix area (slice / top)         3.97 / 6.13%           3.91 / 3.61%           4.75 / 3.54%
IR drop, VDD (slice + top)          0.99%                  1.15%                  1.21%
workload power (slice / block)      17.70 / 78.33 mW       20.42 / 90.53 mW       16.28 / 72.68 mW
grant rate, re-grant, pause stop    3.4014 G/s, 8, 5       4.0 G/s, 8, 5          3.4014 G/s, 8, 5
mutants, slice / top                28/30, 19/20 / 29/30   28/30, 19/20 / 29/30   28/30, 19/20 / 26/30
==================================  =====================  =====================  =====================

The die-port row is the worst of the flat check's ports_setup at SS and
ports_hold at FF. The re-grant figure is the sign-off command's, from the
workload run. The part's top left four mutants alive (15, 28, 33 and 36)
against one in the 16-queue top; see the open items of the release notes.

The 1.0 GHz grade's top has the thinnest margins of any level: flat setup
+11.0 ps at SS on ``scan_out[2]``, a die port timed against the virtual
clock, and flat hold +9.1 ps at FF inside the top.

``make handoff`` in the same clone then delivered release 1.3.2's views to
``build/handoff``, release 1.4.1's to ``build/handoff_1ghz`` and release
1.5's to ``build/handoff_q8``, each with its pin tables, tap report and
constraints, and exited 0. Every final layout held its pins to its tables
(387 die pins and 288 slice pins, none moved, in all three).

4. After the run
================

Continuous integration then failed on the top's early sign-off run, before
the tree, where the virtual clocks do not exist yet and their entries in
the grades' sign-off settings bound nothing. The entries were marked
optional in the commit that follows this record; with that change the early run
passes and the top's sdc check still passes on the routed layout (23 of 23,
setup +55.1 ps and hold +18.6 ps on release 1.3's top). No layout or
constraint changed.
