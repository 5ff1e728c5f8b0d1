===================
R02 Slice Placement
===================

The slice was floorplanned from its synthesized area at 52% utilization,
with its SRAMs and pins placed by data flow, its flops swapped for scan flops
and stitched by location into four chains of 1,015, and then placed with
timing driven placement.

=========================  =================
Figure                     R02
=========================  =================
die                        87.102 x 83.160 um
utilization at floorplan   51.84%
utilization placed         58.4%
placed cells               21,988
setup WNS / TNS            +71.9 ps / 0
hold WNS (ideal clock)     -31.5 ps
=========================  =================

The worst paths at placement are listed below, from the placement report.

.. code-block:: text

   slack  cells  start                                 end
    71.9     16  u_refill_scan.visit_index[3]/QN       state bank 0 raddr_in[2]
    91.6     22  u_sel_tree.stage3_port[2]/QN          u_sel_tree.precedes[7][5]/D
    95.9     22  g_port[3].class_any[5]/QN             g_port[3].candidate_queue[0]/D
    98.0     23  u_sel_tree.stage3_queue[0]/QN         u_grant_out.grant_data[19]/D

No path needs an RTL change at placement. The hold miss is on link inputs
(``time_now`` into the pause timer), as the -40 ps minimum input delay
intends, and is left to hold repair after the clock tree.
