================================================
R27 Sign-off of Both Levels after the R26 Fixes
================================================

Both levels were laid out again at commit ce04795, which budgets the slice's
scan outputs for the crossing of the die and lets the top's hold repair take
the delay cells (``r26_gated_signoff.rst``). The slice was laid out at six
threads and the top at four, and each was signed off in one whole run with
``--record``, because the power figure and the slack moved far beyond the
record check's tolerance of release 1.1. The H-tree tap report, the
project's own checks and the power breakdown followed. The excerpts are
``sched_slice-signoff-9.txt``, ``egress_sched-signoff-9.txt``,
``own-checks-6.txt``, ``egress_sched-taps-6.txt``,
``sched_slice-power-2.txt`` and ``egress_sched-power-2.txt``.

1. Sign-off
===========

SIGNOFF PASS sched_slice with 28 checks and SIGNOFF PASS egress_sched with
29, the power goals included; the record check does not judge a run that
writes the record. ``runs/signoff.csv`` holds the figures of both runs.

=================================  ====================  ====================
Figure                             R23                   R27
=================================  ====================  ====================
power, slice                       37.921 mW             17.697 mW
power, block                       163.844 mW            78.424 mW
slice setup, SS / FF               +92.1 / +280.1 ps     +73.3 / +161.6 ps
slice hold, SS / FF                +35.0 / +14.0 ps      +36.6 / +13.6 ps
top setup, SS / FF                 +52.3 / +287.8 ps     +75.3 / +290.0 ps
top hold, SS / FF                  +37.1 / +8.1 ps       +14.6 / +8.7 ps
slice cells as placed              22,757                23,041
top cells as placed                7,133                 7,388
slice standard-cell area           3,257.2 um2           3,288.3 um2
top standard-cell area             851.6 um2             878.2 um2
global-route overflow, slice/top   4 / 423 edges         1 / 258 edges
static drop, slice / top, VDD      0.67% / 1.50%         0.29% / 0.70%
mutants, slice                     28/30, 19/20          28/30, 19/20
mutants, top                       29/30, 20/20          29/30, 20/20
=================================  ====================  ====================

The slice's setup at FF fell to +161.6 ps because its scan outputs now
carry 75% of the period at every corner. Its worst setup path at SS runs
from the operand register into a state bank's write data, and its scan
outputs have +74.6 ps. The top's worst setup path is ``rst_n`` into the
ring master's response register, as in release 1.1, and its worst hold
path at both corners ``rst_n`` into the PFC intake's pin register.

2. Own checks
=============

The tap report and all 43 own checks passed. The flat figures are listed
below beside release 1.1's.

=================================  ====================  ====================
Figure                             R23                   R27
=================================  ====================  ====================
flat setup, SS / FF                +41.4 / +279.9 ps     +54.1 / +285.6 ps
flat hold, SS / FF                 +35.0 / +13.2 ps      +9.6 / +12.4 ps
insertion, SS                      368.9 ps              377.6 ps
core-domain skew, SS / FF          89.4 / 61.2 ps        83.6 / 56.6 ps
tap spread with OCV, SS / FF       10.9 / 6.9 ps         10.6 / 6.7 ps
hold-fix area, slice / top         3.72% / 3.52%         4.05% / 5.45%
SLVT share, slice / top / block    2.4% / 11.4% / 3.0%   2.4% / 13.0% / 3.2%
static drop, VDD / VSS, summed     2.16% / 2.12%         0.99% / 0.97%
=================================  ====================  ====================

The worst flat setup path now runs from the end of slice 1's chain 2 to
``scan_out[6]``, with 54.1 ps to spare, against -9.9 ps in R26. The worst
flat hold path at SS runs from ``rst_n`` into the timebase's counter, with
9.6 ps to spare against 35.0 ps in release 1.1. The skew fell by 5.8 ps.

3. Power
========

The breakdown of the slice by class is listed below beside release 1.1's
(R24), in mW.

=============  ======  ======
Class          R23     R27
=============  ======  ======
SRAM           33.108  12.907
flop           2.842   2.842
clock tree     1.397   1.312
clock gate     0.018   0.053
combinational  0.263   0.269
repeater       0.256   0.264
hold fix       0.037   0.050
total          37.921  17.697
=============  ======  ======

The SRAMs' Liberty power fell from 26.11 to 5.91 mW per slice: 4.99 mW at
their clock pins, which now toggle only in the cycles that access them, and
0.90 mW of leakage. Of the 7.0 mW of SRAM estimates, which stay fixed, none
changed. All 11 SRAM clock pins of the slice and both profile tables at the
top stand behind a gate. The top's own cells draw 7.64 mW, of which 6.0 mW
are the profile tables' estimates and 0.26 mW their leakage, against
12.16 mW in release 1.1. The registers that hold while they are clocked
(R24, item 4) are unchanged: 2.17 mW per slice.
