==================
R03 Top Placement
==================

The top was floorplanned as the 5:1 strip of the plan with the four slices as
blocks, both profile tables in the top region and an M8 and M9 grid, and its
own cells were placed. The slice views were written from R02's placed slice,
before its clock tree, so the figures are estimates.

=========================  ==========================
Figure                     R03
=========================  ==========================
die                        441.882 x 93.420 um (4.73:1)
top region                 57.456 x 83.160 um
top region utilization     48.7% at floorplan
placed top cells           4,620 (606 um2)
setup WNS / TNS            -3.4 ps / -3.4 ps
=========================  ==========================

The only miss was ``scan_en`` into slice 0's ``scan_en`` pin, the farthest
slice from the east edge. Without setup repair WNS was -88 ps.

The top region came out 57 um wide from its contents rather than the plan's
80 um, because the top holds about 2,400 cells of its own against the plan's
11,000. With the plan's slice aspect the die is then 4.73:1. The slice's width
and height are therefore solved from the measured top region, so that the
die returns to 5:1.
