=====================================================
R37 Eight-Queue Part: First Synthesis and Outline
=====================================================

The eight-queue part (release 1.5) was synthesized from its patched copy
(``make q8-synth``, ``flow/q8.mk``: the frozen sources with ``eco/rtl.patch``
and ``q8/rtl.patch``) with the 16-queue part's synthesis script and
constraints. The slice outline was then solved from the synthesized area and
checked by the slice's floorplan stage. Commit 27e8262 holds the result.

1. Synthesis
============

The slice came to 14,474 cells, 28% fewer than the 16-queue slice, inside the
plan's range of 14,000 to 17,000. The top does not depend on the parameter
and came to 2,434 cells.

==========================  ====================  ====================
Figure                      16 queues per port    8 queues per port
==========================  ====================  ====================
slice cells                 20,194                14,474
registers                   4,060                 3,036
area with the SRAMs, um2    3,284.3               2,522.1
SLVT cells                  \-                    219 (1.5%)
estimated setup slack       +5 ps                 +2 ps
top cells                   2,436                 2,434
==========================  ====================  ====================

.. code-block:: text

   Note: [FLOW-040] 14474 cells, 3036 of them registers, area 2522.1; the clock of 1176 ps is met
   with 2 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_sel_tree.stage3_port[2]$_DFF_P_/QN to
   u_sel_tree.precedes[2][3]$_SDFF_PP1_/D

2. Outline
==========

A first floorplan with a core estimated from the synthesized area read
1,966.7 um2 of cells and 52.7% utilization, because the floorplan counts
the scan flops that replace the plain ones. The outline was solved again
from that figure: the core needs (1,966.7 + 671.9) / 0.52 = 5,074 um2, and
the top region must hold 2,287.1 um2 (both profile tables with their halos
and the top's 380.8 um2 of cells) at 50% within the slice height. Of the
outlines on the row and site grid, the one nearest 5:1 is listed below
(design specification, section 11.2).

.. code-block:: text

   outline: cells 1966.7 um2, macros 671.9 um2, core 74.304 x 68.310 um, die 78.624 x 72.630 um, utilization 52.0%
   top region       63.024 x 72.630 um at x 175.248
   die             413.532 x 82.890 um, aspect 4.99

The die is 90.9% of the 16-queue die's height and 91.5% of its length, and
the slice 79% of the 16-queue slice's area, within the locked limits of
7,226 and 41,010 um2. The pin tables were generated for this outline
(``make q8-pin-tables``), and the slice and top floorplans took them, with
every die pin that faces a slice pin in line with it.
