======================================================
R31 Release 1.3.1: Grant Count Clear on Read, by Metal
======================================================

Release 1.3.1 makes ``GRANT_COUNT`` clear when read and sets the metal
revision to 1, in the metal and via layers of release 1.3 (run R30). The
changes were made by ``make eco`` (``flow/eco.mk``) on the routed 1.3
databases of commit c0bdea5 and signed off with ``signoff run ...
--record`` in their own configurations, ``sched_slice_eco`` and
``egress_sched_eco``. Both ended in SIGNOFF PASS, with the frozen check and
the goals of no cell added, removed, moved or resized.

.. code-block:: text

   SIGNOFF PASS sched_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egress_sched_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

1. Slice
========

The change is ``flow/sched_slice/metal_eco.tcl`` on the final database. It
finds the count's flops, the ring stop's request registers and the two clock
gates by name, traces ``rst_n_stage1`` through its buffers and inverters,
and takes each spare nearest to the cells that it serves. 26 of the 32
count flops take the reset at an AND input of their gate, and those inputs
move to the new reset. The other six (bits 7, 8, 9, 12, 13 and 28) take it
inside a NOR2, an OA21, an AO32, an AO33 or an AOI211, and get an AND of
their data with the read's complement, on an AO21 or AO22 with its B inputs
left low. The spares taken and the distance to each load are listed below,
from ``build/sched_slice_eco/reports/10_eco_spares.rpt``.

=================  ===========  ==================  ==========================================
Spare              Cell         Function            Loads, Manhattan distance
=================  ===========  ==================  ==========================================
spare_c25_nand4    NAND4xp75    offset[11,9,8,6]    NOR3 2.2 um
spare_c18_nand4    NAND4xp75    offset[5:2]         NOR3 25.5 um
spare_c25_nand3    NAND3x1      offset[1:0], write  NOR3 2.5 um
spare_c25_nor3     NOR3x1       offset zeros        NAND3 17.1 um
spare_c25_nor2     NOR2x1       offset ones         NAND3 18.8 um
spare_c20_and2     AND2x2       slot taken, reset   NAND3 14.6 um
spare_c19_nand3    NAND3x1      read, inverted      INV 14.2, AND2 30.1, BUF 29.2 um
spare_c20_inv0     INVx2        read                OR2 1.1, AO21 27.0 um
spare_c26_and2     AND2x2       reset and no read   BUF 18.4 um
spare_c20_buf      BUFx4        count reset         26 count gates, 1.6 to 11.7 um
spare_c26_buf      BUFx4        read, inverted      6 AND gates, 1.4 to 27.4 um
spare_c20_ao21     AO21x1       bit 7 gated         flop 3.4 um
spare_c20_ao22     AO22x1       bit 8 gated         flop 5.6 um
spare_c26_ao22     AO22x1       bit 9 gated         flop 13.9 um
spare_c19_ao22     AO22x1       bit 12 gated        flop 13.9 um
spare_c26_ao21     AO21x1       bit 13 gated        flop 14.1 um
spare_c19_ao21     AO21x1       bit 28 gated        flop 18.4 um
spare_c20_or2      OR2x2        count clock enable  clock gate ENA 3.9 um
spare_c25_ao21     AO21x1       bit 0 takes grant   flop 20.9 um
=================  ===========  ==================  ==========================================

19 spares of 450 were taken, from six clusters. 49 nets lost their wires and
were routed again in one round, with no violation. The sign-off command
counts 59 nets rerouted, the router having moved some neighbours. The
picture ``sched_slice_eco_spares.png`` shows the spares taken and their
loads (``make spare-pictures``).

What failed on the way:

- The first script took the reset input of every count gate and stopped on
  the six gates that take it otherwise. They are now gated apart.
- The spares are kept from repair, and the database refuses to disconnect a
  pin of such a cell (ODB-0370). The script clears the mark for each edit
  and sets it again.
- With the read's complement driving eight loads from one NAND3x1 (169 ps
  of slew), setup fell from +29.3 to +8.8 ps at SS in the flow, on the path
  from ``slice_id`` through the new reset to bit 0. A spare BUFx4 now drives
  the six gated bits, and setup is +29.3 ps again, the figure of release 1.3.

The changed netlist proves equivalent to the synthesis of the patched RTL
(``make eco-equivalence`` and the sign-off command's equiv check), and the
patched testbench passes on the RTL, the synthesis and the changed netlist
(gatesim).

2. Top
======

``flow/egress_sched/metal_eco.tcl`` sets revision bit 0 by swapping the
outputs of its two tie cells between their nets, so that the read gate keeps
its net. The first trial moved the read gate's pin instead: the router could
not reach it in the top row of the upper band (one open). With the tie cells
moved three rows inside the die's edge in release 1.3 and their outputs
swapped, the router still left one open at the tie-high pin, "more nets than
tracks". The script then frees the signal nets of the cells within 2 um of
each violation and routes again: the second round freed 136 nets and left
no violation. The H-tree stays held throughout. The sign-off command counts
1,929 nets rerouted, since the router moved neighbours of the freed nets on
their way. No spare was needed at the top.

3. Layers and timing
====================

``scripts/layer_compare.py`` compared the GDS of release 1.3 and 1.3.1 cell
by cell. No instance moved and no base layer changed. The layers whose
shapes changed are listed below, with their XOR area.

=======  ==============  ==============
Layer    sched_slice     egress_sched
=======  ==============  ==============
M1       0.06 um2        1.08 um2
V1       0.05 um2        0.14 um2
M2       2.80 um2        12.57 um2
V2       0.19 um2        0.54 um2
M3       4.94 um2        10.95 um2
V3       0.18 um2        0.51 um2
M4       8.90 um2        21.37 um2
V4       0.13 um2        0.43 um2
M5       5.02 um2        10.38 um2
V5       \-              0.25 um2
M6       \-              20.56 um2
V6       \-              0.22 um2
M7       \-              7.72 um2
=======  ==============  ==============

Release 1.3.1 therefore needs new masks for M1 to M7 and V1 to V6. V0, V7,
V8, M8, M9 and every base layer are those of release 1.3.

Timing before and after the change, from the sign-off runs:

=======================  ====================  ====================  ====================  ====================
Figure                   sched_slice, R30      sched_slice, R31      egress_sched, R30     egress_sched, R31
=======================  ====================  ====================  ====================  ====================
setup, SS / FF           +43.9 / +154.3 ps     +40.2 / +155.0 ps     +66.6 / +280.1 ps     +67.4 / +280.3 ps
hold, SS / FF            +36.7 / +13.9 ps      +36.7 / +13.9 ps      +25.3 / +16.3 ps      +25.0 / +16.2 ps
flat setup, SS / FF      +43.0 / +258.0 ps     +54.1 / +261.9 ps
flat hold, SS / FF       +23.3 / +13.9 ps      +22.2 / +13.9 ps
workload power at TT     17.695 mW             17.696 mW             78.32 mW              78.33 mW
=======================  ====================  ====================  ====================  ====================

The flat figures are those of the project's own checks across both levels.
The worst flat setup path ends at ``scan_out[0]`` in both releases, with
11 ps more in 1.3.1. The top's change rerouted 1,929 nets, and the path's
difference was not traced further.
The own checks of release 1.3.1 (``make own-checks CHECK_VARIANT=_eco``)
passed 48 of 48, and the tap report passed at both corners.

4. Not covered
==============

The testbench sees only the block's ports, so a read in the same cycle as a
grant is shown by the count's exact totals over reads made under full-rate
traffic, not by a look at the sampled cycle. The extra bench of the
revision does not count at a release; the own check ``revision-netlist``
reads the revision from the final netlists instead.

5. Follow-up: the flat setup path to scan_out[0]
================================================

The 11 ps between the two releases' worst flat setup paths was traced after
release 1.4 (design review, finding J3). Both releases were timed flat at SS
in func mode, once from the flow's extraction and once from the sign-off
command's extraction of the same final DEFs, by
``scripts/trace_flat_path.tcl``, and the reports compared stage by stage by
``scripts/compare_paths.py``. The sign-off extraction gives R30's and R31's
figures again.

The path to the port is counted from the register pin nearest the mean
clock arrival, which the constraints take as the reference of the port
budgets. Its slack is listed below, also with the two releases' reference
pins swapped.

=========================  ========  ========  ========  ===================  ===================
Extraction                 1.3       1.3.1     change    1.3.1, 1.3's pin     1.3, 1.3.1's pin
=========================  ========  ========  ========  ===================  ===================
sign-off (R30, R31)        +43.00    +54.08    +11.08    +42.94               +54.13
flow                       +43.14    +37.26    -5.88     +43.12               +37.34
=========================  ========  ========  ========  ===================  ===================

The metal change did not cause the difference. The path keeps its cells and
wires. Two top nets on it lost a 9 nm M1 stub at a pin, and the clock root
lost 0.025 fF of coupling where three of the rerouted nets beside it moved,
so data arrival changed by -0.07 ps and the launch clock by less than
0.15 ps. With either release's reference pin held, the slack changes by
0.05 to 0.06 ps.

The reference pin changed. 162 of the 17,059 clock sinks lie within 0.1 ps
of the mean arrival, and the change's small coupling shifts moved the
nearest from a register in slice 1 to one in slice 0, which shares the
launch flop's clock path down to ``u_slice0/clkbuf_1_0_0_clk``. The clock
reconvergence pessimism credit rose from 12.96 to 24.61 ps, and the slack
with it. The flow's extraction picks other pins and shows a loss of 5.9 ps
from the same cause. R30 to R31 is therefore a gain of slack that says
nothing about the path.

This exposes a weakness of the flat port slack. It can move by up to the
shared tree's credit (6.5 to 24.6 ps here) whenever the reference pin
changes, and the credit is optimistic for a die port, whose receiver shares
none of the block's clock tree. It is listed in the README's open items.
Only func-mode setup at SS was traced.
