==============================
Slice Back End, First Pass
==============================

The placed slice was taken through the clock tree, global and detailed
routing, the ECO stage and the final outputs with ``make slice``, and the
routed result went through its first full sign-off run. The die is
89.802 x 80.460 um, solved from the shared top region width of 57 um so that
the full strip stays at 5:1. Two runs of the flow decided something, and
both are recorded below with their fixes.

1. SRAM clock pins on the register tree
=======================================

The tree builder was kept off the SRAM clock pins, and each pin was first
hung on the nearest leaf net of the ungated tree. The registers of that
leaf then arrived late, because an SRAM clock pin loads 25 fF, which is
about as much as forty register clock pins. The clock path of one such
register after the tree read as follows.

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time
       38  71.4  107.4  59.9  291.5 ^ clkbuf_leaf_69_clk/Y (BUFx12f_ASAP7_75t_R)
               114.1   15.1  306.6 ^ u_sel_tree.g_port[1].u_port_select.request[6][7]/CLK

Each SRAM now gets a buffer of its own, fed from the net that feeds the
nearest leaf buffer, so that it sits at the depth of the registers around
it. The figures below are register arrivals at the slow corner, midway
between early and late, with estimated wires after the tree.

=========================  ==============  ===============
Figure                     SRAM on a leaf  own SRAM buffer
=========================  ==============  ===============
insertion (latest)         270.2 ps        246.7 ps
skew between registers     41.6 ps         18.2 ps
hold cells after repair    1,982           1,645
hold cell area share       4.8%            4.1%
=========================  ==============  ===============

2. Signal pins beside supply straps
===================================

The first detailed route stopped with 40 violations after 11 rounds and
5.5 minutes. All of them lay at the north and south die edges, at the
places where M5 supply straps ran out to the die edge beside a group of
M5 signal pins.

.. code-block:: text

   Violations left: 10 Metal Spacing on M5, 9 Min Area on M4, 8 Lef58EolKeepOut on M4, 8 Short on M5, ...
     12 at ( 13.18 80.38 ) - ( 13.54 80.46 ): more nets than tracks
     10 at ( 61.91 0.00 ) - ( 62.11 0.08 ): pins or wires hemmed in by obstructions or supply wires

Keeping the pins clear of the straps was tried first, but a contiguous pin
group of 65 pins (``profile_rsp_*``) no longer fitted between two straps.
The straps now stop at the core edge, which leaves the 2.16 um margin along
the die edge to the pins. The top's M6 straps still land on the slice's M5
straps over the core.

=========================  ===============  ================
Figure                     straps to edge   straps to core
=========================  ===============  ================
router violations          40               0
detailed route time        329 s            8 s
=========================  ===============  ================

3. Stage figures
================

The table below lists the figures of each stage of this pass, with supply
straps at a 5.4 um pitch. Setup and hold are given as worst slack in ps at
the slow (SS) and fast (FF) corner, and TNS was 0 at every stage after the
tree. Cells are counted without taps and fill.

==========  ======  =====  ========  ========  =======  =======  =========  ======
Stage       Cells   Util.  Setup SS  Setup FF  Hold SS  Hold FF  Skew SS    Time
==========  ======  =====  ========  ========  =======  =======  =========  ======
placement   21,098  58%    +108.4    \-        \-       \-       \-         10 s
tree        22,913  61%    +15.0     +275.9    +38.4    +15.0    18.2 ps    17 s
groute      23,087  61%    +36.2     +275.8    +41.6    +15.0    21.4 ps    14 s
route       23,087  61%    \-        \-        \-       \-       \-         12 s
final       23,087  61%    +45.3     +278.2    +38.4    +13.8    18.8 ps    7 s
==========  ======  =====  ========  ========  =======  =======  =========  ======

Placement and the tree are timed on estimated wires, the global route on its
routes, and the final stage on extracted parasitics. Hold cells take
151.1 um2, which is 4.6% of the standard-cell area. Insertion at the slow
corner is 241.6 ps at the latest register. Global routing ended with 2
tracks of overflow on 2 gcell edges, all of which still had free tracks,
and the detailed route ended with no violation. The ECO stage found no
miss on the extracted wires and left the routed database as it was.

4. Sign-off
===========

The first full sign-off run gave SIGNOFF FAIL with 23 checks passed. The
excerpt is in ``sched_slice-signoff-1.txt``. Its slack, clock and routing
figures agree with the flow's own, as the table below shows.

=========================  ==========  ==========
Figure                     flow        sign-off
=========================  ==========  ==========
setup slack, SS            +45.3 ps    +53.6 ps
hold slack, FF             +13.8 ps    +12.9 ps
clock latency              232.0 ps    231.0 ps
clock skew                 18.8 ps     18.7 ps
router violations          0           0
=========================  ==========  ==========

The failing items are listed below. Only the static IR drop belongs to the
layout, and the second pass takes it up.

=========  ============================================================
Check      Failing item and figure
=========  ============================================================
ir         drop/VDD 1.136% and drop/VSS 1.239% (limit 1.0%), both at
           the east state banks
structure  33 unread inputs (``profile_rsp_data[32]`` and up) not listed
           under ``[[allow]]``
design     ``fakeram_256x64`` instantiated in the listed RTL files but
           missing from ``macros``
mutants    63.3% caught (19 of 30), at least 85% needed
record     no row for the slice in ``runs/signoff.csv``
=========  ============================================================
