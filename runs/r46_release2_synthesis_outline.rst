=============================================
R46 Release 2.0: First Synthesis and Outline
=============================================

Release 2.0 was synthesized from its patched copy (``make r2-synth``,
``flow/r2.mk``: the frozen sources with ``eco/rtl.patch`` and
``r2/rtl.patch``) with the 850 MHz part's synthesis script and constraints.
The slice outline was then solved from the synthesized area at 52% starting
utilization and release 1.3's core height, and checked by the slice's
floorplan stage.

1. Synthesis
============

The head lengths in flip-flops added 3,522 cells and 1,727 registers to the
slice, close to the plan's estimate of about 3,000 cells. The top changes
only in the selection rules field of ``BLOCK_INFO``. The table below sets the
first synthesis beside release 1.3.1's sources, synthesized in the same copy.

==========================  ====================  ====================
Figure                      Release 1.3.1         Release 2.0
==========================  ====================  ====================
slice cells                 20,267                23,789
registers                   4,060                 5,787
area with the SRAMs, um2    3,285.2               4,017.3
floorplan cell area, um2    2,729.8               3,461.9
SLVT cells                  344 (1.7%)            412 (1.7%)
estimated setup slack       +2 ps                 +1 ps
top cells                   2,439                 2,443
==========================  ====================  ====================

.. code-block:: text

   Note: [FLOW-040] 23789 cells, 5787 of them registers, area 4017.3; the clock of 1176 ps is met
   with 1 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_pause_timer.event_data[6]$_DFF_P_/QN to
   u_pause_timer.u_expiry.u_macro/wd_in[27]

Later versions of the RTL patch came to 23,756 to 23,916 cells, with the
estimated slack between +1 and +6 ps; the final RTL (commit b080148) counts
23,909 cells as the sign-off command counts them. The worst estimated path of the later
versions runs from stage 2's class request to ``candidate_length``.

2. Outline
==========

The slice keeps release 1.3's core height of 76.140 um, so only its width
is solved. The floorplan read 3,461.9 um2 of cells and 671.9 um2 of SRAMs,
and the core needs (3,461.9 + 671.9) / 0.52 / 76.14 = 104.41 um, which is
rounded up to 1,934 sites. The top region keeps its width, because the slice
height does not change. The outlines that follow are listed below.

.. code-block:: text

   outline: cells 3461.9 um2, macros 671.9 um2, core 104.436 x 76.140 um, die 108.756 x 80.460 um, utilization 52.0%
   top region       56.976 x 80.460 um at x 235.476
   die             527.904 x 90.720 um, aspect 5.82

The table below compares the outlines with the plan's estimate and the
locked ceilings of release 2.0.

=================  =====================  ======================  ==========  ===========
Level              Plan                   Solved                  Area, um2   Ceiling
=================  =====================  ======================  ==========  ===========
slice core         about 104 x 76.1 um    104.436 x 76.140 um     7,951.8     \-
slice die          \-                     108.756 x 80.460 um     8,750.5     8,300
die                about 525 x 90.7 um    527.904 x 90.720 um     47,891.4    50,000
=================  =====================  ======================  ==========  ===========

The slice's die area is 5.4% above its ceiling. The ceiling of 8,300 um2 was
taken from the plan's core of about 104 x 76.1 um, while the figure that it
bounds is the slice's die, which adds the core margin of 2.16 um on each
side. The outline was not cut to fit, because the starting utilization and
the height are fixed, so the slice fails its die-area goal until the locked
limit is set to the solved outline.

3. Pin tables
=============

The pin tables were generated for this outline (``make r2-pin-tables``): 288
slice pins and 387 die pins on the same edges in the same order as in the
16-queue part. Every die pin that faces a slice pin stands in line with it,
and the slice and top floorplans took both tables. The floorplan's failing
cases for an off-grid pin and a shared track name the new position of
``qm_evt_data[3]`` (51.228 um) in ``tests/cases/r2/``.
