=====================================
Egress Scheduler Design Specification
=====================================

1. Design
=========

The egress scheduler ``egress_sched`` picks the next packet for each of 32
ports of 100 Gb/s in one pipe of a data-center switch. It issues one grant per
cycle in each of its four slices at 850 MHz (3.4 G grants/s). Release 1.4 is
a speed grade of the same design at 1.0 GHz (4.0 G grants/s), described in
section 10. Strict priority
runs over eight classes, deficit round-robin (DRR) within a class, and the
port with the earliest deadline wins among the ports that hold egress credit.
Priority flow control (PFC) events pause a port and priority, and a token
bucket per queue shapes its rate.

The block is built in two levels. The hardened slice ``sched_slice`` serves
eight ports of ``QUEUES_PER_PORT`` queues and is placed four times. The top
``egress_sched`` holds the AHB-Lite slave and its clock-domain crossing, the
register ring master, the PFC intake, the timebase and two copies of the shaper
profile table. Pin-level behaviour, the register map and reset latencies are
given in the interface specification. The review findings are kept in the
design review.

The sizing parameter ``QUEUES_PER_PORT`` in ``sched_pkg`` may be set from 8 to
16. Every memory keeps its full size at any setting, and a slice is never
instantiated with an override.

2. Clocks, resets and modes
===========================

The block has two clocks, listed below. They are asynchronous to each other.

=========  ===================  ==========  ========  ============================================
Clock      Source               Functional  Shift     Domain
=========  ===================  ==========  ========  ============================================
``clk``    north edge, middle   1.176 ns    10.0 ns   slices, PFC intake, timebase, ring master,
                                                      profile tables, core half of the crossing
``hclk``   west edge            4.0 ns      10.0 ns   AHB slave and the fabric half of the crossing
=========  ===================  ==========  ========  ============================================

In release 1.4 the functional period of ``clk`` is 1.000 ns (section 10.2).

The crossing and the reset rules of the interface specification (sections
6.1 and 9) hold at any phase for an ``hclk`` period of 2 to 4.33 ``clk``
periods, 2.35 to 5.10 ns at 850 MHz and 2.0 to 4.33 ns at 1.0 GHz. The
lower end is set by the window of three ``hclk`` cycles in which a core
reset reaches the fabric half, and the upper end by the 16 ``clk`` cycles of
``rst_n``, which must outlast three cycles of each clock so that the fabric
half clears its request toggle before the core half leaves reset (run R55).
``hclk`` may stop high or low between transfers and during one, provided
that it runs at its period through every core reset and that neither reset
is asserted while it is stopped.

Two modes are signed off. In ``func`` the scan enable is low and both clocks
run at their functional periods. In ``shift`` the scan enable is high and both
clocks run at 100 MHz. Setup uncertainty is 35 ps and hold uncertainty is
8 ps in both modes.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous reset. ``rst_n`` is released synchronously to
``clk`` by the chip's reset controller and reaches every slice without a
register, so all four slices leave reset in the same cycle. Inside each level
the reset is staged along the data paths. The register at a pin uses ``rst_n``
itself, and each later stage of that path uses ``rst_n`` delayed by one more
cycle, so a transfer taken at a pin in the first cycle after release meets
logic that is already out of reset. ``hresetn`` is used by the AHB slave as it
arrives. Each reset is also passed through a synchronizer into the other
domain, where it holds that domain's half of the crossing in reset.

3. Slice
========

3.1 Units
---------

A slice contains the units below.

================  ================================================================
Unit              Function
================  ================================================================
``evt_intake``    queue-manager event skid buffer with registered ready, head valid
                  update, head-length write
``state_rmw``     read-modify-write of queue state over four banks, with forwarding
                  of every older operation on the same entry
``refill_scan``   token refill at a fixed cadence, reading the queue's profile from
                  the top
``pause_timer``   paused bits per port and priority, PFC writes, expiry scan
``sel_tree``      eligibility, DRR pointers, per-port strict priority, port selection
``grant_out``     grant register, last pause and credit check, credit counters
``ring_stop``     ring node with the slice's registers and memory access
================  ================================================================

3.2 Memories
------------

Each memory sits behind a wrapper. The slice holds seven, listed below.

=================  ==================  =====  ============================================  ============================
Wrapper            Macro               Count  Contents                                      Index
=================  ==================  =====  ============================================  ============================
``sram_2p_32x46``  fakeregfile_32x46   4      deficit (17), tokens (17), head length (12)   bank port[1:0], entry
                                                                                            {port[2], queue in port}
``sram_1p_64x28``  fakeram7_64x28      2      quantum (16), profile (8), class (3),         bank port[0], entry
                                              shaper enable (1)                             {port[2:1], queue in port}
``sram_1p_64x28``  fakeram7_64x28      1      pause expiry time (28)                        port * 8 + priority
=================  ==================  =====  ============================================  ============================

Banking the state by port spreads the port selection over the four state
banks, so a single busy class on every port still needs at most one read and
one write per bank and cycle. Banking the configuration by ``port[0]`` lets
the refill's read withhold only the four ports of one bank.

Each wrapper clocks its macro through a clock gate of its own, one for each
port of a two-port register file, enabled by that port's read or write enable,
and one for a single-port memory, enabled by its chip enable. The macros'
models charge their clock energy on every edge, whatever the enables, so an
SRAM is clocked only in the cycles that access it. The macro's own enables
stay connected, and ``scan_en`` opens every gate in shift mode. The top's
profile tables are gated in the same way.

3.3 Eligibility
---------------

Eligibility lives in flip-flops. Each queue has a head valid bit, the sign
of its token count, an update pending bit, a state valid bit and copies of
its class and shaper enable. The sign follows every grant update and refill
result that writes the count, and condition 2 is the enable copy or the sign
clear, so it follows the queue's present enable whatever enable an update
had read. Each (port, class) group has a DRR pointer, an in-flight
bit and the queue it is waiting for. Each port has a credit counter, and each
port and priority a paused bit.

3.4 Selection pipeline
----------------------

The selection is a pipelined comparator tree with a register after each
level, as in the pipelined register tree of the hardware priority queue
references (Wu and Rovinski, "Revisiting Hardware Priority Queue
Architectures", section Current Approaches and Limitations). Its stages are
listed below.

======  ==========================================================================
Stage   Work
======  ==========================================================================
1       per-port, per-class request vectors from the eligibility flops, the pause
        and credit vectors and the in-flight bits
2       per port, the highest class with a request and the first requesting
        queue at or after that group's pointer
3       the port with the earliest deadline (ties to the oldest last grant),
        among ports with a candidate that are not withheld or locked out; the
        state and configuration banks of the winner are read at the edge that
        registers this stage
grant   turn end from deficit and length, last pause and credit check, grant
        register
======  ==========================================================================

A port that wins stage 3 is not offered in the next three cycles, so the
candidates formed in stages 1 and 2 before it won are never used. A port needs
at most one grant every 5.7 cycles (64-byte frames at 100 Gb/s), so this costs
no bandwidth. Each port's stage-1 and stage-2 logic is placed as a group beside
that port's eligibility flops, because a register tree laid out flat loses
clock rate quickly as it grows (Huang, Lim and Cong, "A Scalable,
High-Performance Customized Priority Queue", section III.B).

3.5 State pipeline
------------------

The grant stage has the head length, deficit and quantum from the stage-3 read
and computes ``turn_end`` before the grant is registered. ``state_rmw`` then
writes the new deficit and token count back two cycles after the grant. Every
operation on an entry (grant update, refill, head-length write, ring access)
takes the newest value of each field from every older operation on the same
entry that is still in the pipeline or in the write buffer. A head-length write
uses the bit mask and merges into a pending write of the same entry. Writes
that meet a busy write port wait in a per-bank write buffer. The grant's read
never waits.

3.6 Refill and pause
--------------------

The refill visits one queue every two cycles in a fixed order that rotates over
the state banks, then eight idle visits, so each queue is refilled once in
every sweep of ``2 * (8 * QUEUES_PER_PORT + 8)`` cycles. In its visit cycle it
reads the queue's configuration word and state, and stage 3 withholds the four
ports of that configuration bank for the cycle. The profile is read from the
top's table over the profile link. The two slices that share a table copy
request in opposite cycle parity.

The pause timer keeps each port and priority's expiry in the 64x28 memory and
each port's link-pause expiry in flip-flops. A source bit per port and
priority names the expiry that governs. Every PFC event is at most one memory
write and never waits. The expiry scan steps to the next entry in each cycle
without a PFC write, and reads it only while some priority pause is held. An
expiry read with no priority pause held would clear nothing, and only a PFC
write can start one, so the paused bits follow exactly the same cycles as
with a read in every cycle.

4. Top
======

The top contains the units below.

=================  =====  ========================================================
Unit               Clock  Function
=================  =====  ========================================================
``ahb_slave``      hclk   AHB-Lite slave, one transfer at a time, wait states until
                          the core answers
``ahb_crossing``   both   request and response held stable and qualified by toggle
                          synchronizers, each reset synchronized into the other side
``ring_master``    clk    top registers, register ring through slices 0 to 3
``pfc_intake``     clk    PFC pin register, slice decode, equal-latency transport
``timebase``       clk    28-bit time in units of 0.32 ns, equal-latency broadcast
``profile_table``  clk    one 256x64 copy serving two slices in alternate cycles
``sync_cell``      both   synchronizer wrapper
=================  =====  ========================================================

Copy A of the profile table serves slices 0 and 1 and copy B serves slices 2
and 3. Both copies are written together.

5. Loop budgets
===============

5.1 Re-grant
------------

A queue alone in its port must be granted again within 10 cycles. The loop is
counted below for a queue manager that answers in the cycle after it samples
the grant.

=================================================  ======
Step                                               Cycles
=================================================  ======
grant register to the queue manager and back       2
event capture at the slice pin register            1
head valid set                                     1
selection stages 1 to 3                            3
grant stage                                        1
total                                              8
=================================================  ======

The slice takes 7 of these cycles, because the head valid bit and stage 1
are set in the same cycle. A refill slot can withhold the port for one more
cycle. The queue offers again 5 cycles after its grant at the pins, and stage 3
keeps the deadline of that grant for an offer that comes within 5 cycles. A
port that returns from a credit stall, a pause or an empty queue offers later
than that and starts a fresh deadline 10 cycles after its offer, so it ranks
behind the lone queue unless it came back by the cycle of the queue's last
grant. With seven ports returning together from long or short credit stalls,
in every refill phase, the interval reached 9 cycles (run R17).

The bound fails where winners are dropped. The grant stage drops a stage-3
winner whose class is paused by the time of its grant, and the drop moves
neither the port's deadline nor its age, so the port still ranks ahead of
the lone queue when its three cycles of hold-out end. Three ports of the
lone queue's configuration bank fill the three selection cycles in four
that the refill leaves to the bank. With one drop of each the interval is
10 cycles, and each further drop of each adds four, so with *d* drops it is
10 + 4 (*d* - 1) cycles, and 34 with seven, the most that eight classes
allow without a resume, at 16 queues per port (run R40). A link resume
clears all eight paused bits of a port at once, so a rival can be dropped
again and again for one PFC event a drop and one resume every seven drops,
and never loses its offer. Three rivals then hold the lone queue until the
first idle visits of the refill sweep (272 cycles at 16 queues per port,
144 at 8), and a fourth rival of the other bank covers those visits, so the
interval lasts as long as the events do (run R54). Releases up to 1.5
miss the limit in this case. Release 2.0 moves the deadline and age on
every win instead of every grant (section 12.2).

5.2 Pause stop
--------------

No grant of a paused port and class may leave more than 12 cycles after the
PFC event reaches the pin. The path is counted below.

=================================================  ======
Step                                               Cycles
=================================================  ======
PFC pin register at the top                        1
decode and first transport stage                   1
second transport stage                             1
slice pin register                                 1
paused bit set                                     1
grant register to the pin                          1
total                                              6
=================================================  ======

6. Floorplan
============

6.1 Slice
---------

A slice is sized at 52% utilization, counted as standard-cell and macro area
over its core area. The macros take 672 um2: four 32x46 register files of
6.08 x 16.8 um (409 um2) and three 64x28 memories of 14.63 x 6.0 um (263 um2).
The planned 22,000 cells take about 3,000 um2, which gives about 7,060 um2 of
core, for example 88 x 80 um. The first synthesis sets the real figure, and
the slice's aspect is chosen so that the die stays near 5:1.

The first synthesis at 16 queues per port gave 20,042 cells and 3,266.5 um2
with the macros (run R01), so the parameter stays at 16, the setting nearest
22,000 cells. The slice's width and height are solved from that area at 52%
and from the measured width of the top region (57 um), so that the whole die
is 5:1. The slice comes out at 89.802 x 80.460 um, with a core of
85.482 x 76.140 um (run R09). Placement, the clock tree and hold repair raise
its utilization to 61.1%.

Slice pins follow the data flow. Queue-manager events and grants are on the
south edge, and port credits, PFC, timebase, profile links, reset and the clock
(at the middle) are on the north edge. ``ring_in`` is on the west edge and
``ring_out`` on the east edge. The memories' pins are all on their left edge on
M4, and each memory faces the logic that uses it. Slices route M1 to M5 and
carry their supply pins on M5.

6.2 Top
-------

The die is a strip of about 5:1 with the long side east-west. From west to
east it holds a 6 um band, slice 0, a 12 um channel, slice 1, the top region,
slice 2, a 12 um channel, slice 3 and a 6 um band. Bands of about 5 um along
the north and south edges hold port buffers and the H-tree's tap buffers. All
slices have orientation R0. The top region holds both profile tables (1,404
um2 with copy A facing west and copy B mirrored to face east) and the top's
own logic, at about 50% utilization, which makes it about 80 um wide. With
slices of 88 x 80 um the die is about 470 x 90 um.

The top's own logic came out at 2,402 cells (run R03), far below the plan's
estimate, so its region is sized by the two tables with their pin gaps and the
H-tree root column, 57 um wide. With 6 um bands at the ends, 12 um channels
and bands of about 5 um along the north and south edges, the die is
452.034 x 90.720 um (41,008.5 um2), 4.98:1 (run R06).

The top routes signals on M1 to M7, and over the slices on M6 and M7 only. M8
and M9 carry power only. The top grid is an M8 and M9 mesh with M7 and M6
straps that drop onto the slices' M5 straps and onto the top's own rows.
The M6 and M8 straps of the two rails are laid in pairs centred on the
midline of the slices' M5 straps, so that both rails reach the slices over
equal lengths. Supply is fed from the chip's bumps, which stand on a 30 um
square grid with VDD and VSS alternating as on a checkerboard and pads of
16 um. Each bump feeds the M9 straps of its own net under its pad.

6.3 Spare cells
---------------

Both levels carry spare cells, so that a later change of function can be
made in the metal and via layers alone. Spares are laid in clusters on a
regular grid once the clock tree is built and repaired, ahead of global
routing, and take free sites while every other cell is held in place. The
starting utilization, the tree and the repaired paths are therefore those of
a layout without spares. Each cluster holds one cell of every kind and a
tie-low cell, whose net holds every spare input low, the flop's data and
clock pins too. Spare outputs are left open. All spares but the flop are
kept from timing and design repair, and no spare is on a scan chain or a
clock net.

The mix follows the changes that a register-level fix of this block needs:
decoding an address or a state (NAND2 to NAND4, NOR2, NOR3), gating or
clearing a register's next state (AND2, OR2, and AO21 or AO22, which serve as
an AND2 with their B inputs left low), a two-way mux (AO22 with an
inverter), inversion and buffering (two INVx2 and a BUFx4, which also serve
the timing repair of a change), a count or compare bit (XOR2) and a flop
(DFFHQNx1). All are RVT cells. The top's registers are fewer and lie along a
452 um strip, so its clusters are smaller and keep the decode, gate, mux,
buffer and flop kinds. The grid points that fall on a macro move to the
nearest free row within the reach given below, and are dropped where a
cluster already stands within half a pitch.

The grids are listed below. The count is about 2% of each level's placed
cells (23,055 in a slice and 7,053 in the top, without spares). A register
is never further from a grid point than half the sum of the two pitches,
which gives the stated reach, measured from the register's centre to the
cluster's centroid.

==========  ===========  ===========  ========  ======  =====  ======  ==========
Level       Cells each   Pitch, um    Move, um  Groups  Cells  Share   Reach, um
==========  ===========  ===========  ========  ======  =====  ======  ==========
slice       15           14.2 x 15.2  7         30      450    1.95%   15
top         8            50 x 30      18        22      176    2.50%   40
==========  ===========  ===========  ========  ======  =====  ======  ==========

The top's share lies above 2% because its strip needs a row of clusters along
the upper band and columns in both end strips, both channels and the middle
region. ``scripts/spare_cells.py`` checks every cluster, its ties, the open
outputs, the scan chains and clock nets, and every register's reach.

6.4 Metal revision
------------------

``BLOCK_INFO[19:16]`` is read from ``metal_revision`` in ``rtl/common``. Each
bit has a tie-high and a tie-low cell of its own, and its read path joins the
one that the revision names. Synthesis and layout keep both cells. The two
cells of a bit stand side by side, at least three rows inside the die's
edge, whose rows are the most crowded. In release 1.4 they stand in a column
in the lower half of the top region (section 10.1). A metal change sets a bit by
swapping the two cells' outputs between their nets, so that the gate that
reads the bit keeps its net and pin. The revision is 0 in release 1.3 and 1
in releases 1.3.1 and 1.4 (section 10.4).

6.5 Metal change of release 1.3.1
---------------------------------

Release 1.3.1 makes ``GRANT_COUNT`` clear when read (interface specification,
section 6.3) and sets the metal revision to 1. The RTL and testbench changes
stand as patches under ``eco/``, which make applies to a copy, so that the
frozen sources still rebuild release 1.3. Each level's change is a script on
its routed 1.3 database, and no cell is added, removed, moved or resized.

In the slice, spares decode a read of offset 0x480 from the ring stop's
request registers (two NAND4, a NAND3, a NOR3, a NOR2), qualify it with the
taken slot and the core reset (AND2, NAND3, INV), and derive a reset that also
falls on that read (AND2, BUFx4). The count's gate inputs that take the
reset move to it. Six count bits whose gates take the reset in another form
get an AND of their data with the read's complement, through a buffer. The
count's clock gate opens on the read (OR2), and bit 0 takes the grant of the
read's cycle (AO21). Spares are taken nearest to the cells that they serve.
The top swaps revision bit 0's tie outputs. Only the touched nets are routed
again, and where the router leaves a violation the nets of the cells within
2 um lose their wires too for another round.

The changed netlists are proved against a synthesis of the patched RTL, the
patched testbench runs on them, and a comparison of the 1.3 and 1.3.1
layouts layer by layer (``scripts/layer_compare.py``) shows which masks
change. Each level has a sign-off configuration of its own for release
1.3.1, with the same limits, a frozen table that keeps the base layers,
placement, pins, outline and clock tree of release 1.3, and goals of no
cell added, removed, moved or resized.

7. Clock tree
=============

7.1 Structure
-------------

A scripted H-tree on M6 and M7 runs from the ``clk`` pin at the middle of the
north edge to one tap per slice, at the clock pin in the middle of the slice's
north edge. The root splits east and west to branch buffers in the two plain
channels, and each branch splits to its two slices' taps, so every path has the
same length. The top's own core-clock flip-flops hang on their own branch from
the root, delayed to arrive with the slices' mean. Each slice builds its own
tree below its tap.

Inside the slice the SRAM clock gates are kept off the tree builder, which
would clock them on a tree of their own well ahead of the registers. Each gate
is fed from the net that drives the nearest leaf buffer, so that its SRAM is
clocked at the depth of the registers around it. It is an SLVT ICGx4, whose
delay of 48 ps at SS is close to a leaf buffer's, and it is placed at its
SRAM's clock pin. A slower gate clocks the SRAM late, and hold repair then buffers the
setup-critical SRAM inputs (run R25).

7.2 Targets
-----------

The clock targets are listed below, with the check that computes each. They
hold at SS, 0.63 V, 100 C with 5% OCV. The spread and the skew must also hold
at FF.

=========================  =======  ==================================================
Figure                     Limit    Computed by
=========================  =======  ==================================================
tap arrival spread         15 ps    H-tree tap report
H-tree after the root      120 ps   H-tree tap report
insertion                  595 ps   flat timing across both levels (``clock_insertion``)
core-domain skew           100 ps   flat timing across both levels (``clock_skew``)
=========================  =======  ==================================================

The H-tree tap report runs as ``make egress_sched-taps``, and flat timing
across both levels runs in ``make own-checks``.

Insertion is planned as at most 260 ps in the H-tree and 300 ps in a slice's
own tree. At most 50 ps of the skew is spent inside a slice. The H-tree keeps
at most 120 ps of delay after its root, so 5% derates add at most 12 ps
between taps.

7.3 Definitions
---------------

A tap is a slice's ``clk`` pin. Arrivals are counted from the block's ``clk``
port, and early and late arrivals carry the 5% OCV derates.

The tap arrival spread is the latest late arrival at one tap less the
earliest early arrival at another, with the path that the two taps share
removed, taken over every pair of taps. For taps on different branches that
path ends at the output of the H-tree root buffer, and for taps on the same
branch at the output of their branch buffer. The H-tree tap report gives it at SS and at FF, with
the nominal spread (without derates) beside it.

The insertion is the latest late arrival at the clock pin of any core-clock
register or SRAM, in the slices and the top. The limit applies at SS, and flat
timing across both levels reports the figure at FF as well.

The skew across the core domain is the latest late arrival less the earliest
early arrival over the clock pins of every core-clock register in the four
slices and the top. The common path, from the ``clk`` port through the H-tree
root buffer, is removed. Flat timing across both levels gives it at SS and at
FF, with the nominal spread beside it.

8. Budgets
==========

8.1 Timing
----------

The budgets below hold at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
Port delays count from the mean clock arrival at the registers.

=============================  ==============================================================
Budget                         Value
=============================  ==============================================================
top inputs                     QM events and port credits 470 ps, PFC 590 ps, AHB 2.0 ns
top outputs                    grants and ``qm_evt_ready`` 530 ps, AHB 2.0 ns
slice inputs from die pins     die figure plus 70 ps for the top's buffers and wire
slice links to the top         60% of the period outside the slice (706 ps), registered at
                               both ends, minimum input delay -40 ps
=============================  ==============================================================

The -40 ps minimum input delay on the inner links makes the receiving slice
keep hold margin for the skew between the slices' own trees.

The register behind a die pin belongs to a neighbouring block and shares no
clock path with the block's tree. The top's die ports are therefore timed
against virtual clocks, ``clk_port`` and ``hclk_port``, whose latency is the
mean arrival at the registers of ``clk`` and ``hclk``, and no common clock
path is credited on a die-port path. A virtual clock has one latency, so this
needs one corner a session, which is how sign-off and flat timing run. The
layout flow repairs both corners in one session. There the budgets refer to
the register nearest the mean, whose clock path is shared with the launching
or capturing register and earns credit of 5 to 25 ps. Sign-off and flat
timing hold the layout to the virtual clocks. The slice's own pins face the
top's logic, which is clocked from the same H-tree, and keep the slice's
mean arrival as their reference.

Every path across the AHB crossing is bounded to one functional period of
the core clock, the faster clock of the pair, in both modes and grades, so
that a word or a toggle settles before the first stage of its synchronizer
can take it. The bound is 1,176 ps at 850 MHz and 1,000 ps at 1.0 GHz, and
sign-off holds the longest ``set_max_delay`` of each grade to it.

8.2 Power, area and cells
-------------------------

The remaining budgets are listed below.

=============================  ==============================================================
Budget                         Value
=============================  ==============================================================
static IR drop                 slice 1.0% and top 2.0% of the supply, 3% together
SRAM power for IR              1.0 mW per 32x46 or 64x28, 3.0 mW per 256x64 (estimates)
workload power at TT           slice 34.1 mW, block 148.6 mW
hold-fix cells                 at most 10% of standard-cell area
SLVT cells                     at most 25% of cells
cells                          slice about 22,000, top about 2,400 of its own, block about
                               99,000 as placed
SRAMs                          30 as placed, 7 in each slice and 2 in the top
=============================  ==============================================================

The IR budget is split between the levels because their drops add.

Workload power is measured by the sign-off command's power check on the
testbench's workload run, at TT with the extracted parasitics. It is each
instance's Liberty power plus the fixed SRAM estimate above for each macro, and
at the top each slice counts with its own run's figure. The SRAM models charge
1.345 pJ on each clock edge, so a clock pin that sees every cycle draws
2.29 mW at 850 MHz, and the macros' energy follows the cycles in which they
are clocked. The limits are 10% below release 1.1 (37.92 mW per slice), and
four such slices with the top's own 12.16 mW for the block. The breakdown by
unit and cell class is given by ``scripts/power_breakdown.py`` from the power
check's reports (runs R24 and R27).

In release 1.3 the block holds 101,249 cells as placed, 99,273 without its
spare cells, with 23,505 (23,055) in each slice and 7,229 (7,053) in the top
(run R32). Release 1.2 held 99,552 (run R27), 23,041 in each slice and
7,388 in the top, and 30 SRAMs. A slice synthesizes to 20,187 cells and gains
its clock tree, 1,575 hold-fix cells and timing repair in the layout. The
top's own 2,418 cells roughly triple, mostly by the buffers that timing and
design repair add on the links and pins that run along the strip, and by 622
hold-fix cells (all figures of run R27, with the SRAM clock gates of release
1.2 and every net held to 32 loads).

The requirements estimated the top's own logic at about 11,000 cells. The top
synthesizes to 2,402 standard cells with every unit present (run R11), and to
2,401 with the crossing exceptions scoped by register (run R19), and to
2,413 under the fanout limit of 32 (run R23), and to 2,418 with the profile
tables' clock gates (run R27), so its planned size is corrected to about
2,400. No logic is added to reach a size.
The count per unit below was made by synthesizing each unit of the top alone
from the frozen RTL, with the project's synthesis script and only the unit's
clocks constrained. A count includes the unit's clock gates and synchronizers
and leaves out its SRAM macro.

============================  =====  =========  =====
Unit                          Cells  Registers  Share
============================  =====  =========  =====
``ahb_slave``                   208         52   8.1%
``ahb_crossing``                182         67   7.1%
``ring_master``                 557        132  21.6%
``pfc_intake``                  464        220  18.0%
``timebase``                    644        262  25.0%
``profile_table``, 2 copies     518        164  20.1%
total                         2,573        897   100%
============================  =====  =========  =====

The units sum to 2,573 cells, 171 more than the flat synthesis of the top.
Registers (897) and clock gates (14) agree exactly. The difference lies in
inverters and buffers (791 alone against 629 flat) and in ten logic gates, at
the unit boundaries that the flat synthesis optimizes across. The top module
itself adds only wiring, one gate and tie cells.

None of the units holds a wide structure in standard cells, so none needs
more. Each profile table keeps its 256 entries of 64 bits in an SRAM macro,
and its cells are the request registers of its two slices, the 64-bit response
register and the ring's access. The AHB slave has one transfer outstanding, and
the crossing carries one request word and one response word, so both are
narrow. The ring master holds the command, the top registers and a single ring
slot, because one transfer is on the ring at a time. Most of the timebase and
the PFC intake are the two transport stages that bring the time (28 bits) and
the decoded events (24 bits) to all four slices with equal latency. The unique
logic of the block is therefore about 22,600 cells as synthesized (20,187 in
the slice and 2,418 in the top, run R27), against the requirement's estimate
of 33,000.

9. Verification
===============

The reference model and the self-checking testbench are written from this
specification and the interface specification. The testbench tests all four
slices where they stand. Its runs are listed below.

=================  ==========================================================================
Run                Purpose
=================  ==========================================================================
workload           sustained traffic on every port, grant rate, re-grant interval
core_reset         core reset alone in mid-traffic, event, pulse and PFC in cycle 0
fabric_reset       fabric reset alone during a transfer, access in the first cycle after it
pfc_storm          one PFC event per cycle to one port, link pauses and resumes, pause stop
single_class       one class on every port at line rate
drr_ratio          DRR shares with answers after 0 to 3 cycles
shaper             shaper accuracy with refill and grant on one entry
min_quantum        quantum equal to the frame, a turn end on every grant
credit             credit exhaustion and return
registers          register map, errors and profile writes
port_rr            a lone queue beside six busy ports and one idle port
queue_sweep        every queue position, classes opened one at a time by resume and expiry
=================  ==========================================================================

Release 1.3.1 runs the same twelve runs with the patched testbench. In
them every ``GRANT_COUNT`` read is checked against the grants since the
previous read, reads in the registers run meet a grant in the cycle that
they sample, the reads add up exactly to the grant total once traffic
stops, a second read returns 0, the core_reset run reads the count as early
after each core reset as the crossing allows, and ``BLOCK_INFO`` reads
revision 1. A bench of its own, ``tests/revision_tb.sv``, reads
``BLOCK_INFO`` and checks the revision that it is given.

Sign-off uses the installed ``signoff`` command for both levels and both
releases. The project's own scripts cover scan shift through every chain, a
four-state simulation after reset, flat timing across both levels, the
tap-arrival report, insertion and skew across the core domain, hold-fix
area, SLVT share, utilization, the sum of the two levels' IR drop, the spare
cells of both levels, the metal revision read from the final netlists, the
pause timer against its release 1.1 copy, and for release 1.3.1 the layers
that changed from release 1.3.

10. Speed grade at 1.0 GHz
==========================

10.1 Build
----------

Release 1.4 runs the core clock at 1.000 ns (1.0 GHz), and the block grants
4.0 G per second. It has the function of release 1.3.1 and the same die and
slice outlines, pin tables, SRAMs, partitions, H-tree, spare-cell scheme and
modes. The cycle budgets of section 5 do not change and no stage is added.
The time comes from placement, sizing and threshold voltage, and from the
floorplan where a report shows a long wire.

The period is 176 ps shorter. From the worst setup slack of release 1.3.1 at
SS (+40.2 ps in the slice and +67.4 ps in the top, run R32), a
register-to-register path must therefore gain about 136 ps in the slice and
about 109 ps in the top. Half-period and link paths need less.

The grade is built from the frozen sources. Make copies the project to
``build/1ghz/tree``, applies the patches below in the order listed, and runs
the copy's flow under ``build/1ghz/build``. The 850 MHz releases stay
buildable beside it.

=======================================  ==================================================
Patch                                    Change
=======================================  ==================================================
``eco/rtl.patch``, ``eco/tb.patch``      release 1.3.1: ``GRANT_COUNT`` clears when read,
                                         ``BLOCK_INFO[19:16]`` reads 1
``grade/rtl.patch``                      ``TIME_STEP`` resets to 0x320 (800)
``grade/design.patch``                   clock period of 1.0 ns in the design files,
                                         functional constraints from ``constraints/1ghz``
``grade/tb.patch``                       testbench of the grade (section 10.7)
=======================================  ==================================================

The grade's layout settings are appended to those of each level. In the slice
the spares join after the hold repair at global routing
(``grade/sched_slice.settings.tcl``), so that they take no site that the
repair needs. Laid after the clock tree as in release 1.3, they took free
sites beside the buffers that this repair places on the scan enable's gating
paths, which cost the slice setup slack (run R30). At the top the revision
tie pairs stand one pair every two rows in a column in the lower half of the
top region, below the profile tables (``grade/egress_sched.settings.tcl``).
That part of the region holds few cells and leaves the router room for a
later metal change. In release 1.3.1 the change of one revision bit, whose
ties stood in the crowded upper band, rerouted 1,929 of the top's nets (run
R31).

10.2 Clocks
-----------

Only the functional period of the core clock changes, as listed below.

=========  ==========  ==========  ========
Clock      850 MHz     1.0 GHz     Shift
=========  ==========  ==========  ========
``clk``    1.176 ns    1.000 ns    10.0 ns
``hclk``   4.0 ns      4.0 ns      10.0 ns
=========  ==========  ==========  ========

Setup and hold uncertainty stay at 35 ps and 8 ps in both modes.

The paths of the AHB crossing are bounded by the rule of section 8.1, one
functional core period, which is 1,000 ps at 1.0 GHz in both modes. Release
1.4 had kept the 850 MHz bound of 1,176 ps. Release 1.4.1 takes the bound
from the rule.

10.3 Port budgets
-----------------

The die port budgets stay at the figures of the requirements, because most of
each is the wire of the neighbouring block, which does not shrink with the
period. Scaled with the period, the PFC budget would let a path pass sign-off
that fails on the chip against a source that still arrives at 590 ps. The
top's budgets are listed below. They count from the mean clock arrival at the
block's registers, through the virtual clocks of section 8.1.

======================================  ========  ========
Budget                                  850 MHz   1.0 GHz
======================================  ========  ========
QM events and port credits in           470 ps    470 ps
PFC events in                           590 ps    590 ps
``rst_n`` in                            470 ps    470 ps
grants and ``qm_evt_ready`` out         530 ps    530 ps
AHB-Lite in and out                     2.0 ns    2.0 ns
``scan_en`` in                          100 ps    100 ps
core ``scan_in``, 40% of the period     470.4 ps  400 ps
core ``scan_out``, 50% of the period    588 ps    500 ps
======================================  ========  ========

The slice's budgets are derived from these and from the period, as listed
below. They count from the mean clock arrival at the slice's registers. The
die-facing pins keep the die figure plus 70 ps for the top's buffer and wire,
neither of which shrinks with the period. The links and the scan pins take
shares of the period and scale with it. The scan shares are the die's 40% and
50% plus 10% and 25% for the top's wiring to the east edge and across the
die.

=============  ==========================================  ===================  ========  ========
Group          Pins                                        Derivation           850 MHz   1.0 GHz
=============  ==========================================  ===================  ========  ========
die inputs     ``qm_evt_valid``, ``qm_evt_data``,          470 ps + 70 ps       540 ps    540 ps
               ``port_credit``, ``rst_n``, ``slice_id``
die outputs    ``qm_evt_ready``, ``grant_*``               530 ps + 70 ps       600 ps    600 ps
links          ``pfc_*``, ``time_now*``, ``profile_*``,    60% of the period    705.6 ps  600 ps
               ``ring_*``, in and out
link minimum   the link inputs                             skew between trees   -40 ps    -40 ps
scan inputs    ``scan_en``, ``scan_in``                    50% of the period    588 ps    500 ps
scan outputs   ``scan_out``                                75% of the period    882 ps    750 ps
=============  ==========================================  ===================  ========  ========

10.4 Timebase step and revision
-------------------------------

The timebase counts in units of 0.32 ns with eight bits of fraction. The step
that keeps it in real time is therefore the clock period divided by 0.32 ns,
times 256. ``TIME_STEP`` resets to the step of the grade's clock, because a
pause taken before software writes the step must never end early. The steps
follow from the clock frequency and are listed below.

=======  ===========  ==========  ============  ===========
Grade    Period       Exact step  Reset value   Timebase
=======  ===========  ==========  ============  ===========
850 MHz  1.17647 ns   941.18      0x3AD (941)   0.019% slow
1.0 GHz  1.00000 ns   800         0x320 (800)   exact
=======  ===========  ==========  ============  ===========

With the 850 MHz step at 1.0 GHz every cycle would count as 1.176 ns, and a
PFC event of 0xFFFF quanta would expire after 285.3 us instead of 335.5 us,
15% early. At 850 MHz the step of 941 is rounded down from 941.18, so the
timebase runs 0.019% slow and a pause ends late by that share of its length,
which is the safe side. The constraints' period of 1.176 ns is a timing
margin only and sets no step. A testbench that runs the clock at 1.176 ns
sees the timebase 0.02% fast there (interface specification, section 8).

``BLOCK_INFO[19:16]`` reads 1 in release 1.4, because the grade carries the
function of release 1.3.1, which software tells by the revision field.
Release 1.4 is a new set of base layers, and a later metal change of it
counts up from 1. Software tells the grade by the reset value of
``TIME_STEP``.

10.5 Shaper rates
-----------------

A profile's rate is a number of 4-byte tokens per refill sweep of 272 cycles,
so its unit follows the clock. One unit is 32 bits in 272 x 1.176 ns, or
100 Mb/s, at 850 MHz, and 32 bits in 272 ns, or 117.6 Mb/s, at 1.0 GHz.
Software programs the grade's values, for example a rate field of 100 for
10 Gb/s at 850 MHz and of 85 at 1.0 GHz (interface specification,
section 5.4).

10.6 Targets
------------

The targets of the grade are listed below, with the check that computes each.
Timing targets hold at SS, 0.63 V, 100 C with 5% OCV as in section 7.2, and
the clock figures follow the definitions of section 7.3.

=========================  ===============================  =====================================================
Figure                     Limit                            Computed by
=========================  ===============================  =====================================================
grant rate of the block    4.0 G/s                          testbench workload run (``grant_rate_gps``)
re-grant of a lone queue   10 cycles                        testbench, worst over the runs (``regrant_cycles``)
pause stop                 12 cycles                        testbench, worst over the runs (``pause_stop_cycles``)
tap arrival spread         15 ps                            H-tree tap report
H-tree after the root      120 ps                           H-tree tap report
insertion                  595 ps                           flat timing across both levels (``clock_insertion``)
core-domain skew           100 ps                           flat timing across both levels (``clock_skew``)
hold-fix cells             10% of standard-cell area        the project's own checks, each level
SLVT cells                 25% of cells                     the project's own checks
static IR drop             slice 1.0% and top 2.0%          sign-off command, summed by the project's own checks
workload power at TT       slice 40.1 mW, block 174.8 mW    sign-off command's power check on the workload run
outline                    slice 89.802 x 80.460 um,        sign-off command's die area (7,226 and 41,010 um2)
                           die 452.034 x 90.720 um
=========================  ===============================  =====================================================

The SRAM estimates for the drop, 1.18 mW for each SRAM of the slice and
3.53 mW for each of the top, and the workload power limits are those of the
850 MHz grade scaled by the frequency, 1.176 times. Flat timing across both
levels at 1.0 GHz, with the slices' extracted parasitics, judges the grade as
it judges the 850 MHz releases.

10.7 Verification and records
-----------------------------

The grade's testbench is that of release 1.3.1 with ``grade/tb.patch``, and
its twelve runs take ``+period_ns=1.0``. The rate, re-grant and pause figures
and the power activity are therefore those of the 1.0 GHz clock. The patch
takes the expected reset value of ``TIME_STEP`` from the period. The
core_reset run times one link pause after the core reset in nanoseconds,
against 5.12 ns per quantum, and the shaper run measures one queue shaped to
10 Gb/s in Mb/s, with its rate field worked out from the period. The
reference model works out pause expiry from the step and checks shaping per
sweep, and it would miss a wrong step or rate unit that these two checks in
real time find. ``make grade-demo`` runs core_reset on the grade with the
850 MHz reset step, and the testbench must fail on the early end of that
pause.

Each level of the grade is signed off by a separate configuration,
``signoff/sched_slice_1ghz.toml`` and ``signoff/egress_sched_1ghz.toml``, with
the grade's locked limits. The modes and port budgets of each grade stand in
``signoff/*.grade_1ghz.toml`` and ``signoff/*.grade_850mhz.toml``. The
project's own checks and the H-tree tap report run on the grade's layouts as
on those of the 850 MHz releases. The figures of the release run of 1.4 are
recorded in run R36.

11. Eight-queue part
====================

11.1 Build
----------

Release 1.5 is a smaller part of the block with eight queues per port
(``QUEUES_PER_PORT = 8``, the low end of the accepted range), at 850 MHz. It
has the function of release 1.3.1, and its clocks, modes, port budgets,
uncertainty, clock targets, cycle budgets, IR split, hold-fix and SLVT limits,
routing layers and edge plan are those of the 850 MHz part. What changes is
the slice's per-queue logic, the outlines that follow from it and the pin
positions. Make copies the project to ``build/q8/tree``, applies the patches
below in the order listed, puts the part's pin tables in place of the
16-queue ones, appends the part's outline and layout settings to those of
each level, and runs the copy's flow under ``build/q8/build``. The slice is
instantiated with no parameter override.

=======================================  ==================================================
Patch                                    Change
=======================================  ==================================================
``eco/rtl.patch``, ``eco/tb.patch``      release 1.3.1: ``GRANT_COUNT`` clears when read,
                                         ``BLOCK_INFO[19:16]`` reads 1
``q8/rtl.patch``                         ``QUEUES_PER_PORT = 8`` in the package
``q8/tb.patch``                          testbench of the part (section 11.6)
=======================================  ==================================================

Every memory keeps its full size, because the kit has no 16-word two-port
register file and no 32-word 28-bit memory. Each state bank uses 16 of its
32 words and each configuration bank 32 of its 64. The pause memory (64
timers, 8 ports by 8 priorities) and the two profile tables do not change,
so the block still has 30 SRAMs. The saving is in the selection tree's
per-queue logic, the port selection's stage 1 requests (8 x 8 x 8 in place
of 8 x 8 x 16) and the queue flags.

11.2 Outline
------------

The part's slice synthesized to 14,474 cells (run R37), against 20,194 at
16 queues per port. At the floorplan its cells take 1,966.7 um2 and its
seven macros 671.9 um2, so at 52% the core needs 5,074 um2. The slice
outline is solved from that area together with the top region's width,
because a shorter slice needs a wider region. The region must hold both
profile tables with their 2 um halos (1,906.3 um2) and the top's own cells
(380.8 um2) at 50% within the slice height *H*, so it is at least
2,287.1 / (0.5 *H*) wide. With 6 um bands at the die's ends, 12 um channels,
bands of 5 um along the long edges and a die of 5:1, the solution is listed
below.

======================  =======================  =======================
Outline                 16 queues per port       8 queues per port
======================  =======================  =======================
slice core              85.482 x 76.140 um       74.304 x 68.310 um
slice                   89.802 x 80.460 um       78.624 x 72.630 um
starting utilization    52.25%                   52.0%
top region              56.976 um wide           63.024 um wide
die                     452.034 x 90.720 um      413.532 x 82.890 um
aspect                  4.98:1                   4.99:1
======================  =======================  =======================

The core is 1,376 sites wide and 253 rows high, and the region needs
62.98 um at that height. The die is 8.6 um less high than the 16-queue die
and 38.5 um shorter. The slice places its seven SRAMs as the 16-queue slice
does, state banks along the west and east edges of the lower half and the
configuration banks and pause memory above them, each facing the logic that
uses it.

11.3 Pins
---------

Both levels have their own pin tables, ``doc/sched_slice_q8_pins.txt`` and
``doc/egress_sched_q8_pins.txt``, with the same pins on the same edges in
the same order as the 16-queue tables. They are generated from those by
``scripts/respread_pins.py`` (``make q8-pin-tables``). A run of pins on
neighbouring tracks moves as one piece. The middle of each run follows a
piecewise linear map of its edge, in which each slice, channel, band and the
top region stretches on its own, and the piece is then shifted onto its
layer's tracks. A die pin that faces a slice pin in the 16-queue tables
faces the same slice pin in the part's, so the queue-manager, grant and
credit pins stay in line. The clock pin of the slice stays at the middle of
its north edge (39.324 um) and that of the top at the middle of the top
region. The floorplans hold the layouts to these tables with the same checks
and failing cases as the 16-queue part's.

11.4 Queue range and rates
--------------------------

A head event that names a queue at or above eight of its port is
transferred and passes the event buffer like any other event, and has no
effect (interface specification, sections 2.1 and 5.6). A ``QUEUE_CONFIG``
access to such a queue reads zero, ignores a write, answers OKAY and
withholds no port (interface specification, section 6.3). At 16 queues per port the case cannot
arise, so this part is the first to exercise that logic.

The refill sweep is ``2 * (8 * 8 + 8)`` = 144 cycles, or 169.4 ns at
850 MHz. One shaper rate unit is therefore 32,000 / 169.4 = 188.9 Mb/s, and
10 Gb/s is programmed as 53 (interface specification, section 5.4). The
refill still visits one queue every two cycles and withholds four ports in a
visit cycle, so the grant rate, the re-grant loop and the pause path keep
their cycle counts. ``BLOCK_INFO[7:0]`` reads 8 and the metal revision reads
1, because revision 0 tells software that ``GRANT_COUNT`` is a running total.

11.5 Clock tree and spare cells
-------------------------------

The H-tree is rebuilt by its script for the part's taps, with the structure,
layers and targets of section 7. Spare cells follow section 6.3 at about 2%
of the placed cells and join after the hold repair at global routing. The
slice's grid has five by five points 14.86 um by 14.3 um apart, and all 25
hold a cluster (2.2% of the placed cells). The pause memory and the
configuration bank below it form a blocked column about 20 um tall on the
west edge, so the row pitch is set to bring that column's point within
reach of its top, and the point moves clear above the pause memory. Every
register lies within 15 um of a cluster, 14.3 um at worst (run R59). The top's grid has columns 45 um apart from the die's
west edge, two of them in the top region, and rows 30 um apart from 20 um,
so that one row stays in the upper band of the shorter die. Its 26 clusters
are 3.0% of the top's placed cells, more than in the 16-queue top (2.5%),
because the region lies further west and every register must lie within
40 um of a cluster (run R38). The revision tie pairs stand in a column in the lower half
of the top region, as in release 1.4.

12. Release 2.0
===============

12.1 Build
----------

Release 2.0 is the 850 MHz part at 16 queues per port with selection rules
that bound the re-grant interval at 10 cycles in every case (interface
specification, sections 3.3, 5.2, 5.5 and 5.6). Up to release 1.5 a winner
that the grant stage drops keeps its deadline and age, and each refill visit
and register access withholds four ports, so a lone queue can wait 34 cycles
with drops and 11 or 13 without (run R40), and the interval has no bound
(section 5.1, run R54). Release 2.0 has the rest of
release 1.3.1's function, its clocks, modes, constraints, budgets, SRAMs,
partitions, edge plan and H-tree structure. It is built like release 1.5:
make copies the project to ``build/r2/tree``, applies the patches below in
order, puts the release's pin tables and layout settings in place and runs
the copy's flow under ``build/r2/build``. The configurations are
``signoff/sched_slice_r2.toml`` and ``signoff/egress_sched_r2.toml``.

=======================================  ==================================================
Patch                                    Change
=======================================  ==================================================
``eco/rtl.patch``, ``eco/tb.patch``      release 1.3.1: ``GRANT_COUNT`` clears when read,
                                         ``BLOCK_INFO[19:16]`` reads 1
``r2/rtl.patch``                         the selection rules below, ``BLOCK_INFO[23:20]``
                                         reads 1
``r2/tb.patch``                          testbench of the release (section 12.6)
=======================================  ==================================================

12.2 Selection rules
--------------------

The four changes are listed below with the units that carry them.

==========================  ===============================  =============================================
Rule                        Units                            Change
==========================  ===============================  =============================================
win moves deadline and age  ``sel_tree``                     every stage-3 win updates the port's deadline,
                                                             lock-out count and age, dropped or not
no refill withholding       ``refill_scan``, ``state_rmw``   a visit reads its state bank early, in a
                                                             cycle that stage 3 leaves free, and never
                                                             withholds a port
forced register access      ``ring_stop``, ``state_rmw``,    a ``QUEUE_CONFIG`` access takes a free cycle
                            ``sel_tree``                     of its configuration bank, or after 8 cycles
                                                             withholds the bank once, unless an offered
                                                             port of the bank is due within 4 cycles
head lengths in flip-flops  ``port_select``, ``evt_intake``  each queue's length beside its head valid
                                                             bit, carried with the stage-2 candidate, so
                                                             no event waits for a write port
==========================  ===============================  =============================================

The refill keeps its visit order and nominal cycles. A visit in cycle *v*
reads its queue's tokens, the copy of its profile number and shaper enable,
and whether the queue has been granted since the reset, in one of the cycles
*v - 11* to *v - 9* in which stage 3 reads neither port of that state bank.
Two ports share a state bank and each is locked out for three cycles after a
win, so stage 3 reads a bank in at most two of any three cycles and the
window always holds a free cycle. The two oldest unread visits lie in
different banks and may both read in one cycle. The read entries move along
seven slots, one per visit, and each takes every grant update of its queue
that retires before its result, so the result in *v + 2* counts every
charge. The profile request keeps its parity and its place, in *v - 6*.
The former head-length field of each state word holds the profile number
and shaper enable, written through the bank's write port by every
``QUEUE_CONFIG`` write, whose answer waits for that write. The state banks'
write ports then carry grant updates, refill results and these copies, and
the event intake is a plain input register, so ``qm_evt_ready`` stays high.

The count of section 3.3 of the interface specification leaves one cycle
of margin, which only a forced register access may take. Forced cycles lie
at least 9 cycles apart, because each follows 8 cycles of waiting and only
one access is on the ring at a time. Eight busy cycles of a configuration
bank mean that all four of its ports won in the last four cycles, so the one
out of lock-out is due in 8 cycles and the forced cycle is always the ninth;
the exception for a port due within 4 cycles guards the rule but is never
reached. An access therefore answers within 12 cycles, against 5 up to
release 1.5. A grant charge and a refill result of one queue in the same
cycle apply in that order.

12.3 Outline
------------

The slice synthesized to 23,756 cells at first, 3,489 more than release
1.3.1's sources in the same copy, close to the plan's estimate of about
3,000 for the head lengths, and the final RTL to between 23,800 and 23,920
(run R46). At the floorplan its cells take 3,461.9 um2 and its seven
macros 671.9 um2. The slice keeps release 1.3's core height of 76.140 um,
so at 52% the core needs (3,461.9 + 671.9) / 0.52 / 76.14 = 104.41 um,
rounded up to 1,934 sites. The top region keeps its width, because the
height does not change. The outlines are listed below.

======================  =======================  =======================
Outline                 Release 1.3              Release 2.0
======================  =======================  =======================
slice core              85.482 x 76.140 um       104.436 x 76.140 um
slice                   89.802 x 80.460 um       108.756 x 80.460 um
starting utilization    52.25%                   52.0%
top region              56.976 um wide           56.976 um wide
die                     452.034 x 90.720 um      527.904 x 90.720 um
aspect                  4.98:1                   5.82:1
======================  =======================  =======================

The die moves away from 5:1 because the head lengths need the area and the
die plan leaves no more height. The limits hold these outlines as the
die-area goals of release 2.0.1: 8,751 um2 for the slice and 47,892 um2
for the die.

12.4 Pins, clock tree and spare cells
-------------------------------------

Both levels have their own pin tables, ``doc/sched_slice_r2_pins.txt`` and
``doc/egress_sched_r2_pins.txt``, generated as in section 11.3 by
``scripts/respread_pins.py`` (``make r2-pin-tables``), with the same pins on
the same edges in the same order and every die pin that faces a slice pin
in line with it. The H-tree is rebuilt by its script for the new taps, with
the structure, layers and targets of section 7, and the channels stay
12 um. Spare cells follow section 6.3 and join after the hold repair at
global routing. The wider slice takes eight columns by five rows of
clusters 13.05 um by 15.2 um apart, so that every register lies within
15 um of one, and the longer top takes columns 46 um apart and rows 30 um
apart from 20 um, so that every register lies within 40 um of one. The
top's clusters are about 3.3% of its placed cells, for the reason given in
section 11.5 (run R47). The slice is placed at a density of 0.57 and routed
with a 10% reserve, because the head-length multiplexers in the middle of
the slice left single M2 and M4 edges over capacity at the stock settings.

The slice's clock tree is built in LVT buffers in release 2.0.1. The wider
slice's RVT tree reached 257 ps of insertion at SS, and the top, balanced
to the slice's views, then left 108.5 ps of core-domain skew in flat
timing. The LVT tree reaches 206 ps and leaves 72.8 ps (run R50). Every
layout of both levels runs at 5 threads, the count that the release's
settings give.

12.5 Verification
-----------------

The release's testbench is release 1.3.1's with ``r2/tb.patch``: its model
follows the rules of section 12.2, it counts every lone-queue interval whose
answer its own queue-manager model presented in the cycle after the grant,
and it folds the directed patterns of run R40 and finding N1 into its
existing runs (design review, section 11). It fails on release 1.3.1's RTL,
with 34 cycles in its PFC storm run. ``make regrant-worst`` runs the directed
worst case on every part and passes on release 2.0 at 7 cycles.

The bound is proved by ``make proof`` (``proof/``), a property check with
k-induction of the slice RTL from the queue-manager pins, in parts that each
prove their own assertions and assume only what another part proves. The
parts are stage 3 with its deadlines, ages and forced cycles, the count of
ports still ahead of the lone queue, the lone port's loop through the event
intake and its stages 1 and 2, the refill's bank reads, and the register
access. The other ports' stage-2 candidates, the pause bits and every SRAM's
read data are free inputs, which contain every behaviour of those units,
because stage 3, the grant stage and the banks see them only through these
signals and no order or slot decision depends on memory data. Clock gates
become register enables, which is exact with ``scan_en`` low. The check
proves, for a lone queue on each of the eight ports, a re-grant within 10
cycles (9 without register accesses), ``qm_evt_ready`` high from cycle 1,
every refill visit read in its window from its own entry with its result in
its nominal cycle over a whole sweep, and a ``QUEUE_CONFIG`` answer within
12 cycles. The same properties fail on release 1.3.1's rules (``make
proof-old``), with the patterns of run R40 among the counterexamples. Run R45
records both, with the pin rules that the proof takes as given and the part
that discharges each assumption.

The bound holds for a lone queue that has credit, no pause and a
conforming shaper while its grants are due, and under two rules of the
slice's neighbours. The queue manager keeps the event rules of the
interface specification, section 3.1, which the testbench asserts for
every queue of every slice. A register ring slot reaches a slice only while
none is inside it, and 12 cycles or more after the last one left; the ring
master makes it so, and ``make r2-ring-spacing`` asserts it at every
slice's ring pins in all twelve runs of the top-level testbench (run R51).
