=============================================
R49 Release Run with Release 2.0
=============================================

``make signoff`` was run once from a fresh clone of commit cd5f658 with an
empty build folder. It took 5,021 s and exited 2, because release 2.0's own
checks failed one item; release 2.0's verdict line was not reached.

1. Verdicts
===========

==========================  =====================================================
Configuration               Verdict with the release bars
==========================  =====================================================
sched_slice, egress_sched   SIGNOFF PASS (release 1.3)
sched_slice_eco, _eco top   SIGNOFF PASS (release 1.3.2)
sched_slice_1ghz, top       SIGNOFF PASS (release 1.4.1)
sched_slice_q8, top         SIGNOFF PASS (release 1.5)
sched_slice_r2              SIGNOFF FAIL: goals (die area 8,750.5 > 8,300, listed)
egress_sched_r2             SIGNOFF FAIL: levels (the slice's run did not pass)
==========================  =====================================================

The own checks passed 58, 56, 58 and 58 of their items for releases 1.3,
1.3.2, 1.4.1 and 1.5, and 57 of 58 for release 2.0. The proof passed all 42
tasks and the same properties failed on release 1.3.1's rules.

.. code-block:: text

   SIGNOFF FAIL sched_slice_r2 (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL egress_sched_r2 (not signed off): 29 passed; failed: levels
   FAIL clock_skew          func  SS 108.5 ps (limit 100), nominal 77.6 ps, latest 404.7 ps at
        u_slice1/u_state_rmw.g_buffer[0].refill_tokens_q[7]$_DFF_P_/CLK, earliest 290.5 ps at
        u_pfc_intake.g_slice[0].first_data[2]$_SDFF_PP0_/CLK
   57 passed, 1 failed

2. Skew of release 2.0
======================

The slice's synthesis and placement came out byte for byte as in run R47's
working build, but its clock tree did not: run R47's layout had an
insertion of 212.6 ps at SS after the tree stage, the release run 265.0 ps,
from the same placement. The working build had been laid out again with 8
threads, and the release run uses 5, so the tree differs with the thread
count. The top, balanced against the slice's views, then left 108.5 ps of
skew between its own earliest registers and the slices' latest, against
88.1 ps on run R47's layout. Sign-off's own figures of both levels equal
run R47's. The miss is listed in ``tb/pending`` (row ``skew-r2``); the top's
tree must be balanced again against the release layout of the slice.
