=====================================
R24 Workload Power of Release 1.1
=====================================

Release 1.1 (commit 525354c, run R23) draws 37.92 mW per slice and
163.84 mW for the block on the testbench's workload at TT, as the sign-off
power check measures it. The limits that now hold workload power as a goal
were copied in first, and the sign-off command's lock, design and bench
checks passed at both levels on the RTL and testbench of 862507f with them
(3, 14 and 15 items for the slice, 3, 14 and 16 for the top). The specification now limits these figures to
34.1 mW and 148.6 mW (section 8.2). The check's per-instance tables and
activity files of R23 were split by unit, cell class and clock gate with
``scripts/power_breakdown.py`` against the final DEFs of R23, so this run
made no layout. Its output is kept in ``sched_slice-power-1.txt`` and
``egress_sched-power-1.txt``. The script's totals equal the check's
``power_mw`` at both levels, and it was seen to stop with status 1 on a
truncated table, on a table without 22,764 of the DEF's cells, on a wrong
expected total and on a corrupted activity line.

1. Figures of the power check
=============================

The check's own figures for R23 are listed below, in mW.

=========================  ===========  ============
Figure                     sched_slice  egress_sched
=========================  ===========  ============
power_mw                   37.921       163.844
internal                   28.596       5.379
switching                  1.411        0.505
leakage                    0.913        0.276
clock                      1.415        0.480
sequential                 2.842        0.478
combinational              0.556        0.369
macro                      33.108       162.516
=========================  ===========  ============

The total is each instance's Liberty power plus the fixed SRAM estimates of
the specification (1.0 mW per 32x46 or 64x28, 3.0 mW per 256x64), and at the
top each slice counts with its own run's 37.92 mW. The SRAM estimates add
7.0 mW per slice and 6.0 mW at the top. The SRAMs' Liberty power comes on top
of them: 26.1 mW per slice and 4.8 mW at the top. The logic, the registers
and the clock tree of a slice draw 4.8 mW.

2. By cell class
================

The slice's power by class is listed below. The SRAM row holds both the
Liberty power and the estimates.

=============  ======  ========  ======
Class          Count   mW        Share
=============  ======  ========  ======
SRAM           7       33.108    87.3%
flop           4,060   2.842     7.5%
clock tree     189     1.397     3.7%
combinational  12,378  0.263     0.7%
repeater       4,655   0.256     0.7%
hold fix       1,434   0.037     0.1%
clock gate     41      0.018     0.0%
=============  ======  ========  ======

The top's own cells draw 12.16 mW: the two profile tables 10.83 mW (4.83 mW
of Liberty power and the 6.0 mW estimate), flops 0.48 mW, the clock trees
0.37 mW, the H-tree 0.11 mW, repeaters 0.31 mW, hold fix 0.03 mW and the
rest under 0.03 mW. Leakage of the standard cells is 0.011 mW per slice,
against 0.902 mW of SRAM leakage.

3. By unit
==========

The slice's units are listed below. Cells that the layout added take the
unit of most of their loads.

=================  =======  ======
Unit               mW       Share
=================  =======  ======
``state_rmw``      30.118   79.4%
``pause_timer``    3.701    9.8%
``sel_tree``       2.168    5.7%
clock tree         1.397    3.7%
``refill_scan``    0.291    0.8%
``grant_out``      0.165    0.4%
``evt_intake``     0.067    0.2%
``ring_stop``      0.010    0.0%
=================  =======  ======

``state_rmw`` holds the four state banks (5.72 mW each) and the two
configuration banks (3.44 mW each), ``pause_timer`` the expiry memory
(3.42 mW). At the top, each profile table draws 5.44 mW, the clock trees
0.48 mW, ``timebase`` 0.37 mW and ``pfc_intake`` 0.26 mW.

4. Clock gating
===============

In the slice 1,488 of 4,060 registers (36.7%) sit behind its 41 clock gates,
and none of its 11 SRAM clock pins. At the top 450 of 897 registers (50.2%)
sit behind 14 gates, and neither profile table. The gates' enable duties on
the workload are listed in section 4 of each output. In the slice the
operand gate is enabled in 30.5% of cycles, the grant counter's in 30.8%,
each write-back buffer's last-word gate in 15.4%, the pointer gates in 4.1%,
and the class, link, refill and ring gates in under 2%.

The SRAM clock pins and the duty of the enable that each macro samples on
the edge are listed below.

==================================  ======  ==========  ============
Macro                               Pins    Enable      Duty
==================================  ======  ==========  ============
state bank, 4 of them               rclk    ``ren_in``  19.4%
state bank, 4 of them               wclk    ``wen_in``  15.4%
configuration bank, 2 of them       clk     ``ce_in``   39.0%
pause expiry memory                 clk     ``ce_in``   100%
profile table, top, 2 of them       clk     ``ce_in``   0%
==================================  ======  ==========  ============

5. Consumers that the function does not need
============================================

Every SRAM clock pin toggles in every cycle, and the models charge 1.345 pJ
on each edge whatever the enables, so each pin draws 2.29 mW at 850 MHz. The
largest consumers that no result needs are listed below, with the power that
they draw beyond what the workload's accesses need.

1. SRAM clock edges in cycles without an access: 20.2 mW per slice of the
   25.2 mW that the seven macros draw at their clock pins. The state banks
   use 19.4% of their read edges and 15.4% of their write edges, the
   configuration banks 39% of theirs, and the expiry memory none.
2. The expiry scan reads one entry in every cycle, although the workload
   sends no PFC event and a read with no priority pause held clears nothing:
   2.29 mW per slice, part of the first item but a cause of its own, since
   the memory's enable is tied high.
3. The top's profile tables are clocked in every cycle and never accessed on
   the workload, because no queue there has its shaper enabled: 4.61 mW.
4. Registers that hold while they are clocked: in the slice, groups whose
   output changes in fewer than 2% of cycles hold 3,218 registers and draw
   2.17 mW, 1,148 of them already gated. The largest is the stage 1 request
   array of the port selection, 1,024 registers that draw 1.05 mW and change
   in 0.1% of cycles. Its next value is computed in every cycle from the
   queue flags, the class copies, the credit and the pause vector, so a gate
   needs an enable from all of them.

The clock tree (1.40 mW per slice, 189 cells for 2,572 ungated registers and
11 SRAM pins) and downsizing or threshold choice on paths with slack
(standard-cell leakage 0.011 mW, combinational and repeater cells 0.52 mW)
can save at most a fraction of a milliwatt per slice, against 3.8 mW to be
saved. Items 1 to 3 are fixed in release 1.2 (run R26). Item 4 is not.
