==================================
Egress Scheduler Integration Notes
==================================

The egress scheduler is delivered as one hard block per pipe, ``egress_sched``,
built from four copies of the hardened slice ``sched_slice``, and the chip
carries four copies of the block. Pin-level behaviour is specified in the
interface specification, and the structure, clocking and budgets in the design
specification. Each figure below names the run that measured it.

1. Hand-off views
=================

``make handoff`` builds the views below from a clean checkout and collects
them under ``build/handoff/``, which is not committed. They are the views of
release 1.3.3, release 1.3.1's function with the mends of section 11.4, laid
out anew, whose constraints time the die ports against virtual clocks at the
mean arrival (design specification, section 8.1). Its pins, outlines and pin
tables are those of releases 1.3 to 1.3.2, and every mask is new. Software
tells release 1.3 from later releases by ``BLOCK_INFO[19:16]``, which reads 0
in release 1.3 and 1 from release 1.3.1 on, whose ``GRANT_COUNT`` clears when
read. The views of release 1.4.2, the speed grade at 1.0 GHz, are collected
beside them under ``build/handoff_1ghz/`` (section 9), those of release
1.5.1, the eight-queue part, under ``build/handoff_q8/`` (section 10), and
those of release 2.0.2 under ``build/handoff_r2/`` (section 11).

=========  ========================================  ===============================================
View       File                                      Contents
=========  ========================================  ===============================================
GDS        ``gds/egress_sched.gds``                  block with the four slices merged in
GDS        ``gds/sched_slice.gds``                   slice layout
LEF        ``lef/egress_sched.lef``                  block abstract: signal pins on M4 and M5,
                                                     M1 to M7 blocked, VDD and VSS straps on M8
                                                     and M9 as pins
LEF        ``lef/sched_slice.lef``                   slice abstract: pins on M4 and M5, M1 to M5
                                                     blocked, supply pins on M5
Liberty    ``lib/egress_sched_slow.lib``             block timing model at SS
Liberty    ``lib/egress_sched_typical.lib``          block timing model at TT
Liberty    ``lib/egress_sched_fast.lib``             block timing model at FF
Liberty    ``lib/sched_slice_slow.lib``              slice timing model at SS
Liberty    ``lib/sched_slice_typical.lib``           slice timing model at TT
Liberty    ``lib/sched_slice_fast.lib``              slice timing model at FF
Netlist    ``netlist/egress_sched.v``                final Verilog of the block, slices as cells
Netlist    ``netlist/sched_slice.v``                 final Verilog of the slice
SPEF       ``spef/egress_sched.spef``                extracted parasitics of the block
SPEF       ``spef/sched_slice.spef``                 extracted parasitics of the slice
SDC        ``sdc/egress_sched.sdc``                  block constraints, read by the mode files
SDC        ``sdc/egress_sched.func.sdc``             block in functional mode
SDC        ``sdc/egress_sched.shift.sdc``            block in scan shift mode
SDC        ``sdc/sched_slice.sdc``                   slice constraints, read by the mode files
SDC        ``sdc/sched_slice.func.sdc``              slice in functional mode
SDC        ``sdc/sched_slice.shift.sdc``             slice in scan shift mode
Report     ``reports/taps.rpt``                      H-tree tap arrivals at SS and FF
Pin table  ``reports/egress_sched_pins.txt``         block pins by edge and position, fixed
Pin table  ``reports/sched_slice_pins.txt``          slice pins by edge and position, fixed
=========  ========================================  ===============================================

2. Placement and pins
=====================

2.1 Outline
-----------

The block is a strip of 452.034 x 90.720 um (run R28), 4.98:1, with its long
side east-west. It is placed in orientation R0, with its south edge towards the
queue manager and its north edge towards the egress port logic, and its height
is fixed by the die plan. The views, the pin tables and every check were made in
R0, and no other orientation has been checked. Signals inside the block use M1
to M7, and M8 and M9 carry only the supply mesh (section 6).

2.2 Pins
--------

The pins are placed on the edges listed below.

=====  =====  ======================================================================
Edge   Layer  Pins
=====  =====  ======================================================================
south  M5     each slice's ``qm_evt_*`` and ``grant_*`` pins, in slice order from
              west to east, each group under its own slice
north  M5     ``port_credit`` over its slices, ``clk`` at the middle, with ``rst_n``,
              ``pfc_valid`` and ``pfc_data`` beside it
west   M4     AHB-Lite (``ahb_*``), ``hclk`` and ``hresetn``
east   M4     scan (``scan_en``, ``scan_in``, ``scan_out``)
=====  =====  ======================================================================

The event, grant and credit pins stand over the slice pins that they feed, so
each of those links crosses the edge band straight. ``clk`` is at
x = 225.996 um (run R28), and ``rst_n`` and the PFC pins sit beside it on a
0.192 um pitch. The west and east pins are centred on their edges on a 0.48 um
pitch.

The pin positions are fixed. Each level's pins are placed by name from a
committed pin table, ``doc/egress_sched_pins.txt`` for the block and
``doc/sched_slice_pins.txt`` for the slice, which the floorplan reads and
which no netlist change or ECO can move. The slice's outline is held too.
The tables hold the positions of release 1.0, and a pin moves only where it
is shown unroutable or illegal there, with the reason in the run record and
a new release. Both tables are delivered with the hand-off views, and the
hand-off stops if a final layout's pins differ from them.

The block's constraints assume that a BUFx4 drives every input pin, the clocks
included, and that each output drives about 10 fF. The die port budgets are
given in the design specification, section 8.1, and count from the mean clock
arrival at the block's registers.

3. Clocks
=========

3.1 Core clock
--------------

``clk`` enters at the middle of the north edge and drives the root buffer of
the block's own H-tree directly, so the chip's clock tree ends at that pin. The
latencies below are counted from the pin. The clock targets and their
definitions are given in the design specification, section 7.

=================================================  ==================  ==================  ===
Figure                                             SS                  FF                  Run
=================================================  ==================  ==================  ===
``clk`` pin to the slice taps, nominal             120.5 to 121.8 ps   71.6 to 72.6 ps     R28
``clk`` pin to the core-clock flops, nominal       303.5 to 359.6 ps   171.3 to 211.6 ps   R28
mean of the core-clock flops, nominal              337.3 ps            195.6 ps            R28
latest late-derated arrival (insertion)            377.6 ps            222.1 ps            R28
=================================================  ==================  ==================  ===

The chip's tree should count the ``clk`` pin as a sink with about 337 ps of
latency behind it at SS and about 196 ps at FF, the mean arrival at the
block's flops. The block's port budgets count from that mean arrival.

3.2 Fabric clock
----------------

``hclk`` enters on the west edge beside the AHB-Lite pins. It is timed at
250 MHz and is asynchronous to ``clk``. The block builds a small tree of its
own for ``hclk``, whose latency has not been reported in a run. Every crossing
between the two clocks is in the AHB crossing. The request and response words
are held stable and qualified by toggles through four-stage synchronizers, and
each reset passes a two-stage synchronizer into the other domain. The AHB-Lite
budgets of 2.0 ns count from the mean ``hclk`` arrival at the block's fabric
registers.

4. Resets
=========

The block has one reset for each clock, listed below. Both are asserted
asynchronously and released synchronously to their own clock by the chip's
reset controller.

===========  =====  ==============  =======================================  ==============================
Reset        Clock  Minimum width   Input budget                             Clears
===========  =====  ==============  =======================================  ==============================
``rst_n``    clk    16 cycles       470 ps after the mean ``clk`` arrival    the slices and the core side
                                                                             of the top
``hresetn``  hclk   4 cycles        2.0 ns after the mean ``hclk`` arrival   the AHB slave and both halves
                                                                             of the crossing
===========  =====  ==============  =======================================  ==============================

``rst_n`` is budgeted as the output of a ``clk`` register in the reset
controller, like the queue manager's events, and reaches every slice without a
register. A core
reset alone clears every head, credit counter, paused bit, deficit, token
count, pointer, ``GRANT_COUNT``, ``TIME_STEP`` and the timebase. The queue
configuration and the profile tables keep their contents. While ``rst_n`` is
low, ``qm_evt_ready`` is low, no grant is issued, and PFC events and credit
pulses are ignored. AHB transfers that reach the core meanwhile are answered
with ERROR. PFC events and credit pulses count again from the first cycle in
which ``rst_n`` is high, and ``qm_evt_ready`` can rise one cycle later.

A fabric reset alone clears the AHB slave and both halves of the crossing and
leaves the core running, so grants, events, credits, pauses and register
contents are unaffected. A transfer in progress is abandoned, and a write in it
may or may not take effect. The slave takes a transfer in the first ``hclk``
cycle after the release.

The minimum widths let the other domain's synchronizer see the reset, so that
the crossing restarts in step. The interface specification, section 9, gives
the behaviour cycle by cycle.

5. Traffic rules for the neighbours
===================================

The queue manager must answer every grant with exactly one head event and
must announce every non-empty queue again after a core reset, without sending
answers owed from before it. The port logic must return every free credit
after a core reset, starting with the first cycle after release. Every queue's
configuration must be written once after power-up. These rules are stated in
full in the interface specification, sections 3, 4 and 9.

6. Power
========

6.1 Supply and bumps
--------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its supply pins
are the M9 straps of its mesh, 2.0 um wide on a 6.0 um pitch for each net,
across the full height of the block. M8 and M9 carry power only, and M7 and M6
straps take the supply down onto the slices' M5 straps and the top's own rows.

The chip's bumps are expected on a 30 um square grid with pads of 16 um,
centred at x = 15 + 30i um and y = 15 + 30j um in the block's coordinates
(i from 0 to 14, j from 0 to 2). VDD bumps stand where i + j is even and VSS
bumps where it is odd, 23 and 22 in all. Each bump feeds the M9 straps of its
own net under its pad, and the drop analysis takes those points as its
sources.

Sign-off gives 78.4 mW for the block on the testbench's workload at the
typical corner (run R28). That figure counts each slice at the 17.7 mW of its
own run, and each SRAM at its model's power on the workload plus the
requirement's estimate. Each SRAM is clocked only in the cycles that access
it, so the figure follows the workload's accesses. The supply mesh was sized
for the 37.9 mW per slice of release 1.1.

6.2 Static drop
---------------

The static drop limit of 3% of the supply is split between the levels, because
their drops add. The budgets and the figures of run R28 are listed below.

========  ======  ======  ======
Level     Budget  VDD     VSS
========  ======  ======  ======
slice     1.0%    0.29%   0.29%
top       2.0%    0.70%   0.68%
together  3.0%    0.99%   0.97%
========  ======  ======  ======

The drop is counted from the bumps, so the chip's own drop above them is not
included.

7. Test
=======

7.1 Scan enable
---------------

``scan_en`` must come from a ``clk`` register of the chip's test controller
placed beside the block, so that it reaches the pin at most 100 ps after the
mean ``clk`` arrival at the block's registers. Timing in func mode assumes this
budget, because ``scan_en`` stays timed there. It must change only between
shift and capture with the clocks stopped, because it also enables the fabric
half's scan flops and clock gate, which it reaches without a synchronizer. The
block buffers ``scan_en`` as a tree along the strip.

7.2 Chains
----------

The block has 19 scan chains with 17,137 scan flops (run R28), listed below.
Each scan flop has only an inverted output, so a chain with an odd number of
flops inverts. The order of the flops in each chain is that of the final
netlist among the views.

==========  =======  =====  ===============  =========
Chains      Owner    Clock  Flops per chain  Inverting
==========  =======  =====  ===============  =========
0 to 3      slice 0  clk    1,015            yes
4 to 7      slice 1  clk    1,015            yes
8 to 11     slice 2  clk    1,015            yes
12 to 15    slice 3  clk    1,015            yes
16          top      clk    394              no
17          top      clk    395              yes
18          top      hclk   108              no
==========  =======  =====  ===============  =========

In shift mode both clocks run at 100 MHz. Each ``scan_in`` pin is budgeted at
40% of the period after the mean arrival of its chain's clock, and each
``scan_out`` pin at 50%.

8. Slice budgets
================

Each slice is signed off alone against the port budgets below, which its
constraints and its sign-off configuration hold. Every delay is counted from
the mean ``clk`` arrival at the slice's own registers (slice mean), and the
figures are those of func mode. A figure given as a share of the period scales
with it in shift mode, where the period is 10 ns.

==================  ===============================================  ===  ========  ========  ==========  ======================================
Group               Pins                                             Dir  Max (ps)  Min (ps)  Reference   Source
==================  ===============================================  ===  ========  ========  ==========  ======================================
``qm_evt_*``        ``qm_evt_valid``, ``qm_evt_data``                in   540       0         slice mean  die budget of 470 ps plus 70 ps for
                                                                                                          the top's buffer and wire
``qm_evt_*``        ``qm_evt_ready``                                 out  600       0         slice mean  die budget of 530 ps plus 70 ps for
                                                                                                          the top's buffer and wire
``port_credit*``    ``port_credit``                                  in   540       0         slice mean  as ``qm_evt_valid``
``rst_n``           ``rst_n``                                        in   540       0         slice mean  as ``qm_evt_valid``
``slice_id``        ``slice_id``                                     in   540       0         slice mean  die figure, so that the tied pin has
                                                                                                          a budget
``grant_*``         ``grant_valid``, ``grant_data``                  out  600       0         slice mean  as ``qm_evt_ready``
``pfc_*``           ``pfc_valid``, ``pfc_data``                      in   705.6     -40       slice mean  60% of the period outside the slice
                                                                                                          for the link, and the -40 ps link
                                                                                                          minimum for the skew between trees
``time_now*``       ``time_now``                                     in   705.6     -40       slice mean  as ``pfc_*``
``profile_*``       ``profile_rsp_valid``, ``profile_rsp_data``      in   705.6     -40       slice mean  as ``pfc_*``
``profile_*``       ``profile_req_valid``, ``profile_req_index``     out  705.6     0         slice mean  60% of the period outside the slice
                                                                                                          for the link
``ring_*``          ``ring_in_*``                                    in   705.6     -40       slice mean  as ``pfc_*``
``ring_*``          ``ring_out_*``                                   out  705.6     0         slice mean  as ``profile_req_*``
``scan_*``          ``scan_en``, ``scan_in``                         in   588       0         slice mean  half the period, the die's 40% plus
                                                                                                          10% for the top's wiring to the east
                                                                                                          edge
``scan_*``          ``scan_out``                                     out  882       0         slice mean  75% of the period, the die's 50% plus
                                                                                                          25% for the top's wiring across the
                                                                                                          die to the east edge
==================  ===============================================  ===  ========  ========  ==========  ======================================

The worst slack of each group in flat timing across both levels, over the
four slices, is listed below (run R28, func mode, in ps). Every budget holds
with the block's own wiring and clock trees in place. ``slice_id`` is tied at
the top and has no timed path.

================  ===  ===========  ==========  ===========  ==========
Group             Dir  Setup, SS    Hold, SS    Setup, FF    Hold, FF
================  ===  ===========  ==========  ===========  ==========
``qm_evt_*``      in   +132.0       +75.2       +403.0       +25.3
``qm_evt_*``      out  +217.3       +231.9      +422.7       +101.9
``port_credit*``  in   +435.2       +67.7       +547.5       +20.6
``rst_n``         in   +107.9       +162.7      +364.4       +80.3
``grant_*``       out  +177.8       +225.8      +406.3       +102.6
``pfc_*``         in   +507.0       +251.5      +842.8       +99.5
``time_now*``     in   +540.7       +253.4      +853.5       +102.0
``profile_*``     in   +345.2       +275.9      +766.5       +115.3
``profile_*``     out  +164.0       +193.1      +657.8       +100.7
``ring_*``        in   +258.4       +279.6      +690.9       +123.8
``ring_*``        out  +145.8       +281.2      +602.5       +129.2
``scan_*``        in   +120.5       +144.3      +377.6       +65.2
``scan_*``        out  +54.1        +183.8      +285.6       +94.1
================  ===  ===========  ==========  ===========  ==========

The negative minimum on the link inputs makes the receiving slice keep the
hold margin for the skew between its own tree and the tree of the register
that launches the link. ``scan_en`` has 100 ps at the die pin but half the
period at the slice, because the top buffers it along the strip.

9. Speed grade at 1.0 GHz
=========================

9.1 Differences
---------------

Release 1.4 runs the core clock at 1.000 ns (1.0 GHz) with the function of
release 1.3.1. Its outline, signal pins, pin tables, supply pins, reset and
traffic rules are those of the 850 MHz releases, so the queue-manager and
port-logic teams build to the same tables for both grades. The items that
differ are listed below.

==============================  ===========================  ===========================
Item                            Releases 1.3 and 1.3.1       Release 1.4
==============================  ===========================  ===========================
core clock                      1.176 ns (850 MHz)           1.000 ns (1.0 GHz)
grant rate of the block         3.4 G/s                      4.0 G/s
hand-off folder                 ``build/handoff/``           ``build/handoff_1ghz/``
layouts                         release 1.3's base layers    new base layers
``TIME_STEP`` after reset       0x3AD (941)                  0x320 (800)
shaper rate unit                100 Mb/s                     117.6 Mb/s
``BLOCK_INFO[19:16]``           0 (1.3), 1 (1.3.1)           1
AHB crossing bound              1,176 ps                     1,000 ps in release 1.4.1
slice link budgets              705.6 ps                     600 ps
workload power limit, block     148.6 mW                     174.8 mW
==============================  ===========================  ===========================

9.2 Views
---------

``make handoff`` collects the views of release 1.4 under
``build/handoff_1ghz/``, with the same files as section 1. Every view comes
from the grade's layouts and constraints, the Liberty models of the block and
the slice included. The models of the two grades must not be mixed in one
chip's timing. A chip that moves from release 1.3.1 to release 1.4 takes a
full mask set, not only the metal and via layers. The grade's functional
constraints stand in ``sdc/1ghz/``, and ``sdc/egress_sched.func.sdc`` and
``sdc/sched_slice.func.sdc`` read them. The shift-mode files are those of the
850 MHz releases.

9.3 Budgets
-----------

The die port budgets do not change, because most of each is the wire of the
neighbouring block (design specification, section 10.3). The queue manager,
the port logic, the PFC source and the reset controller therefore keep the
budgets of the design specification, section 8.1. Only the shares of the
period shrink. The core chains' ``scan_in`` and ``scan_out`` pins are
budgeted at 400 ps and 500 ps in func mode, and the slice's links at 600 ps,
its scan inputs at 500 ps and its scan outputs at 750 ps. The slice's
die-facing pins keep 540 ps in and 600 ps out.

9.4 Software
------------

Software that serves both grades must tell them apart and program the values
of the grade that it finds. The register values that differ are listed below
(interface specification, sections 5.4, 6.2 and 8).

=================================  ==============  ==============  ==============
Register field                     1.3             1.3.1           1.4
=================================  ==============  ==============  ==============
``BLOCK_INFO[19:16]``              0               1               1
``TIME_STEP`` after a core reset   0x3AD           0x3AD           0x320
``GRANT_COUNT``                    running total   clears on read  clears on read
rate unit of a profile             100 Mb/s        100 Mb/s        117.6 Mb/s
rate field for 10 Gb/s             100             100             85
=================================  ==============  ==============  ==============

Software tells release 1.3.1's function by the metal revision and the grade
by ``TIME_STEP``, read after a core reset and before any write of it. A step
written by software must be that of the grade's clock, or every pause runs
short or long by the ratio of the two periods.

9.5 Figures
-----------

The figures of sections 3, 6 and 8 and of section 12 were measured on the
850 MHz layouts. The grade's clock latencies, slacks, power and drop are
recorded in run R36.

10. Eight-queue part
====================

10.1 Differences
----------------

Release 1.5 serves eight queues per port with the function of release 1.3.1
at 850 MHz. Its clocks, modes, port budgets, reset and traffic rules are
those of the 850 MHz releases, and so are its supply scheme and scan
chains. The items that differ are listed below (design specification,
section 11).

==============================  ============================  ============================
Item                            Release 1.3.2 (16 queues)     Release 1.5 (8 queues)
==============================  ============================  ============================
queues per port                 16                            8
slice outline                   89.802 x 80.460 um            78.624 x 72.630 um
die outline                     452.034 x 90.720 um           413.532 x 82.890 um
top region                      56.976 um wide                63.024 um wide
slice origins (x, at y 4.992)   6.000, 107.760, 254.496,      6.000, 96.624, 238.272,
                                356.256 um                    328.896 um
pin tables                      ``sched_slice_pins.txt``,     ``sched_slice_q8_pins.txt``,
                                ``egress_sched_pins.txt``     ``egress_sched_q8_pins.txt``
hand-off folder                 ``build/handoff/``            ``build/handoff_q8/``
refill sweep                    272 cycles (320.0 ns)         144 cycles (169.4 ns)
shaper rate unit                100.0 Mb/s                    188.9 Mb/s
``BLOCK_INFO[7:0]``             16                            8
``BLOCK_INFO[19:16]``           1                             1
==============================  ============================  ============================

The part's pin tables hold the same pins on the same edges in the same order
as the 16-queue tables, at positions respread for the shorter edges, and the
queue-manager, grant and credit pins of the die stay in line with the slice
pins that they feed. The teams of the queue manager and the port logic build
to the part's own tables. Queue numbers keep their seven bits, and a queue
of ``queue_in_port`` 8 to 15 names no queue: an event for it is transferred
and passes the event buffer like any other event, and has no effect, and its
``QUEUE_CONFIG`` word reads zero and ignores writes (interface specification,
sections 2.1, 5.6 and 6.3).

10.2 Views and software
-----------------------

``make handoff`` collects the views of release 1.5 under
``build/handoff_q8/``, with the same files as section 1, the part's pin
tables among the reports, and the 850 MHz constraints. The part is a full
mask set, and its models must not be mixed with those of the 16-queue parts
in one chip's timing. Software reads the queue count from
``BLOCK_INFO[7:0]``, sweeps queues 0 to 7 of each port, and programs rate
fields for a unit of 188.9 Mb/s, 53 for 10 Gb/s. ``TIME_STEP`` resets to
0x3AD, as in the other 850 MHz releases.

11. Release 2.0
===============

11.1 Differences
----------------

Release 2.0 is the 850 MHz part at 16 queues per port with the selection
rules that bound a lone queue's re-grant interval at 10 cycles in every
case (interface specification, sections 3.3, 5.2, 5.5 and 5.6; design
specification, section 12). Its clocks, modes, port budgets, reset, supply
scheme, scan chains and the queue manager's and port logic's rules are
those of release 1.3.2. The items that differ are listed below.

==============================  ============================  ============================
Item                            Release 1.3.2                 Release 2.0
==============================  ============================  ============================
re-grant of a lone queue        missed, with no bound (run    10 cycles in every case,
                                R54)                          proved (``make proof``)
``qm_evt_ready``                can fall when events wait     high in every cycle from
                                                              cycle 1 after a core reset
``QUEUE_CONFIG`` answer         within 5 cycles at the slice  within 12 cycles at the slice
slice outline                   89.802 x 80.460 um            108.756 x 80.460 um
die outline                     452.034 x 90.720 um           527.904 x 90.720 um (5.82:1)
top region                      56.976 um wide                56.976 um wide, at x 235.476
slice origins (x, at y 4.992)   6.000, 107.760, 254.496,      6.000, 126.720, 292.416,
                                356.256 um                    413.136 um
pin tables                      ``sched_slice_pins.txt``,     ``sched_slice_r2_pins.txt``,
                                ``egress_sched_pins.txt``     ``egress_sched_r2_pins.txt``
hand-off folder                 ``build/handoff/``            ``build/handoff_r2/``
``BLOCK_INFO[23:20]``           0                             1 (selection rules)
``BLOCK_INFO[19:16]``           1                             1
==============================  ============================  ============================

The die is longer than 5:1 because the slice keeps its height and needs
about a fifth more width for the head lengths in flip-flops at the required
52% starting utilization. The pin tables hold the same pins on the same
edges in the same order as release 1.3.2's, respread for the wider slices,
and the queue-manager, grant and credit pins of the die stay in line with
the slice pins that they feed. The queue manager may rely on
``qm_evt_ready`` being high, and the port logic sees the same credit rules.
A register access to a queue's configuration can take up to 12 cycles at
the slice, so an AHB transfer to it may take one or two more ``hclk``
cycles than in release 1.3.2.

11.2 Views and software
-----------------------

``make handoff`` collects the views of release 2.0 under
``build/handoff_r2/``, with the same files as section 1, the release's pin
tables among the reports, and the 850 MHz constraints. Release 2.0 is a
full mask set, and its models must not be mixed with those of the other
releases in one chip's timing. Software tells release 2.0 by
``BLOCK_INFO[23:20]`` = 1; rates, ``TIME_STEP`` and every register keep
release 1.3.2's meaning.

11.3 Release 2.0.1
------------------

Release 2.0.1 is release 2.0's RTL with a new layout of both levels, a full
mask set, and the release to integrate. Its pins, outlines, pin tables,
constraints, registers and neighbours' rules are release 2.0's. The items
that differ are listed below.

==============================  ============================  ============================
Item                            Release 2.0                   Release 2.0.1
==============================  ============================  ============================
slice clock tree                RVT buffers                   LVT buffers
slice insertion at SS           256.7 ps                      205.6 ps
core-domain skew, SS / FF       108.5 / 70.6 ps (missed)      72.8 / 58.3 ps
insertion to any flop, SS       404.7 ps                      352.2 ps
top placed cells                7,530                         7,954
sign-off with release bars      SIGNOFF FAIL                  SIGNOFF PASS
==============================  ============================  ============================

``make handoff`` collects release 2.0.1's views under ``build/handoff_r2/``
as section 11.2 lists them, and ``BLOCK_INFO`` reads as in release 2.0, so
software cannot tell the two apart. The models of release 2.0 must not be
used with release 2.0.1's layout, since the slice's clock arrivals differ.
Figures are from runs R50 and R53.

11.4 Releases 2.0.2, 1.5.1, 1.4.2 and 1.3.3
--------------------------------------------

These releases mend three defects of every earlier release (release notes)
and are new layouts of both levels. Pins, outlines, pin tables, constraints,
registers and the neighbours' rules are those of releases 2.0.1, 1.5, 1.4.1
and 1.3.2. ``BLOCK_INFO`` reads as in the release before, so software cannot
tell a mended part from an earlier one, and the views of an earlier release
must not be used with these layouts. Each slice holds about 130 more
registers for the copies of the shaper enables and the signs of the token
counts. Figures are from run R57.

12. Estimates and unchecked items
=================================

The items below rest on estimates or were not checked.

- SRAM timing views are typical only. Their cells carry 10% derates instead of
  5%, and every path through an SRAM is an estimate.
- SRAM power is each model's power on the workload plus the requirement's
  estimate (1.0 mW for each 32x46 or 64x28 and 3.0 mW for each 256x64). The
  models charge their clock energy on every edge, so gating the clocks saves
  all of it in idle cycles, which a real memory might not. The power figure
  of section 6.1 and the drop figures of section 6.2 are estimates.
- The kit's DRC deck ran on 36 of the slice's 81 windows and 92 of the top's
  460 (run R28), and markers of rules that stock blocks also break (9 rules in
  the slice, 16 in the top) were not judged.
- The skew across the core domain is 83.6 ps at SS against its limit of
  100 ps (run R28), the smallest margin of the clock targets.
- The re-grant interval of a lone queue has no bound in the releases of
  these views (interface specification, section 3.3). The testbench's own
  runs measured 9 cycles at worst (run R28).
- The figures in these notes come from run R28, the release run of 1.2,
  ``make signoff`` from a clean checkout, unless another run is named.
