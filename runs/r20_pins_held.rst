=========================================
R20 Slice Pins under a Changed Netlist
=========================================

Both levels now place every signal pin by name from a committed pin table
(``doc/sched_slice_pins.txt`` and ``doc/egress_sched_pins.txt``), and the
slice's outline is held at 89.802 x 80.460 um. This run shows that a netlist
change moves no pin. It was made at commit d3082dc with the RTL of commit
7b70a80, from before the stage 3 change of commit 53cff2a, in a build folder
of its own, with three threads.

1. Why
======

Before this change the slice's pins were placed by group and order, and the
placer chose each group's offset from the netlist. The stage 3 change at
53cff2a therefore moved 254 of the slice's 288 pins and 84 of the block's 387
die pins. The tables hold the positions of release 1.0 (run R19), and the
floorplan stops on a port without a row, a row without a port, a pin off its
layer's tracks or off its edge, two pins on one track, or an order that does
not follow the positions. ``make pins-demo`` shows each of the four stops on
a bad table from ``tests/cases/``:

.. code-block:: text

   pins-demo: missing_row stops the floorplan: pin table: port without a row: grant_valid
   pins-demo: extra_row stops the floorplan: pin table: row without a port: grant_spare
   pins-demo: off_grid stops the floorplan: pin table: qm_evt_data[3]: 42.180 um is off the M5 tracks
   pins-demo: shared_track stops the floorplan: pin table: qm_evt_data[3] and qm_evt_data[2] share one M5 track at 42.060 um on the south edge

2. The changed netlist
======================

The RTL of 7b70a80 synthesizes to 20,042 cells, against 20,037 for the RTL
of release 1.0 in the synthesis log of R19, and the two netlists differ. The
slice was laid out from it through the whole flow to its abstract. The
project's pin comparison (``check_floorplan.py --pin-order``) against the
slice's table gave the same line at each stage:

.. code-block:: text

   floorplan  pass  pins as in sched_slice_pins.txt  288 pins: 0 moved, 0 out of order, 0 missing, 0 extra
   placement  pass  pins as in sched_slice_pins.txt  288 pins: 0 moved, 0 out of order, 0 missing, 0 extra
   final      pass  pins as in sched_slice_pins.txt  288 pins: 0 moved, 0 out of order, 0 missing, 0 extra

The 288 signal ``PIN`` sections of the abstract (2,380 lines, supplies left
out) were extracted from this run's LEF and from R19's LEF and compared with
``diff``: they are identical. The layout closed in the flow at SS with setup
+52.8 ps and hold +17.3 ps, and at FF with hold +11.8 ps.

3. The top
==========

The top's floorplan, placed from its table, was rerun on R19's netlist and
slice views: its DEF is byte for byte that of R19. The floorplan also stops
if a queue-manager, grant or credit die pin leaves the line of the slice pin
that it feeds, so the two tables must agree.

4. Open
=======

- A pin that proves unroutable at its table position still needs a new
  release of the table. No such pin has been found.
- The LEF comparison of section 2 was made once with ``diff`` and is not part
  of CI. CI compares the placed slice's DEF with the table, and the hand-off
  compares both levels' final DEFs with their tables.
