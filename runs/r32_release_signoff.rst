=======================================================
R32 Releases 1.3 and 1.3.1 Sign-off from a Clean Clone
=======================================================

``make signoff`` was run once, as one command, in a fresh clone of commit
6fc3c7c with an empty build folder. The Makefile pins the slice's layout to
six threads on CPUs 0 to 5 and the top's to four on CPUs 8 to 11. The
command built release 1.3 of both levels to GDS, signed off the slice and
then the top with the release bars (``--release``), and ran the H-tree tap
report, the project's own checks and the power breakdown. It then made the
metal change of release 1.3.1 on the routed databases, synthesized the
patched RTL, signed off both levels' 1.3.1 configurations with the release
bars, and ran the tap report, the own checks and the power breakdown on the
1.3.1 layouts. It took 4,768 s (79.5 minutes) of wall time and ended with
exit status 0. ``make handoff`` followed in the same clone and took 13 s.

1. Verdicts
===========

The last line of each sign-off run is given below. The excerpts are
``sched_slice-signoff-11.txt``, ``egress_sched-signoff-11.txt``,
``sched_slice_eco-signoff-1.txt`` and ``egress_sched_eco-signoff-1.txt``,
the own checks ``own-checks-8.txt`` (1.3) and ``own-checks-eco-1.txt``
(1.3.1), and the tap report of 1.3.1 ``egress_sched-taps-8.txt``.

.. code-block:: text

   SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   50 passed, 0 failed
   SIGNOFF PASS sched_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_eco: 31 passed; not applicable: antenna, rebuilt, faults
   48 passed, 0 failed

The release bars allow no open item, and ``tb/pending`` does not exist. The
lock check found the locked limits and testbench unchanged in all four
configurations. The record check compared every main figure with
``runs/signoff.csv``, which runs R30 and R31 wrote, and passed in all four
(17, 18, 17 and 18 items). The frozen check of both 1.3.1 configurations
found no change of base layers, placement, pins, pin order, outline or
clock tree, and the goals held no cell added, removed, moved or resized.
The synthesized netlists and the final DEF of all four layouts are byte for
byte those of R30 and R31, so the layouts repeat at the pinned thread
counts. ``make handoff`` rebuilt the 23 views of release 1.3.1, and its
comparison of both final layouts' pins with the pin tables passed (387 and
288 pins, none moved).

2. Figures
==========

The main figures of both releases are listed below beside release 1.2 (run
R28). Release 1.3's own figures are discussed in run R30 and the change to
1.3.1 in run R31.

=====================================  ==================  ==================  ==================  ==================  ==================  ==================
Figure                                 slice 1.2           slice 1.3           slice 1.3.1         top 1.2             top 1.3             top 1.3.1
=====================================  ==================  ==================  ==================  ==================  ==================  ==================
workload power at TT                   17.70 mW            17.70 mW            17.70 mW            78.42 mW            78.32 mW            78.33 mW
setup, SS / FF                         +73.3 / +161.6 ps   +43.9 / +154.3 ps   +40.2 / +155.0 ps   +75.3 / +290.0 ps   +66.6 / +280.1 ps   +67.4 / +280.3 ps
hold, SS / FF                          +36.6 / +13.6 ps    +36.7 / +13.9 ps    +36.7 / +13.9 ps    +14.6 / +8.7 ps     +25.3 / +16.3 ps    +25.0 / +16.2 ps
cells as placed, with spares           23,041              23,505              23,505              7,388               7,229               7,229
spare cells                            0                   450                 450 (19 taken)      0                   176                 176
wire                                   150,229 um          150,381 um          150,970 um          136,211 um          121,683 um          121,718 um
static drop, VDD                       0.29%               0.29%               0.29%               0.70%               0.70%               0.70%
mutants, all / control                 28/30, 19/20        28/30, 19/20        28/30, 19/20        29/30, 20/20        29/30, 20/20        29/30, 20/20
=====================================  ==================  ==================  ==================  ==================  ==================  ==================

The own checks across both levels gave, for release 1.3 and 1.3.1:

=====================================  ====================  ====================
Figure                                 1.3                   1.3.1
=====================================  ====================  ====================
flat setup, SS / FF                    +43.0 / +258.0 ps     +54.1 / +261.9 ps
flat hold, SS / FF                     +23.3 / +13.9 ps      +22.2 / +13.9 ps
core-domain skew, SS / FF              84.1 / 58.3 ps        83.9 / 58.1 ps
insertion, SS                          376.9 ps              376.7 ps
tap spread with OCV, SS / FF           10.2 / 6.5 ps         10.2 / 6.5 ps
hold-fix area, slice / top             3.97% / 6.13%         3.97% / 6.13%
SLVT, slice / top / block              2.2 / 14.1 / 3.1%     2.2 / 14.1 / 3.1%
IR, VDD / VSS summed                   0.99% / 0.97%         0.99% / 0.97%
revision read from the netlists        0                     1
=====================================  ====================  ====================

The bench gives a grant rate of 3.4014 G/s, a re-grant of 9 cycles at worst
and a pause stop of 5 cycles in every configuration. The 1.3 checks add the
pause-timer comparison (four seeds, no mismatch), the 1.3.1 checks the layer
comparison, which found changes on M1 to M7 and V1 to V6 only.

3. Not run
==========

CI ran ``.ci/run`` on a clean clone of commit 55abd74, whose sources are
those of 6fc3c7c, while this run was going on, and passed in 1,069 s. The
frozen check and the layer comparison are the only evidence that 1.3.1
changes metal and vias alone; no mask data was prepared.
