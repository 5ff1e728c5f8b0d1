===============================
R16 H-tree Wires and Tap Spread
===============================

The tap spread of run R12 (6.9 ps at SS) was nominal. With 5% OCV and the
common path to the root removed, as the specification now defines it, the
same database gave 18.4 ps at SS against the limit of 15 ps. Two causes
added up: the router had taken the western trunk 13 um off its straight line,
which made the western taps 6.9 ps late, and the trunks ran at the least
width, which left 89.7 ps of delay after the root for the derates to act on.

1. Cause
========

The trunk nets carried a rule of double width (0.064 um on M6 and M7), but
every trunk segment in the routed DEF was written ``TAPER``, at 0.032 um. The
kit's width table on M6 and M7 allows 0.032, 0.16, 0.288, 0.416 and 0.544 um
only, so no router can draw 0.064 um there. The trunks were also routed at
the same time as every other net, and the western one was bent around the
congestion over slice 1.

2. Fix
======

The rule is now 0.16 um wide with 0.072 um spacing, the next legal width and
the spacing that the width table asks for at that width. The route stage
routes the eight H-tree nets first, with every other signal net set special
for the moment, so that the routers see an empty die. The trunks then come
out straight on M6, with M7 only for the drops at the root and the branches.
Each H-tree net is then held while the rest is routed: its wire is set aside,
its shapes are copied as special wiring, which the routers keep clear of and
never route, and after detailed routing the copy is dropped and the wire is
given back. The ECO stage holds them the same way. The log of each stage
prints the held nets' wire by layer and width, which is unchanged from the
H-tree route to the final database::

    htree wire clk_root M7/0.16 5.856 M6/0.16 249.088 ...
    htree wire clk_west M7/0.16 3.584 M6/0.16 102.484 ...
    htree wire clk_east M7/0.16 3.584 M6/0.16 102.548 ...

The H-tree's wires are not drawn by hand. The kit's M4 and M6 tracks never
line up (48 and 64 nm from different offsets), so a via stack from a buffer's
M1 pin to an M6 trunk needs jogs that only the router's pin access gets
right. A trial that set the routed H-tree's wires to type FIXED and routed the
rest without holding them kept them too, but the notes on this machine record
the router moving FIXED wires in an ECO's reroute, so both stages hold them.

A first trial that routed the H-tree inside a layout that was then extracted
could not be used to balance the core branch either: the extractor refuses a
layout with open nets, and it counts special nets as open.

3. Results
==========

The table compares the database of run R11 with the layout built at this
commit from the same slice views. Figures are from the tap report on the
extracted final database and from flat timing across both levels.

=======================================  ===============  ===============
Figure                                   R11 (SS / FF)    R16 (SS / FF)
=======================================  ===============  ===============
tap spread, 5% OCV, common path removed  18.4 / 13.6 ps   10.8 / 6.8 ps
tap spread, nominal                      6.9 / 5.6 ps     1.6 / 1.1 ps
H-tree after the root, nominal           89.7 / 63.5 ps   76.6 / 48.3 ps
H-tree, ``clk`` pin to latest tap        127.5 / 84.1 ps  121.7 / 72.5 ps
insertion (flat timing)                  385.5 / 225.6    383.7 / 228.5 ps
core-domain skew (flat timing)           80.1 / 50.6 ps   81.3 / 60.5 ps
western and eastern trunk, M6            137 / 124 um     124.3 / 124.1 um
=======================================  ===============  ===============

The R11 column's tap spread with OCV and its insertion and skew are those of
the new definitions, measured again on that database. The tap report still
fails on the copy with the third tap cut to a BUFx2 (32.3 ps at SS and
17.7 ps at FF with OCV).

4. Core branch and hold
=======================

The clock tree stage adds delay cells to the core branch until the top's
flops arrive with the slices, on estimated wires. Those estimates price the
trunks far above their extracted delay (a slice's tap at 174.5 ps estimated
against 127.1 ps extracted, at SS late), so with the faster trunks the top's
flops ended up later than the slices than before. Flat timing then read
-1.8 ps of hold at FF from ``pfc_valid`` into ``u_pfc_intake.pin_valid``,
where the top alone read +8.5 ps, because flat timing counts the port budget
from the whole block's mean arrival.

A trial that balanced the core branch to the midpoint of the slices' trees
took out one of the four delay cells. It moved the top's own mean arrival
25 ps earlier, and with it the required time of every scan output, so the
western slices' ``scan_out[1]`` missed setup by 7.8 ps at the top. The
balance rule is therefore unchanged, and hold is repaired to 20 ps instead of
10 ps in the clock tree stage. On this commit's layout flat hold is +21.3 ps
at SS and +11.1 ps at FF, and the top alone has +29.2 ps of setup at SS and
+15.0 ps of hold at FF (flow extraction), with 235 hold cells from the clock
tree stage against 156.

5. Not checked
==============

The router's own check found no violation after the H-tree route, after the
detailed route and after the ECO. The sign-off decks' judgement of the wide
trunks is in the whole sign-off runs that follow (R18 and R19).
