============================================
R23 Release 1.1 Sign-off from a Clean Clone
============================================

``make signoff`` was run once, as one command, in a fresh clone of commit
525354c with no build folder, as the release run is made. The Makefile pins
the slice's layout to six threads on CPUs 0 to 5 and the top's to four on
CPUs 8 to 11. The command synthesized and laid out both levels to GDS, ran
the sign-off command with the release bars (``--release``) on the slice and
then on the top, and then the H-tree tap report and the project's own
checks. It took 1,896 s (31.6 minutes) of wall time and ended with exit
status 0. ``make handoff`` followed in the same clone.

1. Verdicts
===========

The last line of each sign-off run is given below. The excerpts are
``sched_slice-signoff-8.txt`` and ``egress_sched-signoff-8.txt``, the own
checks ``own-checks-5.txt`` and the tap report ``egress_sched-taps-5.txt``.

.. code-block:: text

   SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   43 passed, 0 failed

The release bars allow no open item, and ``signoff/pending`` holds no row. The
record check compared every main figure with ``runs/signoff.csv``, which runs
R21 (slice) and R22 (top) wrote, and passed at both levels (17 and 18 items).
The synthesized netlists, the slice's final DEF and LEF abstract and the top's
placed and final DEF are byte for byte those of R21 and R22, and the own
checks and the tap report printed the same lines as in R22, so the layouts
repeat at the pinned thread counts.

2. Figures beside release 1.0
=============================

The main figures of R23 are listed below beside those of R19, the release run
of 1.0.

=======================================  ====================  ====================  ====================  ====================
Figure                                   sched_slice, R19      sched_slice, R23      egress_sched, R19     egress_sched, R23
=======================================  ====================  ====================  ====================  ====================
setup, SS / FF                           +58.9 / +270.1 ps     +92.1 / +280.1 ps     +29.1 / +321.3 ps     +52.3 / +287.8 ps
hold, SS / FF                            +33.3 / +12.6 ps      +35.0 / +14.0 ps      +20.1 / +6.8 ps       +37.1 / +8.1 ps
synthesized cells                        20,030                20,125                2,401                 2,413
cells as placed                          22,952                22,757                6,964                 7,133
standard-cell area                       3,277.8 um2           3,257.2 um2           842.4 um2             851.6 um2
wire                                     151,706 um            153,021 um            129,575 um            133,977 um
global-route overflow                    8 edges               4 edges               427 edges             423 edges
largest fanout of a net                  62 loads (count)      32 loads              not judged            32 loads
static drop, VDD / VSS                   0.66% / 0.67%         0.66% / 0.67%         1.50% / 1.45%         1.50% / 1.45%
mutants, all / control                   28/30, 19/20          28/30, 19/20          29/30, 20/20          29/30, 20/20
coverage, lines / branches               98.1% / 97.1%         98.1% / 97.1%         98.3% / 97.8%         98.3% / 97.8%
=======================================  ====================  ====================  ====================  ====================

R19's largest fanout is the count of ``r21_record.rst``, section 1; sign-off
did not judge fanout before release 1.1.

=======================================  ====================  ====================
Figure across both levels                R19                   R23
=======================================  ====================  ====================
cells as placed, block                   98,772                98,161
flat setup, SS / FF                      +13.7 / +262.0 ps     +41.4 / +279.9 ps
flat hold, SS / FF                       +20.1 / +12.6 ps      +35.0 / +13.2 ps
flat hold, slice to slice, SS / FF       +278.0 / +122.1 ps    +323.5 / +144.5 ps
flat hold, slice to top, SS / FF         +166.2 / +89.2 ps     +149.7 / +66.2 ps
insertion, SS                            359.2 ps              368.9 ps
core-domain skew, SS / FF                93.5 / 65.0 ps        89.4 / 61.2 ps
tap spread with OCV, SS / FF             11.1 / 7.0 ps         10.9 / 6.9 ps
tap spread, nominal, SS / FF             1.7 / 1.1 ps          1.6 / 1.2 ps
H-tree after the root, SS                78.4 ps               76.7 ps
hold-fix area, slice / top               3.67% / 3.61%         3.72% / 3.52%
SLVT share, slice / top / block          1.3% / 12.2% / 2.1%   2.4% / 11.4% / 3.0%
power, workload at TT                    164.1 mW              163.8 mW
=======================================  ====================  ====================

The testbench gives 3.4014 G grants/s, a worst re-grant of 9 cycles and a
pause stop of 5 cycles, as in R19.

3. Pins
=======

The hand-off compared both final layouts' pins with the committed tables:

.. code-block:: text

   pass  pins as in egress_sched_pins.txt  387 pins: 0 moved, 0 out of order, 0 missing, 0 extra
   pass  pins as in sched_slice_pins.txt  288 pins: 0 moved, 0 out of order, 0 missing, 0 extra

The tables hold the positions of release 1.0, and the slice's LEF abstract is
that of R21, whose 288 signal pins were compared with release 1.0's
(``r21_record.rst``, section 3). No pin moved in release 1.1.

4. Hand-off
===========

``make handoff`` rebuilt the block's LEF abstract and its timing models at
SS, TT and FF, one corner to a session, and collected the 23 views that the
integration notes list under ``build/handoff/``, in 12 s. The pictures
``egress_sched_final.png`` and ``sched_slice_final.png`` were drawn from this
run's final databases.

5. Failures and fixes
=====================

The run passed at its first attempt. The failure that came before it, flat
setup at SS in R21, is recorded in ``r21_record.rst`` and fixed by the top
flow's margins (``r22_top_margin.rst``).

6. Not checked
==============

The run read the locked limits from beside the clone, as the lock check
needs. The continuous-integration checks (``make ci``) are not part of
``make signoff`` and were run on their own.
