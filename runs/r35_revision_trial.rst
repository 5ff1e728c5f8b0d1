=========================================================
R35 Speed Grade at 1.0 GHz: Revision Trial and Congestion
=========================================================

Release 1.3.1's change of one revision bit rerouted 1,929 nets of the top
and changed M1 to M7 and V1 to V6 (run R31, design review finding J2). The
grade places its revision ties in open rows and was asked for a lower
congestion in the top's upper band, and one revision change was tried on
its routed top with ``make grade-revision-trial``: metal revision 1 to 3,
one bit, by ``flow/egress_sched/metal_eco.tcl`` on a copy of the final
database. Nothing else reads the trial's layout.

1. Revision ties
================

The tie pairs stand one every two rows in a column half way between the
core's south edge and the profile tables (``revision_place region``), at
x = 226 um and y = 21.6 to 23.2 um, where the top region holds few cells.
In the first layout of the grade (run R33) they stood beside their reading
gates, three of the four bits at y = 87.5 to 88.3 um in the upper band.

2. The trial
============

The router's incremental passes redo the pin access of nets all over the
die, mostly their M1 patches, and reroute nets near any violation. The
change was tried three ways on the same routed top. The nets routed
differently and the layers changed are counted from the DEFs by
``scripts/net_compare.py`` and from the GDS by ``scripts/layer_compare.py``.

=========================================  ======  =================  ==============  =============
Trial                                      Rounds  Nets routed again  Layers changed  Setup / hold
=========================================  ======  =================  ==============  =============
release 1.3.1 (R31): ties in the band      2       1,929              M1-M7, V1-V6    at 850 MHz
ties in open rows, nothing held            2       1,415              M1-M7, V1-V6    +26.2 / +13.8
signal nets held as fixed wiring           1       12                 M1-M5, V1-V4    +26.2 / +13.8
signal and clock nets held                 1       1                  M1-M4, V1-V3    +26.2 / +13.8
=========================================  ======  =================  ==============  =============

Without holding, one violation was left after the first round, the second
round freed 8 nets around it, and 1,359 of the 1,415 nets differed only on
M1. With every net that the change does not touch held as special wiring
(``eco_hold_others``), the router sees only the read net and the freed tie
net and cannot move anything else. The first try held signal nets only, and
nine clock nets then had their M1 pin access redone. Holding the clock nets
too left one net routed again, the read net ``_1961_``:

.. code-block:: text

   eco: BLOCK_INFO[17] reads u_ring_master.u_revision.g_bit\[1\].u_high on _1961_
   eco: 7662 other nets held
   eco: 2 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   nets routed differently: 1, added 0, removed 0
   rerouted nets by changed layer: M1 1, M2 1, M3 1, M4 1, V1 1, V2 1, V3 1

A metal change of release 1.4 would therefore need new masks of M1 to M4 and
V1 to V3 only, against M1 to M7 and V1 to V6 for release 1.3.1. Timing at
the flow's extraction did not move. Release 1.3.1 keeps the setting off, and
its layouts are unchanged byte for byte.

3. Congestion of the upper band
===============================

At the end of global routing the grade's top overflows by 127 tracks with
the ties beside their readers (run R33) and by 193 tracks on 192 gcell
edges with the ties in open rows (run R34), against 131 edges in release
1.3 (run R30). The overflow is mostly horizontal, over slice 1's west end near the mouth of the
channel at x = 96 to 125 um, where links from the top region and the
neighbours' rings meet the slice's pins. Detailed routing ends clean in
every case. Two changes were tried from the placement on, judged at global
routing:

====================================================  ===========  ===============
Placement                                             Overflow,    Setup at GR
                                                      tracks
====================================================  ===========  ===============
ties in open rows (run R34)                           193          +22.0 ps
routability-driven global placement                   193          +22.0 ps
placement blockage on the band at x = 96 to 125 um    198          +25.2 ps
====================================================  ===========  ===============

Routability-driven placement left the layout as it was: the top's cells
fill under a tenth of its free area, so the placer saw nothing to spread.
The blockage moved the same cells east along the band and the overflow with
them (127 of it at x = 120 to 150 um). The band's congestion comes from the
wiring that the slice pins and the channel mouth gather, not from the cell
density, and it was not lowered. It stays open in the README, and the
revision change no longer depends on it.
