=============================================
R30 Release 1.3: Spare Cells and Revision 0
=============================================

Release 1.3 adds spare cells to both levels and the metal revision field
``BLOCK_INFO[19:16]``, which reads 0. Both levels were laid out from the
commits up to c0bdea5 with the Makefile's pinned thread counts, and signed
off with ``signoff run ... --record``, which renewed ``runs/signoff.csv``:
the slice's setup slack had moved by more than the record's 2% of the
period. Each run ended in SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS sched_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egress_sched: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

1. Spare cells
==============

Spares are laid once the clock tree is built and repaired, at the start of
the global-routing stage (slice) and of the routing stage (top), and
legalized into free sites with every other cell locked. The first trial laid
them after global placement in the slice. The legalization there moved the
neighbouring cells, and the tree that the builder then made had 43.3 ps of
skew at SS against 28.5 ps without spares, because three registers of the
refill scan ended one buffer deeper than the rest. Laying them after the
tree keeps the tree as it is (28.3 ps at the tree stage, 28.5 ps final).

The count, mix and grid are given in the design specification, section 6.3.
The spare check of ``scripts/spare_cells.py`` on the final layouts gave:

============================  ===================  ===================
Figure                        sched_slice          egress_sched
============================  ===================  ===================
clusters                      30                   22
cells in a cluster            15                   8
spares                        450                  176
placed cells without spares   23,055               7,053
spare share                   1.95%                2.50%
worst register to a cluster   14.5 um              38.9 um
reach stated                  15 um                40 um
============================  ===================  ===================

In the top the first grid (40 x 30 um) left the AHB registers in the 4 um
west strip 68 um from a cluster, because no grid point came within reach
of that strip. The grid of 50 x 30 um from the die's corner places columns
in both end strips, both channels and the middle region. The picture
``egress_sched_spares.png`` shows the top's clusters and
``sched_slice_spares.png`` the slice's, both drawn by
``make spare-pictures`` (``scripts/spare_picture.py``).

The spares cost the slice setup slack. A trial of the global-routing,
routing, repair and final stages from the same tree without spares ended
at +43.4 ps at SS in the flow, against +29.3 ps with them. The worst path
of both is the gating check of ``scan_en`` at a clock gate's test enable,
whose buffers the repair of global routes places, and the spares take
free sites beside them. Sign-off measured +43.9 ps, against +73.3 ps in
release 1.2 (run R28).

2. Revision field
=================

Synthesis keeps both tie cells of every revision bit, 8 in all, and the
read gate of each bit joins its tie-low cell. The first layouts left the
unread tie-high cells where the placer put cells without loads, up to
90 um from their gates, and then side by side with them in the top row of
the upper band. A trial of the metal change found no free track to reach
the tie-high pin there (one open, "more nets than tracks"). Both cells of a
bit now stand at least three rows inside the die's edge.

3. Figures beside release 1.2
=============================

The main figures are listed below beside those of run R28.

=======================================  ====================  ====================  ====================  ====================
Figure                                   sched_slice, R28      sched_slice, R30      egress_sched, R28     egress_sched, R30
=======================================  ====================  ====================  ====================  ====================
workload power at TT                     17.70 mW              17.70 mW              78.42 mW              78.32 mW
setup, SS / FF                           +73.3 / +161.6 ps     +43.9 / +154.3 ps     +75.3 / +290.0 ps     +66.6 / +280.1 ps
hold, SS / FF                            +36.6 / +13.6 ps      +36.7 / +13.9 ps      +14.6 / +8.7 ps       +25.3 / +16.3 ps
synthesized cells                        20,187                20,187                2,418                 2,436
cells as placed, with spares             23,041                23,505                7,388                 7,229
standard-cell area with spares           3,288.3 um2           3,343.1 um2           878.2 um2             878.9 um2
static drop, VDD                         0.29%                 0.29%                 0.70%                 0.70%
mutants, all / control                   28/30, 19/20          28/30, 19/20          29/30, 20/20          29/30, 20/20
coverage, lines / branches               98.1% / 97.1%         98.1% / 96.7%         98.3% / 97.8%         98.3% / 97.8%
=======================================  ====================  ====================  ====================  ====================

The top's synthesis gains 18 cells, among them the 8 revision tie cells.
Without its spares the top holds 7,053 placed cells against 7,388 in R28;
its placement differs from release 1.2's and its repairs added fewer cells.
The slice's branch coverage falls by one branch: the revision wrapper's
choice of tie cell (``VALUE[i] ? high : low``), whose other arm no setting
of release 1.3 takes, is listed in the slice's design files and counted
there.

4. Own checks
=============

The first run of the own checks on these layouts failed three of them, each
on the spares or the revision rather than on the design:

- The scan-shift check counted the 142 spare flops of the block as flops
  off the chains, and with them in its netlist copy the simulator ran the
  top's shift about 200 times slower (2,000 of 17,393 cycles in 90 s). The
  check now counts spare flops apart and leaves them out of the copy; the
  shift then takes 3 s.
- The four-state check of the RTL had no model of the revision's tie cells.
  It now reads the kit's simple cells.
- The power breakdown found no clock activity for the spare flops, whose
  clock is tied. Spares now form a class and a unit of their own, which
  draws under 0.001 mW at TT at either level.

After these fixes every own check of release 1.3 passed: scan shift through
all 19 chains, flat setup +43.0 / +258.0 ps and flat hold +23.3 / +13.9 ps
(SS / FF), core-domain skew 84.1 / 58.3 ps, insertion 376.9 ps, hold-fix
area 3.97% / 6.13%, SLVT 2.2% / 14.1% / 3.1%, IR 0.99% VDD and 0.97% VSS
summed, the spare cells of both levels, the revision (0) read from the
final netlists and the pause-timer comparison.
