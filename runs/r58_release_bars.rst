=============================================
R58 Mended Releases: Release Bars
=============================================

The sign-off command ran on the layouts of run R57 (sources of commit
3d2903c; no later commit changed a source or constraint that a layout
reads, and the benches are those of commit 3e009c4), in the working build,
one run at a time:

1. both levels of releases 1.4.2 and 1.5.1 with every check and
   ``--record``, since their recorded figures were those of the layouts
   before the mends (wire length moved by up to 7.5%); the figures were
   committed as f0a740b;
2. then, from commit f0a740b, each level with the release bars
   (``--release``), in the order release 2.0.2, 1.3.3,
   1.4.2 and 1.5.1 (the last not finished, below).

The project's own checks ran beside the sign-off runs, as ``make signoff``
runs them, and the proof and its failing run on release 1.3.1's rules ran
on cores of their own. ``make signoff`` itself was not run as one command
from a clean checkout, and ``make handoff`` was not run.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS sched_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egress_sched_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sched_slice_q8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egress_sched_q8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   --release:
   SIGNOFF PASS sched_slice_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sched_slice_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_r13: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sched_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS egress_sched_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make proof: 42 of 42 tasks pass on release 2.0.2's RTL
   make proof-old: ready, refill, quiet, access, drops and drops_33 fail on release 1.3.1's rules, as they must

Releases 2.0.2, 1.3.3 and 1.4.2 are signed off with the release bars at
both levels. Release 1.5.1's release pass was started after them and
stopped unfinished for lack of time; it stays to be run. A level took 15 to 26 minutes with other work beside it.

Excerpts: ``sched_slice_1ghz-signoff-2.txt``, ``egress_sched_1ghz-signoff-3.txt``,
``sched_slice_q8-signoff-3.txt`` and ``egress_sched_q8-signoff-3.txt`` (the
record passes), ``sched_slice_r2-signoff-2.txt``, ``egress_sched_r2-signoff-2.txt``,
``sched_slice_r13-signoff-1.txt``, ``egress_sched_r13-signoff-1.txt``,
``sched_slice_1ghz-signoff-3.txt`` and ``egress_sched_1ghz-signoff-4.txt``
(the release passes).

2. Figures
==========

Sign-off figures, with slack in ps (SS setup / worst hold of the corners):

==========================  ================  ================  ================  ================
Figure                      Release 1.3.3     Release 1.4.2     Release 1.5.1     Release 2.0.2
==========================  ================  ================  ================  ================
slice setup / hold          +54.8 / +11.5     +24.6 / +13.4     +64.3 / +12.5     +51.3 / +3.4
top setup / hold            +69.4 / +18.8     +40.9 / +11.9     +64.6 / +15.9     +41.4 / +11.9
slice / top power, mW       17.65 / 78.15     20.39 / 90.38     16.30 / 72.74     16.71 / 74.39
slice cells synthesized     20,375            20,657            14,441            23,995
mutants, slice              28/30, 18/20      28/30, 18/20      27/30, 17/20      27/30, 18/20
mutants, top                29/30, 17/20      29/30, 18/20      29/30, 19/20      29/30, 18/20
lines / branches, slice     98.1 / 97.2%      97.7 / 96.7%      98.4 / 97.6%      98.3 / 97.5%
==========================  ================  ================  ================  ================

3. Own checks
=============

The own checks read the sign-off runs' export and extraction of each
level. Release 2.0.2's ran after its release pass; those of releases 1.3.3,
1.4.2 and 1.5.1 after their ``--record`` passes on the same layouts.

============================  ==================  ==================  ==================  ==================
Figure                        1.3.3               1.4.2               1.5.1               2.0.2
============================  ==================  ==================  ==================  ==================
items passed                  58 of 58            58 of 58            57 of 58            58 of 58
flat setup, SS                +49.9 ps            +41.9 ps            +64.1 ps            +25.1 ps
flat hold, SS / FF, ps        +35.8 / +13.4       +33.3 / +11.9       +38.5 / +12.5       +35.1 / +11.8
skew with OCV, SS / FF, ps    83.0 / 57.4         84.6 / 54.2         87.0 / 60.6         86.6 / 49.8
insertion, SS                 367.0 ps            380.1 ps            336.4 ps            362.0 ps
hold-fix area, slice / top    3.28 / 4.24%        3.76 / 2.62%        5.53 / 3.88%        2.84 / 3.14%
SLVT, slice / top / block     0.6 / 13.6 / 1.5%   5.3 / 16.8 / 6.1%   1.0 / 6.4 / 1.5%    0.9 / 11.4 / 1.6%
IR drop, VDD, both levels     0.99%               1.14%               1.22%               0.75%
spare share, slice / top      1.95 / 2.40%        1.90 / 2.61%        2.09 / 2.98%        2.20 / 3.00%
============================  ==================  ==================  ==================  ==================

The one failure is release 1.5.1's spare-cell check of the slice:
``u_pause_timer.g_link[5].expiry_q[4]`` lies 15.5 um from ``spare_c19``,
against 15 um (design specification, section 11.5). The clusters stand
where the grid and the macros put them, as before the mends, so the
register's new place made the miss. It stays as a failing check; ``make
signoff`` stops on it.

Release 2.0.2's skew of 86.6 ps differs from run R57's 97.2 ps on the same
layouts because R57's checks read the flow's own extraction, before any
sign-off run of those layouts existed; the check takes the sign-off run's
when its report holds the digest of the final DEF.

Own-check excerpts: ``own-checks-r13-1.txt``, ``own-checks-1ghz-3.txt``,
``own-checks-q8-2.txt`` and ``own-checks-r2-2.txt``.

4. Surviving mutants in the mended logic
=========================================

The mutants that survive in the logic of the mends are listed below. The
sign-off command draws the same mutants at each run of a configuration.

==========  =========  ==============================================================
Release     Level      Survivor
==========  =========  ==============================================================
1.3.3       slice      107: ``visit_next`` stuck at 1 as the condition that loads
                       ``ahead_shaper`` in ``refill_scan``
1.3.3       top        93, 96: ``refill_hit`` stuck at 0 or 1 as the condition that
                       loads ``negative`` in ``port_select``; 114: ``config_hit[14]``
                       inverted as the condition that loads ``queue_shaper``
1.4.2       slice      107, as in release 1.3.3
1.4.2       top        96 and 114, as in release 1.3.3
1.5.1       slice      25: ``refill_hit`` always set for one queue; 99:
                       ``refill_hit`` inverted for ``negative``; 107, as in 1.3.3
1.5.1       top        106: ``config_hit[6]`` inverted for ``queue_shaper``
2.0.2       slice      97: ``retire_hit[14]`` stuck at 1 as the condition that loads
                       ``negative``
2.0.2       top        111: a constant inverted in ``if (late_reset)`` of
                       ``ring_stop`` (``copy_pending``); 114, as in release 1.3.3
==========  =========  ==============================================================

Each of them changes the sign flag or the enable copy of one queue, or the
lookahead of one refill visit. The bench's reference model still sets its
conforming flag as the RTL did before the mends, so the workload runs do
not compare condition 2 at every grant, and the defect tests of run R56
watch only the queues that they configure. The better test is a model
that reads the present enable and the sign of each shaped queue's count at
every grant. It has not been written.
