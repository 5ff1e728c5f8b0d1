=================================================================
R38 Eight-Queue Part: First Layout, Top Congestion and Spare Grids
=================================================================

The eight-queue part was laid out from its patched copy with the flow and
settings of the 850 MHz part and the outline of run R37 (``make q8``). The
top's global-routing overflow of release 1.4 (design review, finding L6)
was then traced and cured in the part's floorplan, and the spare grids were
set for the part's outlines. The final settings stand in commit 9db272d.

1. First layout
===============

Both levels routed without a violation, and both were signed off with every
check passing except the record, which held no rows for the part yet, and
the top's levels check, which reads the slice's verdict.

==============================  ==================  ==================
Figure                          sched_slice         egress_sched
==============================  ==================  ==================
setup, flow, SS / FF            +49.4 / +166.2 ps   +50.3 / +287.7 ps
hold, flow, SS / FF             +43.3 / +13.2 ps    +29.7 / +15.1 ps
setup, sign-off, SS             +53.8 ps            +70.4 ps
hold, sign-off                  +13.2 ps            +16.4 ps
placed cells                    17,306              \-
hold cells                      4.8% of cell area   \-
global-route overflow           \-                  28 edges
tap spread, SS / FF             \-                  10.9 / 6.9 ps
workload power                  16.28 mW            72.66 mW
==============================  ==================  ==================

2. Top congestion
=================

The top of release 1.4 overflowed on 192 gcell edges at global routing and
that of release 1.3 on 131. Both were repeated from their databases, and
166 of 1.4's edges lie in the 5.3 um band along the north edge over slice 1,
mostly at x = 110 to 125 um and 160 to 190 um, with 16 more on M6 over
slice 1 next to the west channel. Every one of the 599 nets on those edges
(475 of 475 in release 1.3) has a pin on a cell that the placer put in that
band, where about 2,100 of the top's own cells and repair buffers stood, up
to 47% dense at the channel's mouth. The band is the only M2 and M4
corridor between the top region and the outer slices, because the slices
leave the top M6 and M7 alone over them, and the M6 straps and the H-tree's
west trunk take 16 of its 82 M6 tracks. The nets on 1.4's hot edges were
the profile links of table A to slices 0 and 1 (19% of crossings), scan
chains (17%), the ring to slice 0's west edge (16%), the timebase links
(15%) and the PFC links (12%). 1.4's placement put 620 cells in the west
channel against 400 in 1.3, which added the M6 overflow there, and other
placement seeds gave 131 to 244 edges in 1.3 and 182 to 192 in 1.4, so the
difference between the releases is placement variation around one cause.

The blockage of run R35 covered x = 96 to 125 um only, and the same cells
moved east along the band. ``north_band_blockage`` blocks the whole band
over each slice while the top is placed, with a window of 3 um on each side
of every north die pin for its port buffer, and removes the blockages before
the tree, so that the H-tree's taps, the repairs and the spares use the band
as before. The setting is off in releases 1.3.2 and 1.4.1, whose layouts do
not change, and on in the part. The overflow is counted at the end of global
routing.

===========================  ============  ===========  =====================
Top                          Without       With         Setup at global route
===========================  ============  ===========  =====================
release 1.4                  192 edges     0 edges      +22.0 to +49.7 ps
release 1.3                  131 edges     0 edges      +17.1 to +51.7 ps
eight-queue part, first      28 edges      1 edge       +15.3 to +42.2 ps
eight-queue part, final      \-            2 edges      +28.9 ps
===========================  ============  ===========  =====================

The rows of releases 1.3 and 1.4 are trials on copies. With the band free,
wirelength grew 3 to 11% and vias fell 12 to 19%, and the top's flops
arrive about 20 ps after the slices' mean at SS instead of within 8 ps,
because the tree stops at fewer delay cells on the core branch.

3. Spare grids
==============

The first layout kept the 16-queue grids. The slice then held 24 clusters
with registers up to 21.4 um from one, against the limit of 15 um, and the
top only 10 clusters, because the rows of its grid stood at 28, 58 and 88 um
and the part's die is 82.9 um high. The grids were set for the part's
outlines as listed below, with the spare check's verdict.

=====  ===========================================  ========  ======  ========  =======
Level  Grid                                         Clusters  Share   Farthest  Verdict
=====  ===========================================  ========  ======  ========  =======
slice  6 by 4, 12.38 by 17.08 um                    24        2.12%   21.4 um   fail
slice  5 by 5, 14.86 by 13.66 um, rows from 6.83    24        2.12%   15.1 um   fail
slice  5 by 5, rows from 8.5 um                     25        2.21%   15.8 um   fail
slice  5 by 5, rows from 7.5 um                     24        2.12%   14.2 um   pass
top    50 by 30 um from (0, 28)                     10        1.1%    \-        \-
top    50 by 30 um from (0, 20)                     23        2.56%   52.9 um   fail
top    50 by 30 um from (30, 20)                    20        2.20%   67.9 um   fail
top    45 by 30 um from (0, 20)                     26        3.00%   37.1 um   pass
top    45 by 60 um from (0, 20)                     20        2.21%   44.7 um   fail
top    45 by 40 um from (0, 20)                     16        1.78%   65.6 um   fail
=====  ===========================================  ========  ======  ========  =======

In the slice a grid point that falls on the pause memory moves up to 7 um
off it, and the point above it is dropped when the moved one comes within
half a pitch, which left the pause timers' registers in the north-west
corner furthest from a cluster. Rows from 7.5 um keep both points. In the
top the registers of the AHB slave lie at the die's west end and those of
the profile tables' east side near x = 235 um, so a column must stand at
the west edge and two in the region, and only a pitch of 45 um gives both
with the region 21 um further west than in the 16-queue die. The top's
spares are therefore 3.0% of its placed cells, above the 2.5% of the
16-queue top.

4. Final layout
===============

The part's final layout, with the band kept free and both grids set, is
the one that run R43 signed off. Its flow figures are listed below.

==============================  ==================  ==================
Figure                          sched_slice         egress_sched
==============================  ==================  ==================
setup, flow, SS / FF            +50.4 / +165.9 ps   +51.6 / +309.6 ps
hold, flow, SS / FF             +43.2 / +13.1 ps    +51.0 / +15.6 ps
global-route overflow           4 edges             2 edges
tap spread, SS                  \-                  9.5 ps
==============================  ==================  ==================

Scan shift, IR drop and equivalence were not run on the trials of section 2.
