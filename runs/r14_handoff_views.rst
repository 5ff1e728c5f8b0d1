================================
R14 Hand-off Views of the Block
================================

The block's own LEF abstract and its Liberty timing models at SS, TT and FF
were written from the final routed top database and its extracted parasitics,
with the slices timed by their own models. The pin orders of both levels were
written from the final layouts and committed, and CI now holds the top's
floorplan to the committed order. The work was done on the working tree after
commit d7548ae, on the databases that the flow had already built.

1. Abstract
===========

The router's abstract writer, asked to block every layer in use, blocks M1 to
M9 and the six threshold-voltage layers over a box that reaches 23 nm past the
outline at the south and north edges. It gives VDD and VSS the pin shapes of
the DEF, which are the M9 straps and stubs of 18 to 40 nm at the die edge on
M1, M2, M6 and M8. The abstract script rewrites both parts from the database,
so that the chip sees the M8 straps as pins and routes nothing on M1 to M7
over the block. The changes are listed below.

=======================  ==================================  ==================================
Part                     As written                          As handed off
=======================  ==================================  ==================================
signal pins              155 on M4 (west, east),             unchanged
                         232 on M5 (south, north)
obstructions             M1 to M9 and six implant layers,    M1 to M7, exactly the outline
                         0 to 452.034 x -0.023 to 90.743 um  (452.034 x 90.720 um)
VDD pins                 75 M9 straps, edge stubs on M1,     15 M8 and 75 M9 straps
                         M2, M6 and M8
VSS pins                 76 M9 straps, edge stubs on M1,     15 M8 and 76 M9 straps
                         M2, M6 and M8
=======================  ==================================  ==================================

The rewritten abstract was read back by the router as one block of
452.034 x 90.720 um with 389 pins.

2. Timing models
================

Each corner is written in a session of its own, because a session that holds
several corners gives every model the slow corner's clock-to-output. The
constraints are a copy of the functional ones in which the driving cell is
set on every input except the clock ports. With the router version in use,
the SS model written from the unchanged constraints was byte for byte the same
as the one written from the copy, so the clock driver does not enter the arcs
here. The copy is kept, since other versions have counted it. The writer warns
that it leaves out path exceptions with ``-to``::

    [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.

Of those exceptions, only the bound from ``scan_en`` to ``hclk`` reaches a
port, so the model's ``scan_en`` arcs towards the fabric clock may be tighter
than the block.

3. Models against flat timing
=============================

Each model was compared with flat timing across both levels at its corner.
The flat session read both final netlists, the slice's SPEF under each of the
four instances and the top's SPEF. The model session read a one-cell netlist
of the model. Both read the same functional constraints, with the port delays
counted from the clock edge at the pin rather than from the mean clock
arrival, so the block's whole clock insertion lands on the ports and only the
difference between the two columns matters. The worst slack of each group is
listed below in ps.

=========================================  =======  ========  =====  =======  ========  =====
Arc (worst port)                           SS flat  SS model  Diff.  FF flat  FF model  Diff.
=========================================  =======  ========  =====  =======  ========  =====
grant clock to output (grant_data[64])       -92.1     -93.2   -1.1   +240.4    +239.9   -0.5
grant clock to output (grant_valid[0])       -83.0     -84.2   -1.2   +247.1    +246.5   -0.6
event input setup (qm_evt_valid[3])         +480.7    +481.0   +0.3   +590.7    +590.9   +0.2
PFC input setup (pfc_data[3])               +711.8    +711.7   -0.1   +655.0    +654.9   -0.1
AHB input setup (ahb_hready)               +1759.8   +1760.1   +0.3  +1865.0   +1865.3   +0.3
grant hold at the output (grant_data[59])   +561.0    +560.9   -0.1   +297.1    +297.0   -0.1
event input hold (qm_evt_data[27])          -238.0    -238.4   -0.4   -160.8    -161.0   -0.2
PFC input hold (pfc_data[10])               -272.4    -272.6   -0.2   -168.3    -168.4   -0.1
AHB input hold (ahb_hwdata[1])               -49.8     -50.2   -0.4    -37.0     -37.4   -0.4
=========================================  =======  ========  =====  =======  ========  =====

The models agree with flat timing to within 1.2 ps. They are up to 0.3 ps
optimistic on input setup and up to 1.2 ps pessimistic on the grant outputs
and on hold. The model's delay arcs are written without the 5%
OCV derate, which the chip applies to the block as to any cell. With the
derate taken off the model's instance, the SS grant slack read 32 ps better
than flat timing (-59.9 ps), so the block must not be excluded from the
chip's derates.

4. Pin orders
=============

The pin orders of both levels were written from the final DEFs by the pin
order script and committed, with a first line that gives the command. They
hold 387 signal pins for the block (172 south, 60 north, 116 west, 39 east)
and 288 for the slice. The south and north pins of the block run in slice
order, 43 south pins and 8 credit pins for each slice. The floorplan, placed
and final DEFs of the top give the same order.

CI routes no slice, so the new ``egress_sched-pins`` target writes a slice
abstract and SS model from the placed slice and runs the top's floorplan from
them in a folder of its own. That abstract was byte for byte the same as the
one written from the routed slice, and the floorplan DEF was the same as the
flow's own. The comparison then passed::

    pass  pins as in egress_sched_pin_order.txt  387 pins: 0 moved, 0 out of order, 0 missing, 0 extra

The ``egress_sched-pins-demo`` target moves ``grant_valid[2]`` to 200.016 um
on that floorplan, and the comparison fails as it should::

    FAIL  pins as in egress_sched_pin_order.txt  387 pins: 1 moved, 42 out of order, 0 missing, 0 extra, first moved grant_valid[2] at south M5 200.016 um, committed south M5 316.716 um

The same comparison is part of ``egress_sched-check`` on the placed top, and
``make handoff`` runs it on the final DEF of each level before it collects the
committed orders.

5. Run times
============

The targets ran on two threads with the times below.

============================  ==========  ==================================================
Target                        Wall time   Work
============================  ==========  ==================================================
``egress_sched-views``        10 s        three sessions of about 3.3 s each
``egress_sched-pins``         15 s        slice views from placement 14 s, floorplan 1 s
``egress_sched-pins-demo``    16 s        the target above and the failing comparison
``handoff``                   2 s         checks and copies, after its prerequisites
============================  ==========  ==================================================

6. Not checked
==============

The TT models of both levels were not compared with flat timing, and the
models were not read by a chip-level flow. ``make handoff`` was run on the
layouts already built, with the tap report as the flow had last written it,
and not from a clean checkout. The top will be built again with a changed
clock tree, and its views, the comparison above and the pin check must then
be run again. The models rest on the typical-only SRAM views with their 10%
derate, so their arcs through SRAMs are estimates.
