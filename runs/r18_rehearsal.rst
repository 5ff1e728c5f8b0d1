==========================================
R18 Whole Sign-off Runs Before the Release
==========================================

Both levels were built by the Makefile's stages at commit 6725749 plus the
flat timing report line of the next commit, in the working build folder, and
each was signed off in one whole run with ``--record``, the slice first. The
runs wrote the figures of ``runs/signoff.csv``, against which the release run
from a clean checkout (R19) is compared. The project's own checks and the
H-tree tap report were run on the same databases.

1. Sign-off
===========

Both runs gave SIGNOFF PASS, the slice with 28 checks and the top with 29.
The excerpts are ``sched_slice-signoff-5.txt`` and
``egress_sched-signoff-4.txt``. The main figures are listed below.

===========================  ==================  ==================
Figure                       sched_slice         egress_sched
===========================  ==================  ==================
setup, SS / FF               +58.9 / +270.1 ps   +29.1 ps (SS)
hold, SS / FF                +33.3 / +12.6 ps    +6.8 ps (FF)
synthesized cells            20,030              2,401
standard-cell area           3,277.8 um2         842.4 um2
wire                         151,706 um          129,575 um
power, workload at TT        37.99 mW            164.13 mW
mutants, all / control       28/30, 19/20        29/30, 20/20
===========================  ==================  ==================

2. Own checks
=============

``make egress_sched-taps own-checks`` passed all 43 checks on the sign-off
runs' exports and extractions. The tap spread with 5% OCV and the common path
removed is 11.1 ps at SS and 7.0 ps at FF (nominal 1.7 and 1.1 ps), flat hold
is +20.1 ps at SS and +12.6 ps at FF, insertion is 359.2 ps at SS, and the
skew across the core domain is 93.5 ps at SS against 100 ps. On the flow's own
extraction of the same layout the skew read 77.4 ps, so the sign-off
extraction adds about 16 ps to it, and this margin is the smallest of the
clock targets.

3. Not checked
==============

These runs used the working build folder, which held databases of earlier
sessions for the stages that did not change. The release run rebuilds every
stage from an empty folder.
