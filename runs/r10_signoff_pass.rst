=====================================
R10 to R12 Sign-off at Both Levels
=====================================

The slice was signed off again once its unread profile valid bit was listed
(R09), and the top after it, since the top's levels check reads the slice's
run. Both whole runs ran with ``--record`` on the layouts that the Makefile's
stages built from the frozen RTL (commit 7b70a80). The project's own checks
and the H-tree tap report followed on the same layouts.

.. code-block:: text

   SIGNOFF PASS sched_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS egress_sched: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   35 passed, 0 failed

The figures that decide the targets of the requirements are listed below.

==================================  =====================  =====================
Figure                              Slow corner (SS)       Fast corner (FF)
==================================  =====================  =====================
slice setup / hold slack            +87.6 / +33.6 ps       +270.4 / +11.1 ps
top setup / hold slack              +84.1 / +15.1 ps       +281.7 / +6.4 ps
flat setup / hold, func             +47.2 / +7.6 ps        +276.2 / +6.3 ps
flat hold, slice to slice           +304.7 ps              +141.0 ps
flat hold, slice to top             +115.4 ps              +51.7 ps
tap spread (derated, printed)       6.9 ps (24.0 ps)       5.6 ps (16.4 ps)
H-tree after the root               89.7 ps                63.5 ps
insertion to any flop               369.8 ps               215.9 ps
core-domain skew                    52.6 ps                32.8 ps
==================================  =====================  =====================

Hold-fix cells take 4.37% of the slice's standard-cell area and 4.92% of the
top's. SLVT cells are 1.7% of the slice, 12.6% of the top and 2.5% of the
block. The static drop is 0.66% (VDD) and 0.67% (VSS) in the slice and 1.50%
and 1.45% in the top, 2.16% and 2.12% together against 3%. The scan shift
simulation shifted all 19 chains (17,137 flops) and no output was unknown
after reset in the RTL or the synthesized netlist.

These figures rest on typical-only SRAM timing views with a 10% derate and
on the requirement's SRAM power estimates, so the paths through SRAMs and the
drop are estimates. The DRC deck ran on 36 of the slice's 81 windows and 92
of the top's 460, and markers of rules that stock blocks also break were not
judged. ``make signoff`` has not yet been run as one command from a clean
checkout; these runs used the databases that its stages had built.
