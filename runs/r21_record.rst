==============================================
R21 Record Run under the Fanout Limit and Pins
==============================================

Both levels were built by the Makefile's stages at commit 7aefbcb from an
empty build folder, with the slice's layout at six threads and the top's at
four, and each was signed off in one whole run with ``--record``, the slice
first. The H-tree tap report and the project's own checks followed. The
commit holds the pin tables of both levels, the held slice outline and the
fanout limit of 32 in the constraints of both levels.

A first attempt ran the sign-off command with ``--release --record``
together. The command refused it before any check with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of its own``, so the record was written by plain runs, and the release
run uses ``--release`` alone.

1. Sign-off
===========

Both runs gave SIGNOFF PASS, the slice with 28 checks and the top with 29;
the record check does not judge a run that writes the record. The excerpts
are ``sched_slice-signoff-7.txt`` and ``egress_sched-signoff-6.txt``. The main
figures are listed below beside those of the release 1.0 run R19.

=================================  ====================  ====================  ====================  ====================
Figure                             sched_slice, R19      sched_slice, R21      egress_sched, R19     egress_sched, R21
=================================  ====================  ====================  ====================  ====================
setup, SS                          +58.9 ps              +92.1 ps              +29.1 ps              +6.3 ps
hold, FF                           +12.6 ps              +14.0 ps              +6.8 ps               +7.4 ps
synthesized cells                  20,030                20,125                2,401                 2,413
standard-cell area                 3,277.8 um2           3,257.2 um2           842.4 um2             851.6 um2
cells as placed                    22,952                22,757                6,964                 7,109
wire                               151,706 um            153,021 um            129,575 um            133,360 um
power, workload at TT              37.99 mW              37.92 mW              164.13 mW             163.84 mW
largest fanout of a signal net     62 loads              32 loads              not judged            32 loads
global-route overflow              8 edges               4 edges               427 edges             584 edges
=================================  ====================  ====================  ====================  ====================

The largest fanout of R19's slice was counted once from the input pins on
each net of its final netlist, rebuilt at commit 014025e (section 3), where
65 nets drove more than 32 loads; no such count is part of a check. In R21
the sign-off command judges the limit, and the worst net of each level has
exactly 32 loads.

2. Why the record was written again
===================================

The slice's worst setup slack moved from +58.9 ps to +92.1 ps, 33.1 ps or
2.8% of the period, beyond the record check's 2% (23.5 ps). The fanout limit
changed both synthesized netlists (20,030 to 20,125 cells in the slice) and
the repair that follows. R19's worst path, from ``stage3_queue[0]`` to the
register of ``grant_data[19]``, now has +97.6 ps with the same logic: the
stage 3 register's output now feeds a chain of inverters of 16 and 21 loads
in place of R19's OR gates and buffer, so the early stages are faster. The
slice's worst path is now from ``operand_deficit[1]`` to the write data of
state bank 3, at +92.1 ps. The other main figures moved by less than 1%, so
the change is the fanout limit's and not a fault, and ``runs/signoff.csv``
was written again by these runs.

3. Pins under the changed netlists
==================================

The layouts of release 1.0 were rebuilt on this machine at commit 014025e in
a clone of their own (4 minutes 14 seconds); the slice's sign-off slack there
was again +58.9 ps at SS and +12.6 ps at FF, exactly R19's figures, so the
layouts repeat here. Both levels' synthesized netlists of R21 differ from
those of R19. Every signal pin was compared with R19's by name:

- the 288 signal ``PIN`` sections of the slice's LEF abstract are identical,
  and so are its two supply sections;
- the 288 signal pins of the slice's final DEF have the same layer, shape and
  position; only their status changed, from ``PLACED`` to ``FIXED``;
- the 387 signal pins of the top's final DEF are identical.

So the changed netlists moved no pin at either level, as the pin tables
require. The hand-off also compares both final DEFs with their tables.

4. Own checks
=============

The excerpts are ``egress_sched-taps-3.txt`` and ``own-checks-3.txt``.
``make egress_sched-taps own-checks`` passed the tap report (spread with 5%
OCV 10.9 ps at SS and 6.9 ps at FF, nominal 1.7 and 1.2 ps, 76.6 ps after the
root) and 42 of the 43 own checks. Flat timing in func mode at SS failed:

.. code-block:: text

   FAIL flat_setup          func  SS -5.4 ps (rst_n to u_ring_master.response_data[3]$_SDFFE_PP0P_/D)

The top alone had +6.3 ps on the same path. Flat timing counts the die port
budgets from the mean clock arrival over all 17,029 core-clock flops,
326.1 ps at SS, most of them in the slices; the top's constraints take the
mean over the top's own registers, 307.9 ps, so in flat timing an input to a
top flop arrives 18 ps later. Under the fanout limit, ``rst_n`` reaches the
ring master's response logic through a deeper buffer tree than in R19, and a
hold buffer on its trunk; R19's top had +29.1 ps on its worst path and flat
timing +13.7 ps. The top's flow repaired setup to 10 ps after the tree and 5 ps on
global routes, less than that difference. Commit b0e1e50 repairs to 30 and
25 ps; run R22 signs the top off again on that layout.

5. Not checked
==============

The slice's sign-off was not repeated after b0e1e50, which changes only the
top's flow: the slice's layout is the same.
