=================================
R25 SRAM Clock Gates on the Tree
=================================

Commit df8131e clocks every SRAM of the slice through a clock gate of its
own. Before the tree is built, the flow takes the gates' clock pins off the
clock net, as it took the SRAM clock pins before, and joins each gate to the
tree after it. The gate replaces the BUFx12f that had driven each SRAM clock
pin, so its size and the net that feeds it set the SRAM's clock arrival.
Four settings were laid out from one placement of the new netlist at four
threads, and three of them to the final database. Slack is the flow's own
figure at SS after the stage named, hold is at FF.

1. First gate
=============

With an ICGx4 (RVT) fed like the old buffer, from the net that drives the
nearest leaf buffer, setup after the tree fell from +59.7 ps (release 1.1)
to +14.9 ps, and hold repair added 1,771 cells against 1,299. The worst path
runs from ``u_refill_scan.visit_next`` to the read address of state bank 0,
through two hold buffers at the macro pin::

    78.9 1290.4 ^ hold1510/Y (BUFx4_ASAP7_75t_R)
    44.6 1335.0 ^ hold1511/Y (BUFx2_ASAP7_75t_R)
    72.5 1420.9 ^ u_state_rmw.g_state_bank[0].u_state_bank.u_read_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)

The gate takes 72.5 ps at SS where a leaf buffer takes about 40, so the SRAM
is clocked after the registers around it. The macro's model asks for 50 ps
of hold at its inputs, so hold repair buffered the read address, whose short
path from the stage 2 register meets the long one from the refill at the
last gate. The delay of each gate on the SRAM pin was then measured in the
placed database.

==========================  =====  =====
Gate                        SS     FF
==========================  =====  =====
ICGx2, RVT                  110.3  46.9
ICGx3, RVT                  87.8   38.5
ICGx4, RVT                  78.0   35.2
ICGx5, RVT                  74.0   34.3
ICGx8DC, RVT                50.0   22.3
ICGx6p67DC, RVT             53.1   23.3
ICGx4, LVT                  59.0   28.6
ICGx4, SLVT                 47.7   24.7
==========================  =====  =====

2. Trials
=========

The settings and their results are listed below. Insertion is the latest
register clock arrival in the slice at SS and skew the spread of those
arrivals, after the tree and in the final database. Hold cells are counted
in the final database, for the ICGx8DC after the tree.

==============================  =====  =====  =====  ======  =======  =====  =====  ============
Gate and feed                   Tree   Tree   Tree   Final   Final    Final  Final  Hold cells
                                setup  ins.   skew   setup   hold FF  ins.   skew
==============================  =====  =====  =====  ======  =======  =====  =====  ============
release 1.1, BUFx12f            +59.7  228.7  27.2   +60.1   +14.4    223.0  28.8   1,434 (3.7%)
ICGx4 RVT, leaf feed            +14.9  239.1  25.5   +33.4   +14.6    233.2  24.4   1,961 (4.9%)
ICGx4 RVT, one stage higher     +41.3  246.9  33.4   +58.8   +12.1    239.3  32.2   1,532 (3.9%)
ICGx8DC RVT, leaf feed          +24.8  253.9  40.4   \-      \-       \-     \-     1,657 (4.0%)
ICGx4 SLVT, leaf feed           +18.8  239.7  27.2   +49.8   +13.1    233.3  25.5   1,751 (4.2%)
==============================  =====  =====  =====  ======  =======  =====  =====  ============

Workload power was measured only for the chosen setting, in section 3. The
settings differ in one cell and its wire for each of the 11 gates, and the
clock gates of the chosen layout draw 0.05 mW in all.

Feeding the gate one stage higher makes up for its delay, but the gates then
load the higher nets and the registers behind those nets, and the skew rose
to 32.2 ps. The ICGx8DC is as fast as a leaf buffer, but its width moved the
leaf buffers beside it in legalization and the skew rose to 40.4 ps after
the tree, so it was not routed. The SLVT ICGx4 at the leaf feed gives the
best setup with the skew of release 1.1, and the flow takes it
(``sram_clock_gate`` in the slice's settings). It adds 11 SLVT cells.

3. Sign-off of the chosen setting
=================================

The chosen layout passed every sign-off group of the slice that does not
need the bench (logic, layout, timing, decks): setup +70.9 ps at SS and hold
+11.2 ps at FF, against +92.1 and +14.0 ps in release 1.1, and 17.78 mW on
the workload. No gate's enable came near a miss: with the first gate, the
least setup slack on an enable after the tree was 78 ps, at configuration
bank 1, and the state banks' read gates had 117 ps.
