=======================================
R01 Slice Synthesis at 16 Queues a Port
=======================================

The first synthesis of ``sched_slice`` ran at ``QUEUES_PER_PORT = 16`` with the
slow-corner libraries, the SRAM views last, instantiated clock gates kept and
registers kept by name. The synthesis log gives the count below.

.. code-block:: text

   [FLOW-040] 20042 cells, 4060 of them registers, area 3266.5; the clock of
   1176 ps is met with 5 ps to spare, by an estimate of the layout
   SLVT cells: 216 of 20042 (1.1%)

The plan expects about 22,000 cells per slice. The parameter may be set from 8
to 16, and 16 gives the count nearest to 22,000, so it stays at 16. An earlier
trial of the same RTL with the regular-Vt libraries alone gave 21,198 cells.

=====================  ==========  ==========
Figure                 Plan        R01
=====================  ==========  ==========
cells                  22,000      20,042
registers              \-          4,060
area (um2, macros in)  3,672       3,266.5
SLVT share             25% max     1.1%
=====================  ==========  ==========

The estimate's latest path runs from a per-port class request to the stage-2
candidate register in the selection tree.
