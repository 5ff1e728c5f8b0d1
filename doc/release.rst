=====================
Release Notes for 1.0
=====================

Release 1.0 of the egress scheduler ``egress_sched`` is tag ``v1.0`` on commit
014025e. It holds four copies of the hardened slice ``sched_slice`` and the top,
laid out in ASAP7 for 850 MHz, with the H-tree.

1. Sign-off
===========

The release was signed off by run R19, ``make signoff`` run once as one
command from a fresh clone of commit 014025e with an empty build folder, with the
slice's layout at six threads and the top's at four. It took 2,178 s (36.3 minutes) of wall
time. The verdicts of the sign-off command are listed below.

================  =========================================================================
Level             Verdict
================  =========================================================================
``sched_slice``   SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``egress_sched``  SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
================  =========================================================================

The project's own checks passed 43 of 43: scan shift through all 19 chains,
the four-state check after reset at RTL and netlist, flat timing across both
levels in both modes at SS and FF with insertion and skew, hold-fix area, SLVT
share, the sum of the two levels' IR drop and the scope of the clock-crossing
exceptions. The H-tree tap report passed at SS and FF. Every figure of the
run lay within 2% of the recorded ``runs/signoff.csv``. The figures are in
the README's table and in ``runs/r19_release_signoff.rst``.

2. Hand-off views
=================

``make handoff`` builds and collects the views below for both levels under
``build/handoff/``. The integration notes list every file.

- GDS of the block, with the slices merged in, and of the slice
- LEF abstracts of the block and the slice
- Liberty timing models of the block and the slice at SS, TT and FF
- final netlists and extracted parasitics (SPEF) of both levels
- constraints of both levels in the func and shift modes
- the H-tree tap report at SS and FF
- the pin orders of both levels, which are also committed under ``doc/``

3. Changes since the first sign-off
===================================

- The H-tree nets are routed first at 0.16 um and held while the rest is
  routed, and the tap spread is judged with 5% OCV and the common path
  removed (R16).
- Insertion and skew are defined once and computed by flat timing (R16).
- The clock-crossing exceptions run from the crossing's own registers (R15).
- Stage 3 starts a fresh deadline for a port whose offer comes back later than
  the loop of a lone queue, which took the worst re-grant from 13 to 9 cycles
  (R13, R17).
- The testbench checks the exact grant order and pause end against the
  reference model (R13).
- The block's own abstract and timing models are built, and the pin orders are
  committed and held by CI (R14).

4. Open items
=============

No target is missed, so ``signoff/pending`` holds no row. The open and weak
items are listed in the README, section 5. The main ones are the skew margin
(93.5 ps against 100 ps at SS), the re-grant interval, which a trial outside
the testbench took to exactly 10 cycles, and the estimates that rest on the
SRAMs' typical-only views and the requirement's SRAM power.
