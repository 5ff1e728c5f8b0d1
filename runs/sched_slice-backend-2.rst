==============================
Slice Back End, Supply Straps
==============================

The first full sign-off run of the routed slice failed its static IR drop,
the only layout check that it failed. The grid was changed and the slice
was rebuilt from the floorplan with ``make slice``, then signed off again
with ``--record``.

1. Cause
========

The drop lay at the SRAMs and nowhere else. The worst standard cell lost
0.2% of the supply, while every SRAM lost between 0.8% and 1.24%.

.. code-block:: text

   fail drop/VDD: 1.1357 % (at most 1), 7.95 mV at u_state_rmw.g_state_bank[3].u_state_bank.u_macro (84.602, 30.384)
   fail drop/VSS: 1.2389 % (at most 1), 8.67 mV at u_state_rmw.g_state_bank[2].u_state_bank.u_macro (84.602, 9.936)

An SRAM draws its estimated 1.0 mW at the middle of its M4 supply bars,
which are 0.096 um wide. The M5 straps stood 5.4 um apart, so the nearest
strap crossed an east state bank 1.1 um from its middle and crossed the
west ones 2.7 um from theirs. That run of M4 bar carried the whole SRAM
current and gave most of the 8 mV.

2. Fix
======

The strap pitch was halved to 2.7 um, so that a strap pair crosses every
SRAM within about 1.1 um of its middle, and on both sides of it where the
SRAM is wide. The supply straps now take about 12% of the M5 tracks instead
of 6%. The figures before and after are given below, from sign-off.

=========================  ==============  ==============
Figure                     5.4 um pitch    2.7 um pitch
=========================  ==============  ==============
IR drop, worst rail        1.239%          0.671%
IR drop, worst rail        8.67 mV         4.70 mV
setup slack, SS            +53.6 ps        +87.6 ps
hold slack, FF             +12.9 ps        +11.1 ps
clock latency              231.0 ps        220.4 ps
clock skew                 18.7 ps         28.5 ps
port skew                  9.7 ps          17.6 ps
utilization                61.5%           61.1%
wire length                154,230 um      152,593 um
router violations          0               0
=========================  ==============  ==============

The tree came out with more skew on the new grid, still well inside the
slice's 50 ps. Global routing ended with 2 tracks of overflow on 2 gcell
edges that still had free tracks, and the detailed route needed 9 rounds to
reach no violation.

3. Stage figures
================

The table below lists the figures of each stage of the rebuilt slice. Setup
and hold are worst slack in ps at the slow (SS) and fast (FF) corner, and
TNS was 0 at every stage after the tree. Skew and insertion are register
arrivals at SS, midway between early and late. Cells are counted without
taps and fill.

==========  ======  =====  ========  ========  =======  =======  =========  =========  ====
Stage       Cells   Util.  Setup SS  Setup FF  Hold SS  Hold FF  Insertion  Skew SS    Time
==========  ======  =====  ========  ========  =======  =======  =========  =========  ====
placement   21,080  58%    +105.4    \-        \-       \-       \-         \-         16 s
tree        22,793  61%    +81.6     +267.5    +35.6    +15.0    242.0 ps   26.3 ps    22 s
groute      22,974  61%    +63.8     +260.3    +35.2    +15.1    251.6 ps   28.8 ps    15 s
route       22,974  61%    \-        \-        \-       \-       \-         \-         13 s
final       22,974  61%    +75.3     +273.8    +35.2    +11.8    239.5 ps   28.9 ps    8 s
==========  ======  =====  ========  ========  =======  =======  =========  =========  ====

Hold cells number 1,799 and take 143.4 um2, which is 4.4% of the
standard-cell area. The ECO stage found no miss on the extracted wires.
``make slice`` takes about two minutes from synthesis to the GDS, views
and picture.

4. Sign-off
===========

The run gave SIGNOFF FAIL with 22 checks passed, and every layout check
passed (placement, grid, routing, drc, lvs, slack, clocks, electrical, ir).
The excerpt is in ``sched_slice-signoff-2.txt``. The failing items below
come from the design description, the RTL and the testbench, and none of
them moved with the layout.

=========  ============================================================
Check      Failing item and figure
=========  ============================================================
design     ``fakeram_256x64`` instantiated in the listed RTL files but
           missing from ``macros``
structure  33 unread inputs (``profile_rsp_data[32]`` and up) not listed
           under ``[[allow]]``
gatesim    ``test=shaper`` fails on the synthesized and the final
           netlist at cycle 5213 (a class 1 grant while a class 3 queue
           was eligible)
coverage   the same ``test=shaper`` run fails on the RTL
mutants    70% caught (21 of 30), at least 85% needed
=========  ============================================================

The testbench and its model were edited while this run was under way, so
the shaper failure was not reproduced on a fixed testbench. Flat timing
with the top and the slice's scan shift were not run here.
