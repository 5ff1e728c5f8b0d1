=============================================
R59 Release 1.5.1: Spare Grid, Routed Repair
=============================================

Release 1.5.1's slice failed the project's spare-cell check in run R58, and
its release pass had not been run. This run mended the slice's spare grid,
laid out both levels of the release again, and ran the sign-off command
with the release bars on them, one level at a time, in the working build.

1. Spare grid of the slice
==========================

The slice's spare grid had five by five points 14.86 um by 13.66 um apart.
On the west edge the pause memory and the configuration bank below it,
with their halos, form one blocked column about 20 um tall (y 39.1 to
58.8 um), more than a row pitch, so one row's point always lands on it. At
13.66 um that was the fourth row's point at y 50.6 um, in the column's
middle: it lay beyond the 7 um reach of both ends and was dropped. The
registers just above the pause memory were then served by ``spare_c19``,
whose cells legalization had spread 3.8 um west of its point:

.. code-block:: text

   FAIL spare_cells sched_slice (register distance)
     worst u_pause_timer.g_link\[5\].expiry_q\[4\]$_DFF_P_, 15.5 um from spare_c19

The registers keep their places when the spares join, since every other
cell is locked for their legalization, so grids could be judged on the
routed slice's register positions before a layout. With rows 14.3 um apart
the fourth row's point falls at y 52.6 um, within reach of the column's top,
and moves clear above the pause memory. Every grid point then holds a
cluster:

=======================  ================  ================
Slice spare grid         Run R58           Run R59
=======================  ================  ================
pitch, um                14.86 x 13.66     14.86 x 14.3
clusters                 24                25
spare share              2.09%             2.18%
worst register distance  15.5 um           14.3 um
=======================  ================  ================

The grid changed only in ``q8/sched_slice.settings.tcl`` (commit 8041426).
``sched_slice_q8_spares.png`` shows the clusters on the placed slice, made by
``scripts/spare_picture.py`` from the final DEF; ``c15`` is the cluster that
now stands above the pause memory, the upper of the two macros at the west
edge's top.
The slice's placement, tree and repair came out as before, and its flow
figures at the last stage are unchanged (SS setup +54.8 ps, FF hold
+12.5 ps).

2. DRC marker at the top
========================

The new slice views moved the top's repair, and the top's first release
pass failed its DRC check on one marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1033 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (178.17, 41.72) in egress_sched; stock blocks have none

The router had joined two M2 tracks through the input pin of
``rebuffer1454``, a BUFx8 in the top region, with two M1 vias 36 nm apart,
and the M1 between them widened the pin over the cell's own V0. The router's
own rules pass that pattern. Routing that net alone again left the
neighbouring inverter's pins without access; routing the nets of the
buffer and its two neighbours (``_3359_``, ``_3515_``) again took the pin
with one via and left no violation.

The top's repair on the routed database now routes again the nets of the
cells that the layout settings list (``eco_reroute_cells``), and the
eight-queue top lists those three (commit e25d5a4). The other releases list
none. Their final DEF, netlist and GDS came out byte for byte as before, so
their R58 sign-off runs stand for their layouts. The top's flow slack was
unchanged by the reroute (SS setup +61.1 ps, FF hold +11.3 ps).

3. Verdicts
===========

.. code-block:: text

   --release, commit 8041426:
   SIGNOFF PASS sched_slice_q8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL egress_sched_q8 (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
   --release, commit e25d5a4:
   SIGNOFF PASS egress_sched_q8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.5.1 is signed off with the release bars at both levels, on every
requirement but the re-grant limit. The slice took 12 minutes and the top
24, of which 22 were its DRC check. The recorded figures stood within 2%
(record check passed), so they were not renewed.

Excerpts: ``sched_slice_q8-signoff-4.txt``, ``egress_sched_q8-signoff-4.txt``
(the failed pass) and ``egress_sched_q8-signoff-5.txt``.

4. Figures
==========

Sign-off figures of release 1.5.1, with slack in ps (SS setup / worst hold
of the corners):

==========================  ================  ================
Figure                      Run R58           Run R59
==========================  ================  ================
slice setup / hold          +64.3 / +12.5     +64.1 / +11.6
top setup / hold            +64.6 / +15.9     +55.1 / +17.3
slice / top power, mW       16.30 / 72.74     16.30 / 72.73
slice wire length, um       106,413           106,384
mutants, slice              27/30, 17/20      27/30, 17/20
mutants, top                29/30, 19/20      29/30, 19/20
==========================  ================  ================

The project's own checks (``make q8-checks``) passed 58 of 58 items on the
sign-off runs' extraction (``own-checks-q8-3.txt``):

============================  ==================  ==================
Figure                        Run R58             Run R59
============================  ==================  ==================
items passed                  57 of 58            58 of 58
flat setup, SS                +64.1 ps            +63.9 ps
flat hold, SS / FF, ps        +38.5 / +12.5       +38.4 / +11.6
skew with OCV, SS / FF, ps    87.0 / 60.6         92.1 / 59.5
insertion, SS                 336.4 ps            337.2 ps
hold-fix area, slice / top    5.53 / 3.88%        5.53 / 4.69%
spare share, slice / top      2.09 / 2.98%        2.18 / 2.90%
tap spread, SS / FF           \-                  9.1 / 5.7 ps
============================  ==================  ==================

The flat skew rose by 5.1 ps to 92.1 ps against the 100 ps limit, with the
top's new repair; it is the release's smallest clock margin.

5. Hand-off
===========

``make handoff`` ran for the first time on the mended releases, each
release's collection in turn (``r13-handoff``, ``grade-handoff``,
``r2-handoff``, then ``q8-handoff`` after the sign-off runs): the block's
abstract and timing views of each corner, written one corner a session,
the pin-order checks of both levels against the committed tables, and the
collections under ``build/handoff``, ``build/handoff_1ghz``,
``build/handoff_q8`` and ``build/handoff_r2``. All four passed.

6. Trial of a stronger bench model
==================================

The mutants that survive in the mended logic (run R58, section 4) were
taken to follow from the bench model, which still set its conforming flag
from the enable that each grant, refill or write had read. A trial model
derived condition 2 in every cycle from the queue's present enable and the
sign of its token count, kept the count as a range where an enable was in
doubt (from a ``QUEUE_CONFIG`` write's address phase to 16 cycles after its
answer), and compared it at every grant. Its stimulus was that of the
committed benches. It passed all eight configurations' bench checks, with
the recorded grant rate, re-grant and pause figures unchanged, and its
runs took 15.9 to 26.2 s at releases 1.3.3, 1.4.2 and 1.5.1 and 40.0 s
(slice) and 42.9 s (top) at release 2.0.2 on loaded cores, where the
committed bench took 37.0 s beside it.

The exact mutants of the sign-off command's draw were built with the trial
bench and run by number in all twelve runs. Every one of them still passed:

====================  =======  ==================================================  ===============================================
Release               Mutant   Place                                               Why it lives
====================  =======  ==================================================  ===============================================
1.3.3, 1.5.1 slice    107      ``ahead_shaper`` load in ``refill_scan``            a requested visit always read a set enable, so
                                                                                   the refill's valid and write are unchanged
1.3.3 top             93       ``negative`` of slice 0, queue 19                   no run shapes that queue
1.3.3 top             96       ``negative`` of slice 3, queue 81                   no run shapes that queue
1.3.3, 2.0.2 top      114      enable copy of slice 0, queue 30                    no run loads that queue
1.5.1 slice           25       ``refill_hit`` of port 7, queue 5                   the queue carries unshaped traffic only
1.5.1 slice           99       ``negative`` of port 3, queue 2                     its frame comes after the enable is cleared
2.0.2 slice           97       ``negative`` of port 2, queue 14                    no run uses that queue
2.0.2 top             111      ``copy_pending`` of a ring stop at a core reset     no run has a shaped queue with traffic at the
                                                                                   offset of the last access before a reset
====================  =======  ==================================================  ===============================================

Applied by hand to a whole vector rather than one bit, the same mutants
but 107 and 111 fail the shaper or registers run, so the trial's check
works where a run drives the queue. The better test for these survivors is
stimulus on the named queues (shaped with a negative count, or loaded
before a core reset), not the model alone, and it was not written. The
trial was not committed: it kills none of the draw, and release 2.0.2's
bench has 3.3 s left under the 40 s limit (36.7 s in run R58). Mutant 107
rests on a reading of the RTL, not on a proof. Mutant 106 of release
1.5.1's top and release 1.4.2's numbers were not probed.
