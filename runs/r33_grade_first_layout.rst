==================================================
R33 Speed Grade at 1.0 GHz: First Reading and Layout
==================================================

Release 1.3.1's layouts were first timed at the 1.0 GHz clock to find what
the grade must gain and where. The grade was then synthesized and laid out
from its patched copy (``make grade``, ``flow/grade.mk``) with the flow and
settings of release 1.3, and its slice was signed off.

1. Release 1.3's layouts at 1.0 GHz
====================================

The sign-off command's timing check on the 850 MHz final layouts, with the
grade's constraints and locked limits, missed setup at SS at both levels:

.. code-block:: text

   sched_slice   fail setup/func/SS: -0.092632 ns, u_sel_tree.stage3_queue[0]$_DFF_P_/QN to
                 u_grant_out.grant_data[19]$_SDFF_PP0_/D; 439 of 12808 endpoints miss, by 9.857 ns in all
   egress_sched  fail setup/func/SS: -0.10937 ns, rst_n to u_ring_master.response_data[17]$_SDFFE_PP0P_/D;
                 40 of 3540 endpoints miss, by 2.105 ns in all
                 fail output_setup/func/SS: -0.008602 ns, u_slice0/scan_out[0] to scan_out[0]
                 fail min_period/func/SS: -0.11085 ns, u_slice0/clk (the 850 MHz slice's model)

The misses were sorted by class with ``scripts/endpoint_classes.tcl`` on the
flow's extraction, which reads a few endpoints more than sign-off's. The
slice is listed first and the top second.

==========================  =========  =========  ==================================================
Class                       Endpoints  Worst, ps  Worst path
==========================  =========  =========  ==================================================
register to register        303        -110.9     ``stage3_queue[0]`` to ``grant_data[19]``
into an SRAM                117        -86.2      ``operand_length[0]`` to a state bank's ``wdata_in``
input port to register      55         -79.6      ``qm_evt_valid`` to the event intake
reset input to register     19         -20.5      ``rst_n`` to ``grant_data[6]``
clock gate enable           5          -43.9      ``scan_en`` to an SRAM clock gate's ``SE``
register to output port     1          -8.6       a chain's last flop to ``scan_out[0]``
top: reset input            58         -120.1     ``rst_n`` to ``u_ring_master.response_data[7]``
top: input port             4          -57.5      ``qm_evt_valid[3]`` into slice 3's model
top: register to register   3          -19.9      ``time_step[0]`` to ``time_count[16]``
top: output port            1          -37.8      ``u_slice0/scan_out[0]`` to ``scan_out[0]``
==========================  =========  =========  ==================================================

The slice's worst path needs 93 ps, which with its +43.9 ps at 850 MHz is
the 136 ps of the shorter period (design review, finding K4). Its SRAM
paths are timed on typical-only views with a 10% derate. The top's misses
are mostly the reset's fanout from the die port, whose budget stays at
470 ps, and the top's other classes depend on the slice's model.

2. Synthesis at 1.0 GHz
=======================

Synthesis of the grade's copy targets the 1.000 ns clock. It restructures
the logic and meets the clock by its own layout estimate with the same
registers and 1% more area:

==============  =====================  =====================
Figure          sched_slice, 850 MHz   sched_slice, 1.0 GHz
==============  =====================  =====================
cells           20,194                 20,415
area            3,284.3 um2            3,296.5 um2
SLVT cells      2.2%                   3.0%
estimated slack +5 ps at 1,176 ps      +1 ps at 1,000 ps
==============  =====================  =====================

The top synthesized to 2,451 cells with 0.9% SLVT, +6 ps at 1,000 ps.

3. Layout with release 1.3's settings
=====================================

The slice met both corners in the flow (+28.2 ps setup at SS, +14.3 ps hold
at FF, hold cells 3.9% of the area), and the top after its routing (+12.5
and +17.7 ps). Global routing of the top overflowed on 127 gcell edges in
the upper band, as in release 1.3, and detailed routing ended clean. Only
placement, sizing, threshold voltage and the tree made the time; no stage
or floorplan change was needed.

The slice's sign-off run passed timing at +45.0 ps setup and +12.4 ps hold,
and failed three items that were then fixed:

- The sdc check refused the shared port budgets, which gave the links
  705.6 ps and the scan inputs 540 ps, more than the grade's constraints
  allow. Modes and port budgets now stand in a file per grade
  (``signoff/*.grade_1ghz.toml``).
- The bench failed its TIME_STEP checks and the pause expiry, because the
  locked testbench expects the 850 MHz reset step. The grade's testbench
  patch (``grade/tb.patch``) followed.
- The record check had no row for the new configuration (run R34).
