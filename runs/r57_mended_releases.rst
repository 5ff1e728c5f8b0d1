=============================================
R57 Mended Releases: Layouts and Sign-off
=============================================

The mended RTL of commit 3d2903c was laid out at both levels of releases
1.3.3, 1.4.2, 1.5.1 and 2.0.2 in the working build (``make
release-layouts``), and the sign-off command ran with every check and
``--record`` on both levels of releases 1.3.3 and 2.0.2. The sign-off
command refuses ``--record`` together with ``--release``, and one pass of
each did not fit in the time left, so the release bars were not applied and
releases 1.4.2 and 1.5.1 were not run. The metal change of release 1.3.1 no
longer applies to the mended base layers (``eco: _09679_ feeds more than
u_grant_out.grant_count[0]``), so release 1.3.3 is laid out anew.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS sched_slice_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egress_sched_r13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sched_slice_r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egress_sched_r2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make proof: 42 of 42 tasks pass on release 2.0.2's RTL

The benches of these runs are those of commit 3d2903c. Commit 3e009c4 then
changed only how a failing defect test reports its error, which no passing
run sees; the grade's and the eight-queue part's failing cases were run
again with it and still fail as they must.

2. Figures
==========

=============================  ==================  ==================
Figure                         Release 1.3.3       Release 2.0.2
=============================  ==================  ==================
slice setup / hold, SS         +54.8 / +11.5 ps    +51.3 / +9.2 ps
top setup / hold, SS           +69.4 / +18.8 ps    +41.4 / +35.3 ps
slice cells synthesized        20,375              23,995
slice power / top power        17.65 / 78.15 mW    16.71 / 74.39 mW
mutants, slice                 28/30, 18/20        27/30, 18/20
mutants, top                   29/30, 17/20        29/30, 18/20
=============================  ==================  ==================

Layout summaries of the flow at its final stage, in ps (SS setup and hold):

=========  ==============  ==============
Release    Slice           Top
=========  ==============  ==============
1.3.3      +42.2 / +21.5   +30.9 / +21.9
1.4.2      +14.4 / +34.0   +24.0 / +36.9
1.5.1      +54.1 / +39.2   +61.1 / +10.6
2.0.2      +42.1 / +19.0   +47.4 / +29.6
=========  ==============  ==============

The project's own checks of release 2.0.2 ran on the same layouts before
the sign-off runs and passed, ``ir_sum`` aside, which needs the sign-off
reports: flat setup +33.9 ps and hold +33.3 / +12.0 ps, core-domain skew
97.2 / 62.6 ps against 100 ps, insertion 374.4 ps, hold-fix area 2.84% and
3.14%, SLVT 0.9%, 11.4% and 1.6%. The skew rose from 72.8 ps because the
top's latest clock pin, in profile table A, arrives 22 ps later than in
release 2.0.1.

3. What was not run
===================

The release bars, the sign-off runs of releases 1.4.2 and 1.5.1, the own
checks of releases 1.3.3, 1.4.2 and 1.5.1, the proof's failing run on
release 1.3.1's rules (run by itself before the layouts, where it failed as
it must), spare-cell and tap figures after the sign-off runs, and
``make handoff``. Slice mutant 97 of release 2.0.2 and 107 of release 1.3.3
survive in the mended logic and have no test yet.
