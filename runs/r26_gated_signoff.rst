======================================
R26 First Sign-off with the SRAM Gates
======================================

Both levels were laid out at commit c0ea21e, the slice at six threads and
the top at four, and signed off in one whole run each with ``--record``. The
top's routing and ECO stages then still repaired with the delay cells and
the weakest drives, which its other stages bar; commit 2c3a8b9 bars them
there too, and the top was laid out again before its sign-off run. The
H-tree tap report and the project's own checks followed.

1. Sign-off
===========

SIGNOFF PASS sched_slice with 28 checks and SIGNOFF PASS egress_sched with
29; the record check does not judge a run that writes the record. The
workload power fell by more than half at both levels.

=================================  ====================  ====================
Figure                             R23                   R26
=================================  ====================  ====================
power, slice                       37.921 mW             17.778 mW
power, block                       163.844 mW            78.738 mW
slice setup, SS / hold, FF         +92.1 / +14.0 ps      +70.9 / +11.2 ps
top setup, SS / hold, FF           +52.3 / +8.1 ps       +36.2 / +13.4 ps
slice cells as placed              22,757                23,175
top cells as placed                7,133                 7,669
slice static drop, VDD             0.67%                 0.29%
top static drop, VDD               1.50%                 0.70%
mutants, slice                     28/30, 19/20          28/30, 19/20
=================================  ====================  ====================

The slice's SRAM Liberty power fell from 26.11 to 5.91 mW, and the top's
profile tables from 4.83 to 0.26 mW, their leakage alone, since the workload
never accesses them. Everything else stayed within 0.1 mW per level. The
same three slice mutants survive as in release 1.1. Mutant 11 now names the
read gate's enable of a state bank held at 1, which only clocks the bank in
every cycle again.

2. Own checks
=============

``make own-checks`` passed 42 of 43. Flat setup in func mode at SS failed by
9.9 ps, on the path from the last flop of slice 0's chain 2 to the die pin
``scan_out[2]``::

    371.3 ^ u_slice0/u_sel_tree.g_port[7].u_port_select.queue_class[13][2]$_DFFE_PP_/CLK
    484.8 v u_slice0/u_sel_tree.g_port[7].u_port_select.queue_class[13][2]$_DFFE_PP_/QN
    559.7 v u_slice0/load_slew3087/Y (BUFx2_ASAP7_75t_R)
    630.5 v u_slice0/output1234/Y (BUFx2_ASAP7_75t_R)
    870.0 v scan_out[2] (out)
     -9.9   slack (VIOLATED)

The chains are cut into equal shares of a serpentine over the slice, so a
chain ends wherever its share does. In this layout chain 2 ends at a flop
behind a class clock gate, clocked about 24 ps after the slice's mean
arrival and 65 um from its pin on the east edge, and two BUFx2 carry the bit
to the pin. The top then takes
240 ps to carry it across the die from the westernmost slice to the east
edge. The slice budgeted its scan outputs at 60% of the period, the die's
50% plus a tenth for the top's wiring, which leaves the top 118 ps for a
240 ps crossing. The slice met its own budget with 112 ps to spare, so its
repair left the two BUFx2.

The top's hold-fix cells grew from 421 (3.5% of its cell area) to 924
(8.3%), under the 10% limit. With the delay cells barred from every repair,
hold repair on the global routes used BUFx2 and BUFx4 chains, 633 and 291 of
them. The skew across the core domain was 83.9 ps at SS and insertion
382.9 ps, the slice-to-slice and slice-to-top hold held, and the IR sum
was 1.00% on VDD.

3. Fixes
========

- The slice's scan outputs are budgeted at 75% of the period, the die's 50%
  plus a quarter for the crossing, so that the slice's repair drives them
  (``constraints/sched_slice.sdc``, integration notes section 8).
- The top's hold repair on global routes takes the delay cells again, while
  setup and design repair keep them barred (``flow/egress_sched/route.tcl``
  and ``eco.tcl``).

A hold margin of 10 ps on the top's global routes, in place of 5, was tried
once: the worst hold path at FF, from ``pfc_valid`` into the PFC intake,
stayed at +6.1 ps in the flow, because it loses its margin only after
detailed routing, and global-route overflow rose from 258 to 497 edges. The
margin stays at 5 ps. The outcome of the fixes is run R27.
