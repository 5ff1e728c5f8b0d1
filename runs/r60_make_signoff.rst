=========================================
R60 Make Signoff from a Clean Checkout
=========================================

``make signoff`` ran as one command on a clean clone of commit e25d5a4,
with an empty build folder: every release synthesized and laid out from
the committed files, each level signed off with the release bars, the
project's own checks of each release, the proof of the re-grant bound and
its failing run on release 1.3.1's rules. It started at 22:24 UTC and
ended at 01:17 UTC, after 2 hours and 53 minutes. The project's continuous integration (``.ci/run``
with an empty ``HOME``) ran beside it on a clean clone of commit b2cb05e
and passed; the commits between e25d5a4 and b2cb05e change only documents
and files under ``runs/``.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS sched_slice_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_r13: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make r13-checks: 58 passed, 0 failed
   SIGNOFF PASS sched_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make grade-checks: 58 passed, 0 failed
   SIGNOFF PASS sched_slice_q8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_q8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make q8-checks: 58 passed, 0 failed
   SIGNOFF PASS sched_slice_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make r2-checks: 58 passed, 0 failed
   make r2-ring-spacing: every bench run BENCH PASS with the ring-spacing checker bound in
   make r2-ring-spacing-demo: ring_master_early 964 and ring_master_twice 920 errors of the checker
   make proof: 42 of 42 tasks PASS on release 2.0.2's RTL
   make proof-old: ready, refill, quiet, access, drops and drops_33 FAIL on release 1.3.1's rules, as they must
   make signoff: exit 0

Every level of releases 1.3.3, 1.4.2, 1.5.1 and 2.0.2 is signed off with
the release bars from a clean checkout, and the project's own checks
passed 58 of 58 items in each release. The proof's slowest task (quiet, on
release 1.3.1's rules) took 38 minutes.

2. Rebuilt layouts
==================

The layouts built from the empty folder match those of runs R58 and R59 in
the working build. The final DEF files of both levels of every release are
byte for byte the same, as are the top's GDS files. The slice's GDS files
differ only in the dates that the GDS merge writes into its library and
structure records: their other records are equal, in every release. The
sign-off figures came out as in runs R58 and R59:

Slack is in ps (SS setup / worst hold of the corners).

==========================  ================  ================  ================  ================
Figure                      Release 1.3.3     Release 1.4.2     Release 1.5.1     Release 2.0.2
==========================  ================  ================  ================  ================
slice setup / hold          +54.8 / +11.5     +24.6 / +13.4     +64.1 / +11.6     +51.3 / +3.4
top setup / hold            +69.4 / +18.8     +40.9 / +11.9     +55.1 / +17.3     +41.4 / +11.9
==========================  ================  ================  ================  ================

3. Not run
==========

CI was not run on the commit that adds this record, which changes only
documents and files under ``runs/``.
