=====================================================================
R39 Die Ports Against Virtual Clocks, the Crossing Rule and 1.4.1
=====================================================================

Findings L1 and L2 of the design review changed the top's constraints of
every release (commit 4866400). Die ports are timed against virtual clocks
at the mean arrival once the tree is built, in every session that loads one
corner, and each crossing path is bounded to one functional core period.
This run measured what that moved, and closed the 1.0 GHz top that the new
bound resynthesized (commit c47d23f).

1. Sign-off timing of the tops
==============================

The sign-off command's timing checks were run on each top with the new
constraints. Release 1.3's and 1.3.1's layouts did not change: the 1.3 top
was synthesized and laid out again from the new constraints and came out
byte for byte as before (digest 318dcd97...), because its flow's sessions
load both corners and keep the reference register there. Release 1.4's
layout was timed from run R36's build.

=====================  ========================  ========================  ================
Top                    Before (recorded, R36)    Virtual clocks            Longest bound
=====================  ========================  ========================  ================
release 1.3            +66.6 / +16.3 ps          +55.1 / +18.6 ps          1.176 ns
release 1.3.1          +67.5 / +16.2 ps          +55.3 / +18.6 ps          1.176 ns
release 1.4 (R36)      +40.2 / +14.1 ps          +34.9 / +14.1 ps          1.000 ns
=====================  ========================  ========================  ================

The figures are setup and hold slack at the worst corner. The credit that
the reference register gave (6.5 to 24.6 ps) is gone from setup, and hold
moved both ways, since the virtual clock sits at the mean where the
reference register was off it. The sign-off command took the virtual
clocks once the grades' configurations named them with their uncertainty
(``[[timing.clock]]`` entries ``clk_port`` and ``hclk_port``), and it now
holds the longest ``set_max_delay`` of each grade to its core period
(``max_delay_ns``).

2. Flat timing
==============

The flat check reads the same constraints, one corner a session, and so
times the die ports against the virtual clocks at the whole block's mean.
It gained two verdicts, ports_setup and ports_hold, which fail when a
die-port path launches or captures on a clock that is not virtual. On
release 1.3's layouts they read:

.. code-block:: text

   PASS ports_setup         func  SS +56.1 ps (u_slice0/u_sel_tree.g_port[5].u_port_select.request[3][7]$_SDFF_PP0_/QN
                            to scan_out[0]), 18691 port paths, 0 not on a virtual clock
   PASS ports_hold          func  FF +18.6 ps (rst_n to u_timebase.rst_delay1_n$_DFF_P_/D), 18582 port paths,
                            0 not on a virtual clock

With the grant outputs timed against ``clk`` again
(``tests/cases/flat_port_reference.sdc``) the check fails, as it must:

.. code-block:: text

   FAIL ports_setup         func  SS -99.6 ps (u_slice2/u_grant_out.grant_valid$_SDFF_PP0_/QN to grant_valid[2]),
                            18691 port paths, 4 not on a virtual clock (grant_valid[2], grant_valid[1], grant_valid[0])

3. Release 1.4.1
================

With the crossing bound at 1,000 ps the grade's top synthesized to a
slightly different netlist, and its layout ended at -9.1 ps of setup at SS
in the flow, on the grant outputs of slices 1 and 2:

.. code-block:: text

   u_slice2/grant_data[11]   369.5 ps  (the slice's model)
   hold5448/Y (HB4xp67)      111.0 ps
   hold5650/Y (HB2xp67)       64.9 ps
   load_slew3787/Y (BUFx3)    50.6 ps
   grant_data[51]            -9.13 ps slack (VIOLATED)

The delay cells came from the hold repair at global routing, which padded
65 endpoints with 360 hold buffers. At FF the same grant output then met
hold with 100.9 ps to spare, so the padding went far past the hold margin
of 5 ps. The repair by default also pads ends that already meet the margin
and keeps no setup margin of its own. The grade now repairs hold after the
tree with a setup margin of 30 ps, and at global routing with a setup margin
of 25 ps and only at the ends that miss hold
(``grade/egress_sched.settings.tcl``). The 850 MHz settings are unchanged.

===================================  ===============  ===============  ===============
Figure (top, flow)                   R36 (1.4)        bound 1,000 ps   with the repair
===================================  ===============  ===============  ===============
hold buffers at global routing       \-               360              26
setup, global route, SS              +22.0 ps         -20.1 ps         +11.1 ps
setup, final, SS / FF                +26.2 / +215.8   -9.1 / +214.6    +21.8 / +217.3
hold, final, SS / FF                 +39.0 / +13.8    +29.4 / +13.0    +22.0 / +8.8
===================================  ===============  ===============  ===============

Sign-off then read +22.1 ps of setup and +9.1 ps of hold on the top, and
flat timing +11.0 ps of setup at SS (``scan_out[2]``, a die port) and
+9.1 ps of hold at FF inside the top. Every figure passes. They are the
thinnest margins of the 1.0 GHz grade, and run R43 repeats them.
