==================================================
R36 Release Run of Releases 1.3, 1.3.1 and 1.4
==================================================

``make signoff`` was run once as one command from a fresh clone of commit
26b0047 with an empty build folder. It laid out releases 1.3 and 1.4 side by
side, made release 1.3.1 in metal on 1.3's routed databases, signed off
every level of the three releases with the release bars one run at a time,
and ran each release's tap report and own checks beside the next release's
sign-off runs. It took 3,073 s (51 minutes) of wall time and exited 0.

1. Verdicts
===========

The sign-off command's verdicts are listed below.

========================  =================================================================================
Configuration             Verdict
========================  =================================================================================
``sched_slice``           SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``egress_sched``          SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
``sched_slice_eco``       SIGNOFF PASS sched_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
``egress_sched_eco``      SIGNOFF PASS egress_sched_eco: 31 passed; not applicable: antenna, rebuilt, faults
``sched_slice_1ghz``      SIGNOFF PASS sched_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``egress_sched_1ghz``     SIGNOFF PASS egress_sched_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
========================  =================================================================================

The record check compared every main figure with ``runs/signoff.csv`` and
passed in all six, the grade's against the rows that run R34 wrote. The own
checks passed 50 of 50 on release 1.3, 48 of 48 on release 1.3.1 and 50 of
50 on release 1.4, and the H-tree tap report passed at SS and FF on all
three. The 1.4 testbench stopped on the 850 MHz reset step, as it must:

.. code-block:: text

   ERROR cycle 6790: link pause of slice 1 port 3 ended after 886.00 ns, at least 1024.00 ns expected

2. Layouts
==========

The final DEFs of releases 1.3 and 1.3.1 are byte for byte those of a build
of commit 709edf3, and release 1.4's are those of run R34. Their digests
are listed below, so that a later run can be held to them.

=========================================  ================================================================
Final DEF                                  SHA-256
=========================================  ================================================================
1.3 ``sched_slice``                        999818d5cdf1a6a5300ab08b722ef56f2afbd1ef961696e7fc5771a250d0f84c
1.3 ``egress_sched``                       318dcd97319a52f91610abb28b491eb51c2034cc5ba66bc6035395927175a3c0
1.3.1 ``sched_slice``                      aa2fa49086e39aec7fc79d4185f3d5d77217c03e8ebe01c5b02ab9ec2256c0a2
1.3.1 ``egress_sched``                     0cf14854660cde656f20bde61a565a7692074f065b4235b12849f329fa1fb19c
1.4 ``sched_slice``                        a5a4dd33a2764b6f320b993ab9226cf1f3c39d689b0c86f2ff6d1aa4fcb54c3f
1.4 ``egress_sched``                       a0e5382ddbe470c137d06cfa4028c7b9c62dc10bb26d4dd7591df467e41d47ce
=========================================  ================================================================

3. Figures of release 1.4
=========================

Release 1.4's main figures are listed below beside release 1.3.1's, which
this run repeated. Timing is at SS and FF with 5% OCV, power at TT on the
workload run at each grade's clock.

==================================  =====================  =====================
Figure                              1.3.1 at 850 MHz       1.4 at 1.0 GHz
==================================  =====================  =====================
setup, slice (SS / FF)              +40.2 / +155.0 ps      +44.7 / +127.6 ps
hold, slice (SS / FF)               +36.7 / +13.9 ps       +35.7 / +12.4 ps
setup, top (SS / FF)                +67.4 / +280.3 ps      +40.2 / +225.0 ps
hold, top (SS / FF)                 +25.0 / +16.2 ps       +45.1 / +14.1 ps
flat setup (SS / FF)                +54.1 / +261.9 ps      +31.1 / +215.1 ps
flat hold (SS / FF)                 +22.2 / +13.9 ps       +35.7 / +14.1 ps
insertion, skew (SS)                376.7, 83.9 ps         387.6, 87.2 ps
tap spread (SS / FF)                10.2 / 6.5 ps          9.8 / 6.2 ps
SLVT share (slice / top / block)    2.2 / 14.1 / 3.1%      6.4 / 13.9 / 6.9%
hold-fix area (slice / top)         3.97 / 6.13%           3.91 / 5.30%
IR drop, VDD (slice + top)          0.99%                  1.15%
workload power (slice / block)      17.70 / 78.33 mW       20.42 / 90.51 mW
grant rate, re-grant, pause stop    3.4014 G/s, 9, 5       4.0 G/s, 9, 5
==================================  =====================  =====================

The excerpts are ``sched_slice_1ghz-signoff-1.txt``,
``egress_sched_1ghz-signoff-1.txt``, ``own-checks-1ghz-1.txt`` and
``egress_sched_1ghz-taps-1.txt``. The 850 MHz excerpts of run R32 stand for
this run's, whose figures they equal.

4. Not covered
==============

``make handoff``, run after it in the same clone, delivered the views of
release 1.3.1 under ``build/handoff/`` and those of release 1.4 under
``build/handoff_1ghz/``, with the grade's constraint files in ``sdc/1ghz/``.
The final layouts of both releases have their pins where the tables put
them (387 and 288 pins, none moved). DRC runs on the kit deck's sampled windows, as for every
release. The IR figures rest on the scaled SRAM estimates.
