=============================================
R47 Release 2.0: First Layout and Closure
=============================================

Release 2.0 was laid out from its patched copy with the flow of the 850 MHz
part and the outline of the first synthesis (``make r2``). Both levels
routed without a violation at the first try. The settings that closed the
remaining misses stand in ``r2/sched_slice.settings.tcl`` and
``r2/egress_sched.settings.tcl``, and each is explained below by the class
of miss that it cured.

1. First layout
===============

The first layout kept every setting of release 1.3 but the outline, the
spares' joining after the repair and the top's north band, as in the
eight-queue part. Its figures are listed below.

==============================  ==================  ==================
Figure                          sched_slice         egress_sched
==============================  ==================  ==================
setup at placement, SS          +43.2 ps            \-
setup after the tree, SS        +34.5 ps            +6.1 ps
setup at global route, SS       +31.3 ps            +74.1 ps
hold at global route, FF        +15.0 ps            +16.3 ps
global-route overflow           0 edges             0 edges
detailed-route violations       0                   0
setup, flow, SS / FF            +46.6 / +146.9 ps   +58.9 / +274.1 ps
hold, flow, SS / FF             +33.8 / +14.3 ps    +45.2 / +14.5 ps
placed cells                    27,787              \-
hold cells                      3.1% of cell area   \-
tap spread, SS / FF             \-                  10.0 / 6.2 ps
==============================  ==================  ==================

The ECO stage found nothing to repair at either level in this or any later
run.

.. code-block:: text

   eco: 0 kinds of miss (setup or hold by corner, limits)
   PASS  slow   tap spread       10.0 ps, limit 15 ps
   PASS  fast   tap spread        6.2 ps, limit 15 ps

2. Global-route overflow in the slice
=====================================

The RTL changed four times after the first layout. The next netlist (23,756
cells) overflowed at global routing by one track on 11 M2 and M4 edges, at
x = 37 and 58 to 70 um in the middle of the slice, where the head-length
flops and their multiplexers stand. Every edge still had free tracks, and
the detailed route was clean.

.. code-block:: text

   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
   violation type: Horizontal congestion
        comment: capacity:13 usage:14 congestion:1
        bbox = (69.5400, 22.8000) - (70.1100, 23.3700) on Layer -

The core is 19 um wider than release 1.3's, so the cells were spread. At a
placement density of 0.60 4 edges were left and at 0.58 one. The placer
raises any target below 0.57, the cells' own share of the free area after
the scan swap. The density of 0.57 then left 0 to 3 edges from one netlist
to the next, so the router's reserve was lowered as well. The table below
gives the edges over capacity at global routing for the netlists that were
tried.

=======================  ===========  ===========  ===========  ===========
Slice cells (density)    25% reserve  15% reserve  12% reserve  10% reserve
=======================  ===========  ===========  ===========  ===========
23,756 (0.65)            11           \-           \-           \-
23,756 (0.60)            4            0            0            0
23,756 (0.58)            1            0            0            0
23,756 (0.57)            0            \-           0            0
23,816 (0.57)            3            0            \-           \-
23,836 (0.57)            \-           0            \-           \-
23,841 (0.57), final     \-           1            0            0
=======================  ===========  ===========  ===========  ===========

The release keeps a density of 0.57 and a reserve of 10%, and the detailed
route of every netlist stayed clean.

3. Spare reach
==============

The slice kept release 1.3's grid at first, 14.2 by 15.2 um from (7.1,
7.6) um, and the spread cells put the east edge's registers 17.4 um from the
last column. Columns in the middle of each seventh of the core reach every
point only within (14.92 + 15.2) / 2 = 15.06 um, which left 14.9 um to spare,
so the slice takes eight columns.

.. code-block:: text

   FAIL register distance      5963 registers within 15.0 um of a cluster centroid
        u_sel_tree.since\[6\]\[3\]$_SDFF_PP1_ is 17.4 um from spare_c27

The top's grid of release 1.3, 50 by 30 um from (0, 28) um, left the ring
master's registers 82.9 um from a cluster on the longer die. Rows from 20 um
as in the eight-queue part, with columns 45 um apart, reached 40.8 um, and
columns 46 um apart reached every register. The grids and their verdicts
are listed below.

=====  ============================================  ========  ======  ========  =======
Level  Grid                                          Clusters  Share   Farthest  Verdict
=====  ============================================  ========  ======  ========  =======
slice  6 by 5, 14.2 by 15.2 um                       35        1.91%   17.4 um   fail
slice  7 by 5, 14.92 by 15.2 um                      35        1.91%   14.9 um   pass
slice  8 by 5, 13.05 by 15.2 um                      40        2.18%   14.0 um   pass
top    50 by 30 um from (0, 28)                      21        2.12%   82.9 um   fail
top    45 by 30 um from (0, 20)                      29        3.08%   40.8 um   fail
top    46 by 30 um from (0, 20)                      30        3.33%   36.4 um   pass
=====  ============================================  ========  ======  ========  =======

The top's share is above 2% for the same reason as in the eight-queue part:
the reach of 40 um along a die of 528 um needs about 30 clusters for a top
of some 7,200 placed cells.

4. Setup at the top
===================

One netlist left the top 8.5 ps of setup at SS. The worst path runs from
``rst_n`` to the ring master's response register, and the hold repair after
the tree had put three buffers on the shared input net of ``rst_n``, which
took about 85 ps.

.. code-block:: text

   0.00    0.00   clock clk (rise edge)
   470.00  881.57 v input external delay
    31.54  938.41 v hold4950/Y (BUFx2_ASAP7_75t_R)
    28.87  967.28 v hold4951/Y (BUFx2_ASAP7_75t_R)
    24.94  992.22 v hold4952/Y (BUFx3_ASAP7_75t_SL)
           8.54   slack (MET)

The speed grade's hold options keep hold cells off paths within 30 ps of
setup after the tree and pad only the ends that miss at global routing.
The same slice then gave 23.8 ps, and the final layout 59.8 ps.

5. Final layout
===============

The final RTL (commit b080148, 23,909 slice cells as the sign-off command
counts them) was laid out with the settings above, 5 threads at each level.
Its flow figures are listed below, and both levels were then signed off
without the release bars and recorded (``--record``).

==============================  ==================  ==================
Figure                          sched_slice         egress_sched
==============================  ==================  ==================
global-route overflow           0 edges             0 edges
detailed-route violations       0                   0
setup, flow, SS / FF            +61.3 / +148.9 ps   +47.7 / +264.0 ps
hold, flow, SS / FF             +37.9 / +14.2 ps    +36.9 / +6.1 ps
placed cells                    28,100              7,530
spares                          600, 2.18%          240, 3.29%
tap spread, SS / FF             \-                  10.1 / 6.3 ps
==============================  ==================  ==================

The sign-off command measured the figures below on the same layouts.

==============================  ==================  ==================
Figure                          sched_slice         egress_sched
==============================  ==================  ==================
setup, SS / FF                  +75.4 / +166.1 ps   +52.1 / +245.1 ps
hold, SS / FF                   +35.9 / +13.8 ps    +45.7 / +8.8 ps
IR drop, VDD / VSS              0.21% / 0.21%       0.53% / 0.53%
workload power                  16.72 mW            74.40 mW
DRC and router violations       0                   0
verdict                         SIGNOFF OPEN        open levels check
==============================  ==================  ==================

.. code-block:: text

   FAIL  goals  die_area_um2: 8750.5 (at most 8300) [open: the locked ceiling of 8,300 um2 takes the plan's core estimate ...]
   SIGNOFF OPEN sched_slice_r2 (not signed off): 27 passed; open: goals
   OPEN  levels  sched_slice: build/r2/build/signoff/sched_slice/report.json says OPEN [open: listed at the block's level]

The slice's only open item is its die-area goal. The top's run also failed
its coverage and mutants checks, because the revision bench's two plusargs
stood as two runs and the one without ``+rules=1`` expected the rules field
to read 0; commit 4fc39ec puts them in one run, and the top's mutants check
then caught 29 of 30 and 20 of 20. The project's own checks passed on these
layouts, 57 of 57, with flat setup of +65.7 ps at SS and flat hold of
+8.8 ps at FF inside the PFC intake, the thinnest margin of the release.
