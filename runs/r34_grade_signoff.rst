==============================================
R34 Speed Grade at 1.0 GHz: Spares and Sign-off
==============================================

The grade was laid out again with its own settings (``grade/*.settings.tcl``)
and its testbench patch, and both levels were signed off with ``signoff run
signoff/*_1ghz.toml --record`` into the copy's build folder, then checked by
the project's own checks in the copy (``make grade-checks``). Both levels
ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS sched_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egress_sched_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

1. Spares after the repair
==========================

In release 1.3 the slice's spares were laid after the tree, ahead of the
repair at global routing, and took sites beside the buffers that the repair
puts on the scan enable's gating paths (design review, finding J1). The
grade adds them after that repair (``spare_stage repair``). The slice's
setup at SS in the flow and at sign-off is listed below for the three ways.

=======================================  ==============  ================  ========
Spares                                   Flow, 9_final   Sign-off setup    Run
=======================================  ==============  ================  ========
after the tree, ahead of the repair      +28.2 ps        +45.0 ps          R33
after the repair at global routing       +26.9 ps        +44.7 ps          R34
none                                     +28.4 ps        +43.7 ps          R34
=======================================  ==============  ================  ========

At 1.0 GHz the spares cost the slice less than 1.5 ps either way. The
30 ps of release 1.3 did not recur, because the grade's synthesis and repair
place fewer and different buffers on the gating paths. The slice without
spares was laid out from the same tree database in a scratch copy with
``spare_stage none`` and timed by the sign-off command's slack check alone.

2. Sign-off figures
===================

The main figures of both levels are listed below, at SS unless a corner is
named.

=================================  ====================  ====================
Figure                             sched_slice_1ghz      egress_sched_1ghz
=================================  ====================  ====================
setup, SS / TT / FF                +44.7 / +99.5 /       +40.2 / +164.7 /
                                   +127.6 ps             +225.0 ps
hold, SS / FF                      +35.7 / +12.4 ps      +45.1 / +14.1 ps
workload power at TT               20.42 mW              90.51 mW (block)
IR drop                            0.34%                 0.81%
cells placed                       23,839                7,153
lines and branches covered         97.7% and 96.7%       98.1% and 97.5%
mutants caught, all and control    28/30, 19/20          29/30, 20/20
grant rate, re-grant, pause stop   4.0 G/s, 9, 5         4.0 G/s, 9, 5
=================================  ====================  ====================

The own checks passed 50 of 50 in the grade's copy: scan shift through all
4 slice and 19 top chains, the four-state reset checks, flat timing in both
modes at SS and FF, hold-fix area, SLVT share, IR sum, crossing exceptions,
spare cells, the revision read from the final netlists (1), the pause-timer
comparison and the tap report.

.. code-block:: text

   PASS flat_setup          func  SS +31.1 ps (u_slice1/u_pause_timer.g_link[7].expiry_q[3]$_DFF_P_/QN to scan_out[6])
   PASS flat_hold           func  FF +14.1 ps (u_slice2/u_pause_timer.g_link[6].expiry_q[3]$_DFF_P_/QN to ...expiry_q[3]$_DFF_P_/SI)
   PASS clock_skew          func  SS 87.2 ps (limit 100), nominal 57.0 ps
   PASS clock_insertion     func  SS 387.6 ps (limit 595)
   PASS slvt_share block          6.9% of cells (limit 25%), 7051 of 102509
   PASS ir_sum VDD  1.15% (limit 3%), sched_slice_1ghz 0.34% + egress_sched_1ghz 0.81%

Two own checks failed on their first run in the copy and were mended
before the release run: the IR sum looked the layout up by the copy's
shorter path, which the sign-off report names from the project's root, and
the power breakdown added the 850 MHz SRAM estimates, 1.26 mW short of the
slice's figure. Neither was a fault of the layout.
