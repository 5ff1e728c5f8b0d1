=========================================
R22 Top with Flow Margins for Flat Timing
=========================================

Flat timing missed setup by 5.4 ps at SS in R21, on ``rst_n`` into the ring
master's response register (``r21_record.rst``). Commit b0e1e50 repairs the
top's setup to 30 ps after the tree and to 25 ps on global routes, in place
of 10 and 5 ps, because flat timing counts the die port budgets from the
whole block's mean clock arrival (326.0 ps at SS), which the slices' flops
set, and the top's constraints from the mean of the top's own registers
(309.0 ps). The top was laid out again at that commit at four threads on the
slice views of R21, which the commit does not touch, and signed off in one
whole run with ``--record``; the H-tree tap report and the project's own
checks followed.

1. Layout
=========

The flow's final worst setup slack at SS rose from +9.8 ps to +57.7 ps, hold
at FF from +11.1 to +12.3 ps. The ECO stage had nothing left to repair. The
layout was made twice, in a scratch clone and in the working folder, and the
two final DEFs are byte for byte the same. Global routing ended with 423
gcell edges over the adjusted capacity after the repair's reroute, all with
free tracks, against 584 in R21, and detailed routing with no violation.

2. Sign-off
===========

SIGNOFF PASS egress_sched with 29 checks; the record check does not judge a
run that writes the record. The excerpt is ``egress_sched-signoff-7.txt``.

=================================  ====================  ====================  ====================
Figure                             R19                   R21                   R22
=================================  ====================  ====================  ====================
setup, SS / FF                     +29.1 / +321.3 ps     +6.3 ps (SS)          +52.3 / +287.8 ps
hold, SS / FF                      +20.1 / +6.8 ps       +7.4 ps (FF)          +37.1 / +8.1 ps
standard-cell area                 842.4 um2             851.6 um2             851.6 um2
cells as placed                    6,964                 7,109                 7,133
wire                               129,575 um            133,358 um            133,977 um
power, workload at TT              164.13 mW             163.84 mW             163.84 mW
mutants, all / control             29/30, 20/20          29/30, 20/20          29/30, 20/20
=================================  ====================  ====================  ====================

The worst setup path at SS is still ``rst_n`` into the ring master's response
register, now at +52.3 ps. The top's rows of ``runs/signoff.csv`` were
written again; the slice's rows are R21's.

3. Own checks
=============

``make egress_sched-taps own-checks`` passed the tap report and all 43 own
checks (``egress_sched-taps-4.txt``, ``own-checks-4.txt``). The flat figures
are listed below beside R19's.

=================================  ====================  ====================
Figure                             R19                   R22
=================================  ====================  ====================
flat setup, SS / FF                +13.7 / +262.0 ps     +41.4 / +279.9 ps
flat hold, SS / FF                 +20.1 / +12.6 ps      +35.0 / +13.2 ps
insertion, SS                      359.2 ps              368.9 ps
core-domain skew, SS / FF          93.5 / 65.0 ps        89.4 / 61.2 ps
tap spread with OCV, SS / FF       11.1 / 7.0 ps         10.9 / 6.9 ps
H-tree after the root, SS          78.4 ps               76.7 ps
hold-fix area, slice / top         3.67% / 3.61%         3.72% / 3.52%
SLVT share, slice / top / block    1.3% / 12.2% / 2.1%   2.4% / 11.4% / 3.0%
static drop, VDD (sum)             2.16%                 2.16%
=================================  ====================  ====================

4. Not checked
==============

These runs used the working build folder. The release run rebuilds every
stage from an empty folder in a fresh clone.
