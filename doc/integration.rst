==================================
Egress Scheduler Integration Notes
==================================

The egress scheduler is delivered as one hard block per pipe, ``egress_sched``,
built from four copies of the hardened slice ``sched_slice``. These notes give
what the chip team needs to place, connect, clock, power and test it. Pin-level
behaviour is in the interface specification, and the structure and budgets are
in the design specification.

1. Hand-off views
=================

``make handoff`` builds the views below from a clean checkout and collects
them under ``build/handoff/``, which is not committed.

=====================  ==================================================
View                   Contents
=====================  ==================================================
GDS                    assembled top with the four slices, and the slice
LEF                    slice abstract
Liberty                slice timing models at SS, TT and FF
Netlist                final Verilog of each level
SPEF                   extracted parasitics of each level
SDC                    constraints by level and mode
reports                H-tree tap arrivals, pin order of each level
=====================  ==================================================

The block's own abstract and timing model are not built yet.

2. Placement and pins
=====================

The block is a strip of about 5:1 with its long side east-west. It sits
between the queue manager (south) and the egress port logic (north), and its
height is fixed by the die plan. The pins are placed as listed below.

=========  ======================================================================
Edge       Pins
=========  ======================================================================
south      each slice's ``qm_evt_*`` and ``grant_*`` pins, in slice order from
           west to east, each group under its own slice
north      ``port_credit`` over its slices, ``pfc_valid`` and ``pfc_data`` at the
           middle, ``clk`` and ``rst_n`` at the middle
west       AHB-Lite (``ahb_*``), ``hclk`` and ``hresetn``
east       scan (``scan_en``, ``scan_in``, ``scan_out``)
=========  ======================================================================

The exact pin order that the queue-manager and port-logic teams build to is
written from the final layout to ``reports/egress_sched_pin_order.txt`` among
the hand-off views, edge by edge and west to east.

3. Clocks and resets
====================

``clk`` enters at the middle of the north edge and feeds the block's own
H-tree, so the chip's clock tree must end at that pin. ``hclk`` is
asynchronous to it. Both resets are asserted asynchronously and released
synchronously to their own clock. ``rst_n`` must stay low for at least 16
``clk`` cycles and ``hresetn`` for at least four ``hclk`` cycles.

4. Traffic rules for the neighbours
===================================

The queue manager must answer every grant with exactly one head event and
must announce every non-empty queue again after a core reset, without sending
answers owed from before it. The port logic must return every free credit
after a core reset, starting with the first cycle after release. Every queue's
configuration must be written once after power-up. These rules are stated in
full in the interface specification, sections 3, 4 and 9.

5. Power
========

The block has one supply pair, VDD and VSS, carried on an M8 and M9 mesh that
is for power only. The chip's bumps are expected on the pitch stated in the
design specification. The static IR drop budget of 3% is split into 2% for
the top and 1% for each slice, because the two drops add.

6. Test
=======

Each slice has four scan chains and the top has two core chains and one
fabric chain, 19 in all. ``scan_en`` selects shift, in which both clocks run
at 100 MHz.
