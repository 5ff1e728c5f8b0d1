============================================
R28 Release 1.2 Sign-off from a Clean Clone
============================================

``make signoff`` was run once, as one command, in a fresh clone of commit
68ec4d9 with an empty build folder, as the release run is made. The Makefile
pins the slice's layout to six threads on CPUs 0 to 5 and the top's to four
on CPUs 8 to 11. The command synthesized and laid out both levels to GDS,
ran the sign-off command with the release bars (``--release``) on the slice
and then on the top, and then the H-tree tap report, the project's own
checks and the power breakdown. It took 2,140 s (35.7 minutes) of wall time and ended with
exit status 0. ``make handoff`` followed in the same clone and took 15 s.

1. Verdicts
===========

The last line of each sign-off run is given below. The excerpts are
``sched_slice-signoff-10.txt`` and ``egress_sched-signoff-10.txt``, the own
checks ``own-checks-7.txt`` and the tap report ``egress_sched-taps-7.txt``.

.. code-block:: text

   SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   43 passed, 0 failed

The release bars allow no open item, and ``tb/pending`` does not exist. The
lock check found the locked limits and testbench unchanged. The record check
compared every main figure with ``runs/signoff.csv``, which run R27 wrote,
and passed at both levels (17 and 18 items). The
synthesized netlists, the slice's final DEF and LEF abstract and the top's
placed and final DEF are byte for byte those of R27, so the layouts repeat
at the pinned thread counts. ``make handoff`` rebuilt all 23 views, and its
comparison of both final layouts' pins with the pin tables passed (288 and
387 pins, none moved).

2. Figures beside release 1.1
=============================

The main figures of R28 are listed below beside those of R23, the release run
of 1.1.

=======================================  ====================  ====================  ====================  ====================
Figure                                   sched_slice, R23      sched_slice, R28      egress_sched, R23     egress_sched, R28
=======================================  ====================  ====================  ====================  ====================
workload power at TT                     37.92 mW              17.70 mW              163.84 mW             78.42 mW
setup, SS / FF                           +92.1 / +280.1 ps     +73.3 / +161.6 ps     +52.3 / +287.8 ps     +75.3 / +290.0 ps
hold, SS / FF                            +35.0 / +14.0 ps      +36.6 / +13.6 ps      +37.1 / +8.1 ps       +14.6 / +8.7 ps
synthesized cells                        20,125                20,187                2,413                 2,418
cells as placed                          22,757                23,041                7,133                 7,388
standard-cell area                       3,257.2 um2           3,288.3 um2           851.6 um2             878.2 um2
wire                                     153,021 um            150,229 um            133,977 um            136,211 um
global-route overflow                    4 edges               1 edge                423 edges             258 edges
largest fanout of a net                  32 loads              32 loads              32 loads              27 loads
static drop, VDD / VSS                   0.66% / 0.67%         0.29% / 0.29%         1.50% / 1.45%         0.70% / 0.68%
mutants, all / control                   28/30, 19/20          28/30, 19/20          29/30, 20/20          29/30, 20/20
coverage, lines / branches               98.1% / 97.1%         98.1% / 97.1%         98.3% / 97.8%         98.3% / 97.8%
=======================================  ====================  ====================  ====================  ====================

=======================================  ====================  ====================
Figure across both levels                R23                   R28
=======================================  ====================  ====================
cells as placed, block                   98,161                99,552
flat setup, SS / FF                      +41.4 / +279.9 ps     +54.1 / +285.6 ps
flat hold, SS / FF                       +35.0 / +13.2 ps      +9.6 / +12.4 ps
flat hold, slice to slice, SS / FF       +323.5 / +144.5 ps    +320.6 / +139.2 ps
flat hold, slice to top, SS / FF         +149.7 / +66.2 ps     +193.1 / +100.7 ps
insertion, SS                            368.9 ps              377.6 ps
core-domain skew, SS / FF                89.4 / 61.2 ps        83.6 / 56.6 ps
tap spread with OCV, SS / FF             10.9 / 6.9 ps         10.6 / 6.7 ps
tap spread, nominal, SS / FF             1.6 / 1.2 ps          1.3 / 1.0 ps
H-tree after the root, SS                76.7 ps               76.5 ps
hold-fix area, slice / top               3.72% / 3.52%         4.05% / 5.45%
SLVT share, slice / top / block          2.4% / 11.4% / 3.0%   2.4% / 13.0% / 3.2%
static drop, VDD / VSS, summed           2.16% / 2.12%         0.99% / 0.97%
=======================================  ====================  ====================

The testbench gives 3.4014 G grants/s, a worst re-grant of 9 cycles and a
pause stop of 5 cycles, as in R23. The die and slice outlines and every pin
are those of release 1.1.

3. Power breakdown
==================

``make power-breakdown`` split both levels' power as in R27
(``sched_slice-power-2.txt``, ``egress_sched-power-2.txt``); its totals
equal the power check's. Of the slice's 17.70 mW, the SRAMs draw 12.91 mW
(5.91 mW of Liberty power and the 7.0 mW estimates), the registers 2.84 mW,
the clock tree 1.31 mW and the rest 0.64 mW. All 11 SRAM clock pins of the
slice and both profile tables stand behind a clock gate, and 1,488 of the
slice's 4,060 registers (36.7%).

The power by unit is listed below beside release 1.1's (R24), in mW. A
unit's figure holds its SRAMs with their estimates. At the top, a slice
counts with its own run's power and the cells that the top adds on its
pins.

======================  ======  ======
Unit                    R23     R28
======================  ======  ======
slice ``state_rmw``     30.118  12.240
slice ``sel_tree``      2.168   2.162
slice ``pause_timer``   3.701   1.419
slice clock tree        1.397   1.312
slice ``refill_scan``   0.291   0.311
slice ``grant_out``     0.165   0.162
slice ``evt_intake``    0.067   0.076
slice ``ring_stop``     0.010   0.010
slice, layout cells     0.005   0.005
top, four slices        151.73  70.84
top ``profile_a``       5.438   3.152
top ``profile_b``       5.438   3.151
top clock trees         0.476   0.485
top ``timebase``        0.373   0.375
top ``pfc_intake``      0.264   0.272
top ``ring_master``     0.056   0.057
top ``ahb_crossing``    0.018   0.018
top ``ahb_slave``       0.018   0.017
top, layout cells       0.034   0.053
======================  ======  ======

The slice's ``state_rmw`` fell by 17.88 mW and its ``pause_timer`` by
2.28 mW, the top's profile tables by 2.29 mW each, and the slice's clock
tree by 0.085 mW. No other unit moved by more than 0.03 mW.

4. What was not run or is weak
==============================

The DRC deck ran on 36 of the slice's 81 windows and 92 of the top's 460, and
the markers in the rules that stock blocks also break (9 in the slice, 16 in
the top) were not judged. The savings rest on the SRAM models, which charge
their clock energy on every edge whatever the enables. Flat hold at SS fell
from +35.0 to +9.6 ps, on ``rst_n`` into the timebase's counter, and the
top's hold at SS from +37.1 to +14.6 ps, both on ``rst_n``.
