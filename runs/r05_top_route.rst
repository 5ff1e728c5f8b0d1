==============================
R05 Top Clock Tree and Routing
==============================

The top was taken from its placed database through the scripted H-tree, its
own clock trees, routing, the ECO stage and the merged GDS, and the first
whole sign-off run was made on it. The slice was read through views that the
top's flow wrote from the routed slice database (``8_eco.odb``), because the
slice's own views were still those of its placement. The slice's GDS is its
own routed one. Sections 1 to 3 give the final database, after the grid change
of section 5 and after the top region took the shared width of 57 um.

1. H-tree
=========

The first trial used a BUFx16f root, BUFx12f branches and BUFx8 taps. The
delay after the root was 135.5 ps at the slow corner against the limit of
120 ps, because the 125 um trunk from the root to each branch gave the branch
input a slew of 147 ps::

    147.4   45.7 1258.5 ^ htree_branch_west/A (BUFx16f_ASAP7_75t_L)

The trunks were given a rule of double width and spacing, the cells were
raised to BUFx24, BUFx16f and BUFx12f, and the branch buffers were moved to
1 um below the slices' north edge. The tap report on the final database with
extracted parasitics gave the figures below.

=============================  ==========  ==========  ========
Figure                         SS          FF          Limit
=============================  ==========  ==========  ========
tap arrivals (ps)              131.7,      87.3,
                               130.7,      86.4,
                               117.7,      76.0,
                               118.0       76.2
tap spread                     14.0 ps     11.3 ps     15 ps
tap spread, derated            31.0 ps     22.2 ps     printed
after the root                 94.2 ps     66.8 ps     120 ps
H-tree                         131.7 ps    87.3 ps     260 ps
insertion                      378.5 ps    220.8 ps    595 ps
core-domain skew               60.9 ps     39.1 ps     100 ps
=============================  ==========  ==========  ========

The western taps arrive about 13 ps after the eastern ones. The router took
the western trunk from the root off its straight M6 line at x = 197 um and
down to y = 78 um over slice 1, about 137 um against 124 um for the eastern
one, and wrote both trunks at the least width (taper), not at the double width
of their rule. On the database before the region change the same trunks were
routed straight, and the spread was 6.4 ps. The tap report failed as it must
on a copy with the third tap cut down to a BUFx2 (16.8 ps of spread at SS).

2. Core branch
==============

Under the placed slice with a trial tree the slices' insertion was about
140 ps at SS. With the routed slice it is 246 ps at SS and 134 ps at FF, and
five BUFx4 delay cells brought the top's flip-flops to the slices' mean.

=============================  ==========  ==========
Mean arrival                   SS          FF
=============================  ==========  ==========
top flip-flops, no delay       224.8 ps    114.1 ps
top flip-flops, 5 cells        385.2 ps    191.9 ps
slices                         387.5 ps    187.0 ps
=============================  ==========  ==========

On the trial views, a loop that stopped on the slow gap alone left the top's
flip-flops 8.8 ps early at SS but 41.6 ps early at FF, so it now stops on the
mean of both gaps.

3. Routing
==========

The first detailed route, on slice views of the placed slice, ended with 263
violations at the slices' north and south pins. Slices 1 to 3 stood off the
0.048 um grid because the slice width is off it, so their pins missed the M5
tracks. The floorplan now snaps every slice origin down to that grid, and with
the routed slice's views the route ended clean.

The figures of each stage are listed below. Slack is the router's own figure
in ps (estimated parasitics up to global route, extracted after).

======================  ========  ========  ========  ========  ========  =======
Stage                   Setup SS  Hold SS   Setup FF  Hold FF   Hold      DRC
                                                                cells
======================  ========  ========  ========  ========  ========  =======
clock tree              -177.8    +34.8     +152.4    +10.1     221       \-
global route            -151.3    +38.7     +172.3    +9.9      311       \-
detailed route, ECO     -96.2     +38.3     +215.2    +9.6      5         0
======================  ========  ========  ========  ========  ========  =======

Global routing ended with 167 gcell edges over the adjusted capacity, all with
free tracks, and 0.3% of the die above 100% (tightest 107%). The ECO stage
added five hold buffers and routed them clean. Hold buffers total 537 cells
and 36.7 um2, 4.9% of the top's own standard-cell area of 754.8 um2. SLVT
cells are 16% of the top's.
The flow from the slice views to the GDS takes about two minutes at four
threads.

4. Sign-off
===========

The first whole sign-off run of the top, on the earlier grid of section 5,
ended as below. DRC (92 of 460 windows, 53,878 markers in rules that stock
blocks break too), LVS, routing, placement, macros, clocks, electrical, the
SDC checks and equivalence passed.

::

    FAIL  slack        35 of 36 items passed, 601 s
            fail setup/func/SS: -0.10726 ns (at least 0), scan_en to u_slice0/scan_en; 3 of 1742 endpoints miss, by 0.2129 ns in all
    FAIL  ir           0 of 2 items passed, 824 s
            fail drop/VDD: 3.7953 % (at most 2), 26.6 mV at u_slice0 (49.152, 45.222)
            fail drop/VSS: 3.4553 % (at most 2), 24.2 mV at u_slice1 (150.72, 45.223)
    FAIL  structure    4 of 6 items passed, 54 s
            fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": scan_out[16], scan_out[17], scan_out[18]
            fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[16], ahb_haddr[17], ahb_haddr[18], ahb_haddr[19], ahb_haddr[20] and 23 more
    FAIL  crossings    2 of 4 items passed, 709 s
            fail unlisted/func: 84 crossings with no [[crossing]] entry
    ERROR bench        0 of 1 items passed, 105 s
            error run: the bench does not build: %Error: tb/egress_sched_tb.sv:696:56: syntax error
    FAIL  gatesim      0 of 22 items passed, 885 s
    ERROR mutants      0 of 1 items passed, 886 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail sched_slice: build/signoff/sched_slice/report.json says FAIL
    ERROR goals        0 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL egress_sched (not signed off): 20 passed; failed: bench, mutants, gatesim, structure, crossings, ir, slack, levels, goals, record

Of these, the slack and the drop belong to this layout. The top's scan chains
(``scan_out[16]`` to ``[18]``) are not stitched yet, and the bench, the
crossing list and the unread AHB address bits belong to the RTL and the
configuration. The goals follow from the bench, and levels from the slice's
own run.

The only slack miss is ``scan_en`` in func mode into slices 0, 1 and 2. The
die gives it 470 ps after the mean arrival, and the slice's model asks for it
236 ps before the slice's clock pin. That leaves about 135 ps for up to 430 um
from the east edge to slice 0, where nine repeaters take 240 ps. It needs a
decision on the levels' budgets for ``scan_en`` (the slice's 0.5 of the period
outside), on the pin's edge, or on a registered scan enable near the slices.

5. Drop
=======

In the whole run each slice drew its own run's 38.1 mW, against the 25 mW of
the flow's estimate, and the drop reached 3.8%. The M8 and M9 straps were
widened from 1.6 um on a 9 um pitch to 2.0 um, the widest that the layers
allow, on a 6 um pitch. Doubling the M7 straps as well (5.76 um pitch) left
three router violations after the ECO stage's reroute, so M7 was kept. On the
new grid drc (79,700 stock markers) and lvs passed. The top region then took
the shared width of 57 um (56.976 um on the grid, against 57.456 um from its
contents), and the timing and layout groups were run once more on that final
database. The decks were not run again after that change.

======================  ====================  ====================
Figure                  M8, M9 1.6 um / 9 um  M8, M9 2.0 um / 6 um
======================  ====================  ====================
feed points VDD, VSS    38, 44                69, 66
drop VDD                3.80%                 1.41%
drop VSS                3.46%                 2.14%
setup WNS SS            -107 ps               -113 ps
hold WNS                +12.3 ps              +11.4 ps
======================  ====================  ====================

VSS still misses by 0.14% at slice 0, where the checkerboard puts a VDD bump
over the slice's middle and none of VSS::

    fail drop/VSS: 2.1417 % (at most 2), 15 mV at u_slice0 (50.31, 45.223)

6. Flat timing
==============

``scripts/flat_timing.tcl`` was run on the final netlists and parasitics of
both levels, in func mode. Hold on the paths between slices and between a
slice and the top meets at both corners.

======================  ==========  ==========
Figure                  SS          FF
======================  ==========  ==========
setup                   -68.0 ps    +234.1 ps
hold                    +27.1 ps    +10.6 ps
hold slice to slice     +314.1 ps   +145.1 ps
hold slice to top       +169.5 ps   +70.4 ps
insertion               394.1 ps    230.4 ps
skew, 17,029 flops      49.7 ps     33.4 ps
======================  ==========  ==========

The setup miss is again ``scan_en``, into a clock gate in slice 0.
