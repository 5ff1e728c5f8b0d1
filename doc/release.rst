=============
Release Notes
=============

Each release of the egress scheduler ``egress_sched`` is named by the commit
that its release run was made from. The repository carries no tags. A
release is built again by checking out its commit and running
``make signoff`` and ``make handoff`` with an empty build folder.

=======  ========  =====  ======================================================
Release  Commit    Run    Sign-off
=======  ========  =====  ======================================================
2.0.2    e25d5a4   R60    SIGNOFF PASS at both levels with the release bars;
                          re-grant bound proved, own checks passed
1.5.1    e25d5a4   R60    SIGNOFF PASS at both levels with the release bars;
                          re-grant limit missed (R54)
1.4.2    e25d5a4   R60    SIGNOFF PASS at both levels with the release bars;
                          re-grant limit missed (R54)
1.3.3    e25d5a4   R60    SIGNOFF PASS at both levels with the release bars;
                          re-grant limit missed (R54)
2.0.1    00f7425   R53    SIGNOFF PASS at both levels with the release bars;
                          re-grant bound proved (R45), own checks passed
2.0      cd5f658   R49    SIGNOFF FAIL at both levels with the release bars, on
                          the slice's die-area goal alone, whose locked limit
                          was then corrected; flat skew missed
1.5      95498ef   R44    SIGNOFF PASS at both levels with the release bars (R43
                          at 066010a); re-grant limit missed (R40)
1.4.1    066010a   R43    SIGNOFF PASS at both levels with the release bars;
                          re-grant limit missed (R40)
1.3.2    066010a   R43    SIGNOFF PASS at both levels with the release bars;
                          re-grant limit missed (R40)
1.4      26b0047   R36    SIGNOFF PASS at both levels with the release bars
1.3.1    6fc3c7c   R32    SIGNOFF PASS at both levels with the release bars
1.3      6fc3c7c   R32    SIGNOFF PASS at both levels with the release bars
1.2      68ec4d9   R28    SIGNOFF PASS at both levels with the release bars
1.1      525354c   R23    SIGNOFF PASS at both levels with the release bars
1.0      014025e   R19    SIGNOFF PASS at both levels, without the release bars
=======  ========  =====  ======================================================

The release bars (``signoff run --release``) allow no open item. Release 1.0
was signed off before the project's ``make signoff`` used them; it had no
open item either. The sign-off command does not judge the re-grant limit in
every case, only in the testbench's own runs: releases 1.3.2, 1.4.1 and 1.5
and their mended successors pass it and miss the limit in the project's
directed runs (``make regrant-worst``, run R40, and ``make
regrant-resume``, run R54), so none of them is signed off on that
requirement. Their benches skip an interval whose answer the slice itself
took late.

Releases 2.0.2, 1.5.1, 1.4.2 and 1.3.3
======================================

These releases mend three defects that every earlier release has, and each
is a new layout of both levels. Each keeps the function, rules, outline and
pins of the release before it: 2.0.1, 1.5, 1.4.1 and 1.3.2. Release 1.3.3
is laid out anew rather than changed in metal, because the mends add
registers, and the metal change that built releases 1.3.1 and 1.3.2 runs as
such at commit 906129c (``make eco``).

1. Sign-off
-----------

Run R57 laid out all four releases from the mended sources of commit
3d2903c. Run R58 ran the sign-off command on those layouts: both levels of
releases 1.4.2 and 1.5.1 first with every check and ``--record``, which
renews the recorded figures that the release bars compare with (those of
releases 1.3.3 and 2.0.2 were renewed in run R57), and then each level with
the release bars, one run at a time. Release 1.5.1's slice then missed the
project's spare-cell check, so run R59 laid out both levels of release 1.5.1
again with a slice spare grid of 14.86 by 14.3 um, in which the point on
the west macro column moves clear above the pause memory, and with the
nets of one buffer of the top routed again in the routed repair, after the
top's first release pass failed on one DRC marker (V0.M1.AUX.3) at its
input pin. The other releases' layouts came out byte for byte as before.
The verdicts are listed below.

========================  ==========================================================
Configuration             Verdict
========================  ==========================================================
``sched_slice_r2``        SIGNOFF PASS with the release bars, release 2.0.2 (R58)
``egress_sched_r2``       SIGNOFF PASS with the release bars, release 2.0.2 (R58)
``sched_slice_r13``       SIGNOFF PASS with the release bars, release 1.3.3 (R58)
``egress_sched_r13``      SIGNOFF PASS with the release bars, release 1.3.3 (R58)
``sched_slice_1ghz``      SIGNOFF PASS with the release bars, release 1.4.2 (R58)
``egress_sched_1ghz``     SIGNOFF PASS with the release bars, release 1.4.2 (R58)
``sched_slice_q8``        SIGNOFF PASS with the release bars, release 1.5.1 (R59)
``egress_sched_q8``       SIGNOFF PASS with the release bars, release 1.5.1 (R59)
========================  ==========================================================

All four releases are signed off with the release bars, 1.3.3, 1.4.2 and
1.5.1 on every requirement but the re-grant limit. The project's own checks
passed 58 of 58 items for each release. The proof passed all 42 tasks on
release 2.0.2's RTL, and the same properties failed on release 1.3.1's
rules, as they must (R58). ``make handoff`` collected the views of every
release (R59). Run R60 then ran ``make signoff`` as one command on a clean
checkout of commit e25d5a4 with an empty build folder: every level of the
four releases passed with the release bars, the own checks passed 58 of
58 items in each release, the proof passed and its failing run failed as
it must, and the rebuilt layouts and sign-off figures equal those above.
The figures are in the README's table, ``runs/r58_release_bars.rst``,
``runs/r59_q8_spares_release.rst`` and ``runs/r60_make_signoff.rst``.

2. Defects mended
-----------------

- A read whose response was on its way to the fabric when a core reset
  arrived could complete OKAY with zero data, because the reset cleared the
  ring master's response word. The word has no reset now, and such a read
  completes OKAY with its own data or ERROR (interface specification,
  section 9.1).
- A core reset while a ``PROFILE_HIGH`` write waited for profile table copy
  B dropped the write there, so the two copies differed until software
  wrote the entry again. The waiting write is now issued at the second
  reset edge with the command and staged word that started it.
- Condition 2 of the eligibility followed a flag that each grant, refill
  and configuration write set from the shaper enable that it had read. A
  queue whose enable was cleared and set again was granted while its count
  was negative (every release), one whose enable was cleared while a refill
  of the old enable was on its way waited for its next refill (releases
  1.3.2, 1.4.1 and 1.5), and the first refill visits after a core reset
  took every queue as unshaped (the same releases). Condition 2 now reads
  the queue's present enable and the sign of its count.
- In release 2.0.2 a core reset during a ``QUEUE_CONFIG`` write can no
  longer leave the configuration word and the state bank's copy of it
  different.

Each defect has a test in the release benches that fails on the releases
before and passes on these (run R56).

3. Known limitations
--------------------

- Releases 1.3.3, 1.4.2 and 1.5.1 miss the re-grant limit, and their
  interval has no bound under a stream of PFC events that drops the winners
  of rival ports (run R54).
- Release 1.5.1's flat core-domain skew is 92.1 ps at SS against 100 ps
  (run R59).
- Release 2.0.2's flat core-domain skew is 86.6 ps at SS against 100 ps
  (run R58, on the sign-off extraction; 72.8 ps in release 2.0.1).
- The bench's reference model still sets its conforming flag as the RTL
  did before the mends, so the tested queues are checked at the grant pins
  instead (run R56). Mutants of the sign flag, the enable copy, the refill
  lookahead and the ring stop's copy at a core reset survive at both levels
  of every release (run R58). A model that compares condition 2 at every
  grant killed none of them, because they sit in queues that no run shapes
  or loads (run R59, section 6); stimulus on those queues has not been
  written.
- The known limitations of release 2.0.1 that follow also hold, the three
  defects aside.

Release 2.0.1
=============

Release 2.0.1 is release 2.0's RTL, laid out again with the slice's clock
tree in LVT buffers. It is a full mask set, and the release that meets
every target of the requirements, the re-grant limit among them.

1. Sign-off
-----------

Run R53, ``make signoff`` run once from a fresh clone of commit 00f7425 with
an empty build folder, gave SIGNOFF PASS with the release bars at both
levels of release 2.0.1 (``sched_slice_r2`` and ``egress_sched_r2``), with
the project's own checks passing 58 of 58, the ring spacing check passing
in all twelve runs and stopping both bad ring masters, the proof passing
and the same properties failing on release 1.3.1's rules. ``make handoff``
then collected its views under ``build/handoff_r2/``. The figures are in
the README's table and in ``runs/r53_release_signoff.rst``.

2. What differs from release 2.0
--------------------------------

- The slice's clock tree is built in LVT buffers (BUFx4 to BUFx16f), not
  RVT. The slice's insertion at SS falls from 256.7 to 205.6 ps, and the
  flat core-domain skew from 108.5 to 72.8 ps at SS and from 70.6 to
  58.3 ps at FF (run R50).
- The top is laid out again against the new slice views: 7,954 placed
  cells against 7,530, its setup repair taking most of the difference.
- Every layout runs at the thread count that the level's settings give
  (5 at both levels), so the working build and the release run lay out
  the same database (run R50).
- The limits hold the laid-out outlines as die-area goals (8,751 um2 for
  the slice and 47,892 um2 for the top); the outlines are release 2.0's.
- The release 2.0 bench asserts the queue manager's event rules for every
  queue, and the project's own check asserts the ring spacing at each
  slice (run R51). Neither changes the RTL.

3. Known limitations
--------------------

- The three defects that release 2.0.2 mends.
- The ring spacing check stands outside the sign-off command's bench, which
  may not reach inside the block, so the sign-off verdict does not include
  it; ``make ci`` and ``make signoff`` run it.
- Slice mutants 6, 9, 11 and 102 and top mutant 16 cannot be seen at the
  level's pins; the arguments for 11 and 16 rest on the SRAM models (run
  R52).
- The top's spares are 3.11% of its placed cells.
- Flat hold at FF is +11.1 ps, from the ring master into profile table B.

Release 2.0
===========

Release 2.0 is the 850 MHz part at 16 queues per port with selection rules
that grant a queue alone in its port again within 10 cycles in every case
(design specification, section 12). It is a full mask set with its own
outlines and pin tables. Releases 1.3.2, 1.4.1 and 1.5 stay as they are and
keep their miss of that limit.

1. Sign-off
-----------

Run R49, ``make signoff`` run once from a fresh clone of commit cd5f658 with
an empty build folder, built and signed off release 2.0 beside releases
1.3.2, 1.4.1 and 1.5. Both of its configurations, ``sched_slice_r2`` and
``egress_sched_r2``, gave SIGNOFF FAIL with the release bars. The only
failing items are the slice's die-area goal, listed in ``tb/pending``
because its locked ceiling of 8,300 um2 takes the plan's core estimate for
the die (the slice needs 8,750.5 um2 at the required 52% starting
utilization), and the top's levels check, which fails while the slice's run
does not pass. Without the release bars the slice gave SIGNOFF OPEN with
that item alone open (run R47). The project's own checks passed 57 of 58
in the release's copy: flat timing measured a core-domain skew of 108.5 ps
at SS against 100 ps, which was listed in ``tb/pending`` until release
2.0.1 met it.
The H-tree tap report passed at SS and FF, and the proof of
the re-grant bound passed, with the same properties failing on release
1.3.1's rules (run R45). The figures are in the README's table and in
``runs/r49_release_signoff.rst``.

2. What differs from release 1.3.1
----------------------------------

- A stage-3 win moves the winner's deadline and age whether or not the
  grant stage drops it.
- The refill reads each visit's state early, in a cycle that stage 3 leaves
  free, from a copy of the profile number and shaper enable in the state
  word, and withholds no port. Every visit keeps its nominal cycle.
- A ``QUEUE_CONFIG`` access takes a free cycle of its configuration bank,
  or withholds the bank once after 8 cycles, and answers within 12 cycles.
- Head lengths are held in flip-flops, so no event waits and
  ``qm_evt_ready`` stays high from cycle 1 after a core reset.
- ``BLOCK_INFO[23:20]`` reads 1; the metal revision reads 1.
- The slice is 108.756 x 80.460 um and the die 527.904 x 90.720 um (5.82:1),
  with the release's own pin tables.

3. Known limitations
--------------------

- The slice's die area was above its locked ceiling, which took the plan's
  core estimate for the die; the limit now holds the laid-out outline.
- The proof took two pin rules as given that no testbench asserted: the
  spacing of register slots at a slice and the queue manager's event rules.
  Release 2.0.1's checks assert both (run R51).
- The core-domain skew in flat timing is 108.5 ps at SS against 100 ps:
  the slice's clock tree of the release run came out about 50 ps later than
  in run R47's layout, which had been laid out at another thread count.
  Release 2.0.1 mends it.
- Flat hold at FF is +8.8 ps, inside the top's PFC intake.
- The top's spares are 3.29% of its placed cells, because the reach of 40 um
  along a die of 528 um needs 30 clusters.

Release 1.5
===========

Release 1.5 is a smaller part of the block with eight queues per port, at
850 MHz, with the function of release 1.3.1 (design specification, section
11). It is a full mask set with its own outlines and pin tables. Releases
1.3.2 and 1.4.1 stay as they are.

1. Sign-off
-----------

The release was signed off by run R43, ``make signoff`` run once as one
command from a fresh clone of commit 066010a with an empty build folder,
which built and signed off releases 1.3.2 and 1.4.1 in the same run. Both
of the part's configurations, ``sched_slice_q8`` and ``egress_sched_q8``,
gave SIGNOFF PASS with the release bars, the project's own checks passed
58 of 58 in the part's copy, and the H-tree tap report passed at SS and FF.
The figures are in the README's table and in ``runs/r43_release_signoff.rst``.

2. What differs from release 1.3.1
----------------------------------

- ``QUEUES_PER_PORT`` is 8 (``q8/rtl.patch``), and ``BLOCK_INFO[7:0]`` reads
  8. The metal revision reads 1.
- Every memory keeps its full size. The block still has 30 SRAMs.
- The slice is 78.624 x 72.630 um, the top region 63.024 um wide and the die
  413.532 x 82.890 um (4.99:1). The pin tables are the part's own.
- The refill sweep is 144 cycles, and a shaper rate unit is 188.9 Mb/s, so
  10 Gb/s is programmed as 53.
- An event naming a queue 8 to 15 of a port is transferred and passes the
  event buffer like any other event, and has no effect (interface
  specification, sections 2.1 and 5.6). A ``QUEUE_CONFIG`` access to such a
  queue reads zero, ignores a write, answers OKAY and withholds no port.

3. Known limitations
--------------------

- The three defects that release 1.5.1 mends.
- The re-grant limit of 10 cycles is missed when PFC events pause the
  winners of rival ports just before their grants: 30 cycles in the part's
  directed run (run R40), and without bound where link resumes free the
  paused classes again (run R54).
- In run R43 four mutants of the top survived (15, 28, 33 and 36). The
  part's testbench was extended to reach 28, 33 and 36, and run R44 signed
  both levels off again with the release bars at commit 95498ef, with
  survivor 15 left, as in the 16-queue top.

Release 1.4.1
=============

Release 1.4.1 is release 1.4 with the top's constraints of findings L1 and
L2: die ports are timed against virtual clocks at the mean clock arrival,
and every crossing path is bounded to one core period, 1,000 ps. The top was
synthesized and laid out again with them, and its hold repair keeps a setup
margin (run R39). The slice's layout is release 1.4's, byte for byte. It was
signed off by run R43 with the release bars. It has the three defects that
release 1.4.2 mends.

Release 1.3.2
=============

Release 1.3.2 keeps every mask of release 1.3.1. Its top's constraints time
the die ports against virtual clocks at the mean clock arrival (finding L1),
and the crossing bound, 1,176 ps, now follows from one rule for both grades
(finding L2). Release 1.3, the base of its metal change, was signed off
again with the same constraints. The final layouts are byte for byte those
of run R36, and run R43 signed both off with the release bars. It has the
three defects that release 1.3.3 mends.

Release 1.4
===========

Release 1.4 is the speed grade of release 1.3.1 at 1.0 GHz: the same
function, die and slice outlines, pins, SRAMs, H-tree, spare-cell scheme,
revision field and modes, with the core clock at 1.000 ns, so the block
grants 4.0 G per second (design specification, section 10). It is a full
mask set of its own. Releases 1.3 and 1.3.1 stay as they are.

1. Sign-off
-----------

The release was signed off by run R36, ``make signoff`` run once as one
command from a fresh clone of commit 26b0047 with an empty build folder,
which built and signed off releases 1.3 and 1.3.1 in the same run. The
verdicts of the grade's configurations are listed below.

========================  =========================================================================
Configuration             Verdict
========================  =========================================================================
``sched_slice_1ghz``      SIGNOFF PASS, release 1.4
``egress_sched_1ghz``     SIGNOFF PASS, release 1.4
========================  =========================================================================

The project's own checks passed in the grade's copy, and the H-tree tap
report passed at SS and FF. The figures are in the README's table and in
``runs/r36_release_signoff.rst``.

2. What differs from release 1.3.1
----------------------------------

- The core clock is 1.000 ns. The die port budgets are those of the
  requirements, as at 850 MHz, and the slice's link and scan budgets follow
  the period (design specification, section 10.3).
- ``TIME_STEP`` resets to 0x320 (800), the step of a 1.000 ns clock, and
  software tells the grade by that reset value. ``BLOCK_INFO[19:16]`` reads
  1, since the grade has release 1.3.1's function.
- A shaper rate unit is 117.6 Mb/s, against 100 Mb/s at 850 MHz, and
  software programs the grade's values (interface specification, section
  5.4).
- Workload power is 20.42 mW per slice and 90.51 mW for the block at TT,
  against limits of 40.1 and 174.8 mW scaled from 850 MHz.
- The slice's spares join after the repair at global routing, and the top's
  revision ties stand in open rows. A metal change of this release holds
  every net that it does not touch, and a trial change of one revision bit
  routed one net on M1 to M4 and V1 to V3 (run R35).
- The hand-off views are under ``build/handoff_1ghz/``, with the grade's
  constraint files, and its Liberty models must not be mixed with those of
  the 850 MHz releases.

Release 1.3 and 1.3.1
=====================

Release 1.3 adds spare cells to both levels and a metal revision field,
``BLOCK_INFO[19:16]``, which reads 0. Release 1.3.1 is a change of release
1.3 in metal and via layers alone: ``GRANT_COUNT`` clears when read, and the
metal revision reads 1. Function, rate, pins and outline are otherwise those
of release 1.2. Both releases come from one commit, since ``make signoff``
builds release 1.3 and then makes and signs off release 1.3.1 on its routed
databases.

1. Sign-off
-----------

Both releases were signed off by run R32, ``make signoff`` run once as one
command from a fresh clone of commit 6fc3c7c with an empty build folder,
with the slice's layout at six threads and the top's at four. The verdicts
are listed below.

=====================  =========================================================================
Configuration          Verdict
=====================  =========================================================================
``sched_slice``        SIGNOFF PASS, release 1.3
``egress_sched``       SIGNOFF PASS, release 1.3
``sched_slice_eco``    SIGNOFF PASS, release 1.3.1, frozen and goals included
``egress_sched_eco``   SIGNOFF PASS, release 1.3.1, frozen and goals included
=====================  =========================================================================

The project's own checks passed for both releases, and the H-tree tap
report passed at SS and FF on both. The figures are in the README's table
and in ``runs/r32_release_signoff.rst``.

2. Spare cells and revision
---------------------------

Each slice holds 450 spare cells in 30 clusters and the top 176 in 22, laid
after the clock tree into free sites (design specification, section 6.3).
Every register lies within 15 um of a cluster in a slice and within 40 um
at the top. The revision field has a tie-high and a tie-low cell for each
bit, so that a later release can set it in metal.

3. The change of release 1.3.1
------------------------------

- ``GRANT_COUNT`` of each slice clears when read. A read returns the grants
  issued since the previous read or the core reset, and a grant in the cycle
  of the read counts toward the next read. Writes stay ignored (interface
  specification, section 6.3).
- ``BLOCK_INFO[19:16]`` reads 1.
- The slice takes 19 of its spares, and the top swaps the outputs of two
  revision tie cells. No cell is added, removed, moved or resized.
- Masks: M1 to M7 and V1 to V6 change. V0, V7, V8, M8, M9 and every base
  layer are those of release 1.3 (run R31).
- Software that reads ``GRANT_COUNT`` as a running total must read
  ``BLOCK_INFO[19:16]`` first: revision 1 returns the grants since the last
  read.

Release 1.2
===========

Release 1.2 halves the block's power on the testbench's workload, with the
function, the rate, the pins and the outline of release 1.1. Each SRAM is
clocked only in the cycles that access it, and the pause expiry memory is
read only while a priority pause is held.

1. Sign-off
-----------

The release was signed off by run R28, ``make signoff`` run once as one
command from a fresh clone of commit 68ec4d9 with an empty build folder, with
the slice's layout at six threads and the top's at four. It took 2,140 s (35.7 minutes) of
wall time. The verdicts of the sign-off command are listed below.

================  =========================================================================
Level             Verdict
================  =========================================================================
``sched_slice``   SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``egress_sched``  SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
================  =========================================================================

The project's own checks passed 43 of 43, and the H-tree tap report passed
at SS and FF. The record check compared every main figure with
``runs/signoff.csv``, which run R27 wrote, and passed at both levels.
``make handoff`` then rebuilt the hand-off views, and its comparison of
both final layouts' pins with the pin tables passed. The figures are in the
README's table and in ``runs/r28_release_signoff.rst``, beside those of
release 1.1.

2. Power
--------

Workload power at TT, as the sign-off command's power check measures it, is
listed below against the limits of the specification, section 8.2.

================  ==========  ==========  ==========
Level             Limit       1.1         1.2
================  ==========  ==========  ==========
``sched_slice``   34.1 mW     37.92 mW    17.70 mW
``egress_sched``  148.6 mW    163.84 mW   78.42 mW
================  ==========  ==========  ==========

The SRAMs' models charge their clock energy on every edge, whatever their
enables, so the saving follows the cycles in which each SRAM is now
clocked: a state bank reads in 19% of the workload's cycles and writes in
15%, a configuration bank is enabled in 39%, and the pause expiry memory and
the top's profile tables are never accessed on the workload. The fixed SRAM
estimates (7.0 mW per slice, 6.0 mW at the top) did not change.

3. Changes since release 1.1
----------------------------

- Every SRAM wrapper clocks its macro through a clock gate of its own, one
  for each port of a register file and one for a single-port memory,
  enabled by the enable that the macro samples and opened by ``scan_en`` in
  shift mode (R24).
- The pause timer's expiry scan reads its memory only while a priority pause
  is held. Its pointer still steps in every cycle, so the paused bits follow
  the same cycles as before (R24, design review P1).
- The slice's flow feeds each SRAM gate from the net that drives the nearest
  leaf buffer, as the buffer that each SRAM had, and sizes it to an SLVT
  ICGx4, whose delay is close to a leaf buffer's (R25).
- The slice's scan outputs are budgeted at 75% of the period, the die's 50%
  plus a quarter for the top's wiring across the die, after flat setup
  missed by 9.9 ps on a scan output (R26, design review P2).
- The top's flow bars the delay cells and the weakest drives from repair in
  every stage, and lets hold repair on global routes and in the ECO take
  the delay cells (R26, design review P3).
- ``scripts/power_breakdown.py`` splits the power check's reports by unit,
  cell class and clock gate, and ``make signoff`` runs it last
  (``make power-breakdown``).
- The limits hold workload power as a goal at both levels. The power
  figure and the slack moved beyond the record check's tolerance, so
  ``runs/signoff.csv`` was written again by run R27.
- The open-items list is ``tb/pending``. No item is open, so it is not
  committed.

4. Open items
-------------

No target is missed. The open and weak items are listed in the README,
section 5.

Release 1.1
===========

Release 1.1 holds the pins of both levels where release 1.0 put them, so that
the queue-manager and port-logic teams can build to them, and sets the
fanout limit in the constraints of both levels.

1. Sign-off
-----------

The release was signed off by run R23, ``make signoff`` run once as one
command from a fresh clone of commit 525354c with an empty build folder, with
the slice's layout at six threads and the top's at four. It took 1,896 s
(31.6 minutes) of wall time. The verdicts of the sign-off command are listed below.

================  =========================================================================
Level             Verdict
================  =========================================================================
``sched_slice``   SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``egress_sched``  SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
================  =========================================================================

The project's own checks passed 43 of 43, and the H-tree tap report passed
at SS and FF. The record check compared every main figure with
``runs/signoff.csv`` and passed at both levels (17 and 18 items). ``make
handoff`` then rebuilt the block's abstract and timing models and collected
the 23 hand-off views in 12 s, and its comparison of both final layouts'
pins with the pin tables passed (288 and 387 pins, none moved). The figures
are in the README's table and in ``runs/r23_release_signoff.rst``, beside
those of release 1.0.

2. Changes since release 1.0
----------------------------

- Every signal pin of both levels is placed by name from a committed pin
  table, ``doc/sched_slice_pins.txt`` and ``doc/egress_sched_pins.txt``,
  which hold the positions of release 1.0. The tables are sources, edited by
  hand. The floorplan stops on a port without a row, a row without a port, a
  pin off its layer's tracks or off its edge, or two pins on one track, and
  CI shows each stop on a bad table. The slice's outline is held at
  89.802 x 80.460 um. Run R20 laid the slice out from a changed netlist and
  moved no pin.
- CI compares the placed slice's pins and the top's floorplan pins with
  their tables.
- The constraints of both levels hold every net to 32 loads
  (``set_max_fanout``), and sign-off judges the limit. No transition limit is
  set: the library's 320 ps is the last point of its slew tables, so repair
  to it keeps every slew on characterised points, and the clock's slew has a
  tighter bar of its own at sign-off.
- Under the fanout limit, ``rst_n`` reaches the top's ring master through a
  deeper buffer tree, and flat timing missed setup there by 5.4 ps (R21).
  The top's flow now repairs setup to 30 ps after the tree and 25 ps on
  global routes, because flat timing counts the die port budgets from the
  whole block's mean clock arrival, about 18 ps later at SS than the top's
  own registers' mean that the top's constraints see (R22).
- The fanout limit changed the slice's netlist and moved its worst setup
  slack beyond the record check's tolerance, so ``runs/signoff.csv`` was
  written again, for the slice by run R21 and for the top by run R22
  (``runs/r21_record.rst``, ``runs/r22_top_margin.rst``).
- ``make signoff`` runs the sign-off command with the release bars.

3. Hand-off views
-----------------

``make handoff`` builds and collects the views below for both levels under
``build/handoff/``. The integration notes list every file.

- GDS of the block, with the slices merged in, and of the slice
- LEF abstracts of the block and the slice
- Liberty timing models of the block and the slice at SS, TT and FF
- final netlists and extracted parasitics (SPEF) of both levels
- constraints of both levels in the func and shift modes
- the H-tree tap report at SS and FF
- the pin tables of both levels, the committed sources, which the hand-off
  compares with both final layouts

4. Open items
-------------

No target was missed, so ``signoff/pending`` held no row. The main open items
were the skew margin (89.4 ps against 100 ps at SS), the re-grant interval
and the estimates that rest on the SRAMs' typical-only views and the
requirement's SRAM power.

Release 1.0
===========

Release 1.0 is commit 014025e. It holds four copies of the hardened slice
``sched_slice`` and the top, laid out in ASAP7 for 850 MHz, with the H-tree.

1. Sign-off
-----------

The release was signed off by run R19, ``make signoff`` run once as one
command from a fresh clone of commit 014025e with an empty build folder, with
the slice's layout at six threads and the top's at four. It took 2,178 s
(36.3 minutes) of wall time. The verdicts of the sign-off command are listed
below.

================  =========================================================================
Level             Verdict
================  =========================================================================
``sched_slice``   SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``egress_sched``  SIGNOFF PASS egress_sched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
================  =========================================================================

The project's own checks passed 43 of 43: scan shift through all 19 chains,
the four-state check after reset at RTL and netlist, flat timing across both
levels in both modes at SS and FF with insertion and skew, hold-fix area, SLVT
share, the sum of the two levels' IR drop and the scope of the clock-crossing
exceptions. The H-tree tap report passed at SS and FF. Every figure of the
run lay within 2% of the recorded ``runs/signoff.csv``. The figures are in
``runs/r19_release_signoff.rst``.

2. Changes since the first sign-off
-----------------------------------

- The H-tree nets are routed first at 0.16 um and held while the rest is
  routed, and the tap spread is judged with 5% OCV and the common path
  removed (R16).
- Insertion and skew are defined once and computed by flat timing (R16).
- The clock-crossing exceptions run from the crossing's own registers (R15).
- Stage 3 starts a fresh deadline for a port whose offer comes back later than
  the loop of a lone queue, which took the worst re-grant from 13 to 9 cycles
  (R13, R17).
- The testbench checks the exact grant order and pause end against the
  reference model (R13).
- The block's own abstract and timing models are built, and the pin orders are
  committed and held by CI (R14).

3. Open items
-------------

No target was missed, so ``signoff/pending`` held no row. The main open items
were the skew margin (93.5 ps against 100 ps at SS), the re-grant interval,
which a trial outside the testbench took to exactly 10 cycles, and the
estimates that rest on the SRAMs' typical-only views and the requirement's
SRAM power.

Building and Testing
====================

The project needs the ASAP7 kit and the flow scripts' platform files under
``$FLOW_HOME``, the installed ``signoff`` command (the project's sign-off),
KLayout and OpenROAD for the GDS merge and the pictures, and the synthesis,
layout, simulation and equivalence tools listed with their versions in
``tools/README.rst``. ``build/`` holds every result and is never committed.

The test command that continuous integration runs is::

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks
at both levels, its lock, design and bench checks on the patched copies of
releases 1.3.1, 1.4 and 1.5 (``make eco-function``, ``make grade-function``
and ``make q8-function``), the 1.4 testbench's stop on the 850 MHz reset
step (``make grade-demo``), the 1.5 testbench's stop on a model that keeps
the 272-cycle rate unit (``make q8-demo``), the pins of release 1.5 against
its own tables with the same failing cases (``make q8-pins``),
the slice's flow through placement with its floorplan and scan
check and that check's failing case, the equivalence proof of the placed slice
against the RTL, and the early sign-off run of each level. It holds the pins
of both levels to their committed tables (``doc/sched_slice_pins.txt`` and
``doc/egress_sched_pins.txt``): one script compares the placed slice's and the
top floorplan's pins with them, and must fail on a top floorplan with a moved
pin. The floorplan must also stop on four bad tables from ``tests/cases/``: a
port without a row, a row without a port, a pin off its layer's tracks and two
pins on one track.

``make signoff`` rebuilds releases 1.3 and 1.4.1 side by side from a clean
checkout to GDS, then release 1.3.1's metal change beside release 1.5, and
then, for each release in turn, runs the
sign-off command at both levels with the release bars (``--release``), which
allow no open item, and then the H-tree tap report and the project's own
checks (``make own-checks``): scan shift through every chain,
the four-state check after reset, flat timing across both levels with
insertion and skew, hold-fix area, SLVT share, the sum of the two levels' IR
drop, the scope of the clock-crossing exceptions, the spare cells, the
metal revision read from the final netlists and the pause timer against its
release 1.1 copy, and the workload power breakdown of both levels
(``make power-breakdown``). It then makes release 1.3.1 (``make eco``):
``eco/`` holds the RTL and testbench changes as patches, which make applies
to a copy under ``build/eco/`` and synthesizes for the equivalence proof,
and a script on each level's routed 1.3 database makes the change on spare
cells in metal and via layers. Both levels are signed off again in their own
configurations (``signoff/sched_slice_eco.toml`` and
``signoff/egress_sched_eco.toml``, with a frozen table and goals of no cell
added, removed, moved or resized), and the tap report and own checks run on
the 1.3.1 layouts (``make own-checks CHECK_VARIANT=_eco``), with the
comparison of their layers against release 1.3. Release 1.4
(``flow/grade.mk``) is a copy of the project under ``build/1ghz/tree`` with
the patches of ``eco/`` and ``grade/`` applied, the grade's constraints
(``constraints/1ghz/``) and layout settings (``grade/*.settings.tcl``) in
place, built under ``build/1ghz/build`` and signed off by
``signoff/sched_slice_1ghz.toml`` and ``signoff/egress_sched_1ghz.toml``,
after which its tap report and own checks run in the copy
(``make grade-checks``). Release 1.5 (``flow/q8.mk``) is built in the same
way from a copy under ``build/q8/tree`` with the patches of ``eco/`` and
``q8/``, its pin tables and its settings, signed off by
``signoff/sched_slice_q8.toml`` and ``signoff/egress_sched_q8.toml``, and
checked in the copy (``make q8-checks``). The own checks of one release run
beside the sign-off runs of the next. Each layout is pinned to a fixed set of cores and
threads, so that a run repeats exactly. ``make handoff`` builds the block's
own abstract and timing models and collects the hand-off views of both
levels, those of release 1.3.2 under ``build/handoff/``, those of release
1.4.1 under ``build/handoff_1ghz/`` and those of release 1.5 under
``build/handoff_q8/``, as the integration notes
(``doc/integration.rst``) list them. ``make grade-revision-trial`` tries one
metal revision change on the routed 1.4 top (run R35). ``make
q8-pin-tables`` writes release 1.5's pin tables from the 16-queue ones, and
``make bench-at-12`` runs the part's testbench once at twelve queues per
port (run R41). ``make regrant-worst`` runs the directed worst case of the
re-grant loop on release 1.3.1's sources at 850 MHz, on the 1.0 GHz grade
and on the eight-queue part, and fails, because the limit is missed there
(section 5, run R40).

RTL History
===========

The RTL was frozen at commit 7b70a80 and has changed twice since. Commit
53cff2a (run R17) starts a fresh deadline in stage 3 for a port whose offer
comes back later than the loop of a lone queue, because the worst case of
the re-grant budget failed the testbench at 13 cycles (run R13). Commit
df8131e clocks each SRAM through a clock gate of its own, enabled only in
the cycles that access it, and reads the pause expiry memory only while a
priority pause is held, because the power breakdown of release 1.1 found
20.2 mW of each slice's 37.9 mW drawn by SRAM clock edges that access
nothing (run R24). Commit 7d87026 adds the metal revision field
``BLOCK_INFO[19:16]`` (``rtl/common/metal_revision.sv``), which reads 0,
for release 1.3. Releases 1.3.1 and 1.4 leave the frozen RTL as it is:
their changes stand in ``eco/rtl.patch`` and, for the 1.0 GHz grade's reset
step of ``TIME_STEP`` (800 against 941), in ``grade/rtl.patch``. No stage
was added or moved for the grade. The die outline, 452.034 x 90.720 um
(41,008.5 um2) with slices of 89.802 x 80.460 um, is that of the freeze.
Releases 1.4.1 and 1.5 leave the frozen RTL as it is too: the eight-queue
part's size stands in ``q8/rtl.patch``, and its outline of 413.532 x 82.890
um with slices of 78.624 x 72.630 um was solved from its first synthesis
(run R37).

Repository
==========

The folders are listed below.

================  ==============================================================
Folder            Contents
================  ==============================================================
``rtl/``          package, slice units, top units, wrappers and macro models
``tb/``           self-checking testbench and reference model (locked)
``eco/``          RTL and testbench changes of release 1.3.1, as patches
``grade/``        RTL, design-file and testbench patches and layout settings
                  of release 1.4, the 1.0 GHz grade
``q8/``           sizing and testbench patches, outline and layout settings
                  of release 1.5, the eight-queue part
``doc/``          specification, interface, design review, integration notes
``constraints/``  SDC by level and mode, and the 1.0 GHz grade's in ``1ghz/``
``flow/``         floorplan, grid, scan, placement, tree, routing, ECO, GDS
``tools/``        tool commands, synthesis script, equivalence job, hooks
``scripts/``      the project's own checks
``signoff/``      sign-off configurations and the locked limits
``runs/``         run table, run records, pictures and report excerpts
``tests/``        benches of the own checks, and failing inputs that they must catch
================  ==============================================================

Open Items
==========

The items below are open or weak. One stands in ``tb/pending``: the
re-grant miss of releases 1.3.2, 1.4.1 and 1.5 (row ``regrant-bound``). The
sign-off command does not read a row with a key of the project's own, so it
passes those releases all the same.

- The ring spacing that the re-grant proof takes as given (a slot reaches a
  slice only while none is inside it, and 12 cycles or more after the last
  one left) is asserted by the project's own check, ``make
  r2-ring-spacing``, which binds a checker to every slice in the release's
  top-level bench. The sign-off command's bench may not reach inside the
  block, so its verdict does not include the check (run R51).
- The bench's event-rule checks cannot see an answer lost in the last 512
  cycles of a run, nor tell a non-empty answer after an empty one from a new
  announcement (run R51).
- The 13-cycle pattern of run R40 (a register access, no drops) was
  reproduced neither by the proof nor by the bench on release 1.3.1's
  rules; both fail that release within 10 cycles (runs R45 and R48).
- Release 2.0.1's slice keeps four surviving mutants (6, 9, 11 and 102) and
  its top one (16). None can be seen at the level's pins, and the arguments
  for 11 and 16 rest on the SRAM models (run R52).
- Release 2.0.1's top has flat hold of +11.1 ps at FF, from the ring master
  into profile table B, and its spares are 3.11% of its placed cells (run
  R50).

- The re-grant requirement is missed in a worst case. A lone queue is
  granted again within 10 cycles in every run of the testbench, but when
  three other ports of its configuration bank win stage 3 with classes that
  a PFC event pauses just before their grant, the grant stage drops them
  and the port selection keeps their deadlines and age, so they win again.
  The directed run of that pattern (``make regrant-worst``,
  ``tests/regrant_worst_tb.sv``) measured 34 cycles at 850 MHz and at
  1.0 GHz and 30 in the eight-queue part, and fails (run R40). Updating the
  deadline and age on every stage-3 win instead of every grant bounds the
  interval at 8 cycles in the same run, but it changes the selection order
  that the reference model of the locked testbench checks, which two runs
  of the testbench then fail, so it is a change of the specified function
  and is not made. It would not meet the limit either: a bounded check of
  that rule and the same directed run found 11 cycles with no drop (other
  lone queues and ports back from credit stalls around a refill slot), and
  13 with one register access, as the released rule also gives (run R40).
  It is left for a decision on the function and the limit.
- Workload power rests on the SRAMs' models, which charge 1.345 pJ on every
  clock edge whatever the enables. Release 1.2 gates each SRAM's clock by
  its enables, which saves 20.2 mW per slice under those models (runs R24
  and R27). A memory whose idle edges cost less would save less. The SRAM
  estimates of 1.0 and 3.0 mW are added to every instance and did not
  change.
- Registers that hold while they are clocked still draw 2.17 mW per slice
  (run R24, item 4). The largest group, the 1,024 stage 1 request registers
  of the port selection, is computed afresh in every cycle, so its gate
  would need an enable from the queue flags, the class copies, the credit
  and the pause vector. It was not attempted, since the power goals are met
  with half their limits to spare.
- The skew across the core domain is 83.9 ps at SS against 100 ps in
  release 1.3.1 and 87.2 ps in release 1.4, the smallest margin of the clock
  targets.
- The spares cost the slice setup slack: a trial of the slice's routing
  stages without them ended at +43.4 ps at SS in the flow, against +29.3 ps
  with them, and sign-off measures +43.9 ps in release 1.3 against +73.3 ps
  in release 1.2 (run R30). The worst path is the gating check of
  ``scan_en`` at a clock gate, whose buffers compete with the spares for
  free sites. Release 1.4 adds its spares after that repair, and at 1.0 GHz
  they cost the slice under 1.5 ps (+44.7 ps with them, +43.7 ps without,
  run R34); release 1.3 keeps its layout.
- The top's spares are 2.50% of its placed cells, above the 2% aimed at,
  because its 452 um strip needs a row of clusters along its upper band and
  columns in its end strips, channels and middle region. Its registers lie
  up to 38.9 um from a cluster, against 14.5 um in the slice. In release 1.5
  they are 2.87%, because its top region lies 21 um further west and only a
  grid 45 um wide keeps every register within 40 um (run R38).
- The top's metal change reached the tie-high pin only after a second
  routing round had freed the 136 nets of the cells around it, and the
  router then moved 1,929 nets in all, so release 1.3.1 changes M6 and M7
  of the top as well. A change in the top's crowded upper band should
  expect the same. Release 1.4 puts its revision ties in open rows and holds
  every untouched net while the router works, and a trial change of one bit
  then routed one net again, on M1 to M4 and V1 to V3 (run R35).
- The top's upper band overflowed at global routing because the placer
  strings the top's cells along the band over the slices, the only M2 and
  M4 corridor to the outer slices (run R38). Keeping the band free while the
  top is placed took the overflow to 0 edges on trials of releases 1.3 and
  1.4, and to 2 in release 1.5, which uses it. Releases 1.3.2 and 1.4.1 do
  not: 1.3.2 keeps release 1.3's masks (131 edges), and 1.4.1, laid out
  before the cause was found, overflows on 300 edges. Detailed routing ends
  clean in every release.
- The 850 MHz step of ``TIME_STEP``, 941, is rounded down from 941.18, the
  exact step at 850 MHz, so the timebase of the 850 MHz releases runs
  0.019% slow and a pause of 0xFFFF quanta ends about 63 ns late, on the
  safe side (interface specification, section 8). The constraints' period
  of 1.176 ns is a timing margin only; a testbench clocked at it sees the
  timebase 0.02% fast. Release 1.4.1's step of 800 is exact.
- Sign-off and flat timing time the die ports against virtual clocks at the
  mean arrival, with no common clock path credited (run R39). The layout
  flow repairs both corners in one session, where a virtual clock cannot
  take each corner's latency, so it still refers the ports to the register
  nearest the mean and is optimistic there by that register's credit (6.5
  to 24.6 ps). Only sign-off and flat timing judge the ports.
- Release 1.4.1's top has the thinnest margins of any level: flat setup
  +11.0 ps at SS on ``scan_out[2]``, a die port, and flat hold +9.1 ps at
  FF inside the top. Both pass.
- The 1.4 testbench's upper bound on the pause timed in nanoseconds relies
  on the reference model's 16-cycle limit for a port to win its slice, not
  on a figure of the specification, and only a link pause is timed that
  way. The shaped-rate window follows the model's refill visits. A run at
  1.0 GHz outside sign-off, with the simulator's default seed, reached the
  re-grant limit of 10 cycles exactly.
- The testbench sees only the block's ports. That a grant in the cycle of a
  read counts toward the next read is shown by the exact totals of reads
  made under full-rate traffic, not by a look at the sampled cycle. A read
  reaches a slice about 25 cycles after a core reset at the earliest, since
  the AHB crossing and the ring lie between.
- The bench of the revision (``tests/revision_tb.sv``) is an extra bench,
  which the sign-off command does not count at a release; the own check
  ``revision-netlist`` reads the revision from the final netlists instead.
- The simulator runs the top's scan shift about 200 times slower with the
  spare flops in its netlist, whose clock and data are tied low, so the
  scan check leaves them out of its copy. They are on no chain by
  construction, which ``scripts/spare_cells.py`` checks.
- The top's constraints count the die port budgets from the mean clock
  arrival at the top's own registers, and flat timing from the whole block's,
  about 11 ps later at SS. The top's flow covers the difference with setup
  margins of 30 and 25 ps (run R22); only flat timing judges it. Flat hold
  has 13.9 ps at FF, inside a slice, and the top's hold at FF 16.2 ps.
- Each slice's scan chains end wherever their equal shares of the placement
  order end, up to 65 um from their pins. Their outputs are budgeted at 75%
  of the period so that the slice drives them (run R26).
- At twelve queues per port the testbench passes every run (run R41), but
  built with the sign-off command's simulator its credit run reached a
  re-grant interval of exactly 10 cycles.
- With only the even ports busy a slice grants 0.758 per cycle, because each
  refill visit of configuration bank 0 withholds all four busy ports. The
  full rate is specified, and met, with all eight ports busy.
- Two mutants of the slice survive (7 and 94, 93 in release 1.5) in every release (run R43). They change only the address
  and write flag of a configuration response, which no input of the top
  reads, so only a testbench of the slice alone could catch them. Mutant 11
  of the slice (a state bank's read enable held at 1, now at its read gate)
  and mutant 15 of the top (a state bank's write enable held at 1, now at
  its write gate, with an all-zero mask) also survive. Both only clock and
  access a bank in every cycle again. Run R13 argues that they change no
  output, but the sign-off command did not prove them equivalent.
- Release 1.5's top left three more mutants alive in R43 (28, 33 and 36),
  which the 16-queue bench never drew. The part's bench now reaches them,
  and R44 signed the part off again with only survivor 15 left (29 of 30).
  Its check of a class compare still reaches about one class in eight in
  one run.
- SRAM timing views are typical only and SRAM power rests on the models and
  the requirement's estimates, so timing through the SRAMs, the power and
  the IR figures are estimates. ASAP7's DRC deck runs on a share of the
  windows (36 of 81 and 92 of 460), and markers of rules that stock blocks
  also break are not judged.
- ``scan_en`` is budgeted at 100 ps in func mode, on the assumption that the
  chip's test controller drives it from a register beside the block.
- The H-tree trunks are 0.16 um wide, the kit's next legal width above the
  least, because its width table has no double width. They are routed alone
  and held by the flow, not drawn by hand (run R16).
- Every signal pin of both levels is placed from its committed table, and
  the changed netlists of release 1.1 moved none (run R21). A pin that proves
  unroutable at its table position would need a new release of the table;
  none has. The comparison of the slice's LEF abstract with release 1.0's was
  made once (run R21) and is not part of CI, which compares the placed
  slice's DEF with the table.

Figures of Releases 1.3.2 to 2.0
================================

The table gives each target as the requirements or the specification state
it, against its measured figure on release 1.3.2 at 850 MHz, on release
1.4.1 at 1.0 GHz and on release 1.5 with eight queues per port, all from run
R43 at commit 066010a unless another run is named (``runs/``); release
1.5's mutants and coverage are from run R44 at commit 95498ef, which signed
the part off again after its testbench reached three more mutants. Where the
parts' limits differ, the 850 MHz limit comes first. Slow-corner figures are
at SS, 0.63 V, 100 C and fast-corner figures at FF, both with 5% OCV.
Workload power is at TT, on the testbench's workload run at each part's
clock. Cell counts are given with the spare cells and, after a slash,
without them. The re-grant limit is missed in every part (in bold): the
sign-off command passes these releases because its bench measures only the
intervals of its own runs (9 cycles at worst), while the project's directed
run fails, so none of these releases is signed off on that requirement.

====================================  ============================  ===========================  ===========================  ===========================  ===========================
Target                                Limit                         1.3.2 at 850 MHz             1.4.1 at 1.0 GHz             1.5, 8 queues per port       2.0 at 850 MHz
====================================  ============================  ===========================  ===========================  ===========================  ===========================
grant rate of the block               3.4 G/s; 4.0 G/s              3.4014 G/s                   4.0 G/s                      3.4014 G/s                   3.4014 G/s
re-grant of a lone queue              10 cycles                     9 (worst of 12 runs)         9 (worst of 12 runs)         9 (worst of 12 runs)         9 (worst of 12 runs)
re-grant, directed worst case (R40)   10 cycles                     **34 (missed)**              **34 (missed)**              **30 (missed)**              7 (R48)
re-grant bound, proved (R45)          10 cycles                     fails at 10 (11, 34 found)   not run                      not run                      10 (9 without a register
                                                                                                                                                           access)
pause stop                            12 cycles                     5                            5                            5                            5
workload power, slice                 34.1 mW; 40.1 mW              17.70 mW                     20.42 mW                     16.28 mW                     16.72 mW
workload power, block                 148.6 mW; 174.8 mW            78.33 mW                     90.53 mW                     72.68 mW                     74.40 mW
cells as placed, block                about 99,000                  101,249 / 99,273             102,294 / 100,318            76,805 / 75,157              119,930 / 117,290
SRAMs as placed, block                30                            30                           30                           30                           30
slice cells                           about 22,000; 14,000 to       20,187 synthesized, 23,505   20,408 synthesized, 23,839   14,467 synthesized, 17,339   23,909 synthesized, 28,100
                                      17,000 at 8 queues            / 23,055 placed              / 23,389 placed              / 16,979 placed              / 27,500 placed
top cells of its own                  about 11,000 (requirements);  2,436 synthesized, 7,229 /   2,449 synthesized, 6,938 /   2,428 synthesized, 7,449 /   2,437 synthesized, 7,530 /
                                      about 2,400 (specification,   7,053 placed                 6,762 placed                 7,241 placed                 7,290 placed
                                      section 8.2, corrected plan)
unique logic                          about 33,000                  22,623 synthesized           22,857 synthesized           16,895 synthesized           26,346 synthesized
spare cells, slice / top              about 2% of placed cells      450 (1.95%) / 176 (2.50%)    450 (1.92%) / 176 (2.60%)    360 (2.12%) / 208 (2.87%)    600 (2.18%) / 240 (3.29%)
register to a spare cluster           15 um slice, 40 um top        14.5 / 38.9 um               14.5 / 39.1 um               14.2 / 37.5 um               14.2 / 37.0 um
cells added, removed, moved, resized  0 in the metal change         0, 0, 0, 0                   new base layers              new base layers              new base layers
queues per port                       8 to 16                       16                           16                           8 (12 run once, R41)         16
slice starting utilization            52%                           52.25%                       52.4%                        52.0%                        52.0%
setup, slice (SS / FF)                0 ps                          +40.2 / +155.0 ps            +44.7 / +127.6 ps            +54.3 / +178.7 ps            +75.4 / +166.1 ps
hold, slice (SS / FF)                 0 ps                          +36.7 / +13.9 ps             +35.7 / +12.4 ps             +42.0 / +13.1 ps             +35.9 / +13.8 ps
setup, top (SS / FF)                  0 ps                          +55.3 / +267.2 ps            +22.1 / +202.3 ps            +78.5 / +294.0 ps            +52.1 / +245.1 ps
hold, top (SS / FF)                   0 ps                          +49.4 / +18.6 ps             +43.3 / +9.1 ps              +51.9 / +15.1 ps             +45.7 / +8.8 ps
flat setup across levels (SS / FF)    0 ps                          +55.6 / +267.8 ps            +11.0 / +197.0 ps            +54.1 / +304.1 ps            +55.2 / +264.7 ps
flat hold across levels (SS / FF)     0 ps                          +36.7 / +13.9 ps             +35.7 / +9.1 ps              +43.4 / +13.1 ps             +35.9 / +8.8 ps
flat hold, slice to slice (SS / FF)   0 ps                          +322.0 / +139.6 ps           +311.9 / +139.9 ps           +309.1 / +132.7 ps           +293.3 / +126.5 ps
flat hold, slice to top (SS / FF)     0 ps                          +207.7 / +97.1 ps            +115.9 / +47.7 ps            +170.1 / +78.1 ps            +210.0 / +103.7 ps
tap spread with OCV (SS / FF)         15 ps                         10.2 / 6.5 ps                10.2 / 6.5 ps                9.5 / 6.0 ps                 10.1 / 6.3 ps
H-tree after the root (SS)            120 ps                        75.7 ps                      75.7 ps                      73.3 ps                      80.1 ps
insertion to any flop or SRAM (SS)    595 ps                        376.7 ps                     388.5 ps                     327.2 ps                     404.7 ps
core-domain skew with OCV (SS / FF)   100 ps                        83.9 / 58.1 ps               88.0 / 53.1 ps               79.4 / 54.6 ps               **108.5 (missed)** / 70.6 ps
hold-fix cell area (slice / top)      10%                           3.97% / 6.13%                3.91% / 3.61%                4.75% / 3.54%                3.24% / 3.20%
SLVT share (slice / top / block)      25%                           2.2% / 14.1% / 3.1%          6.4% / 16.0% / 7.0%          1.0% / 8.7% / 1.7%           1.4% / 13.4% / 2.2%
static IR drop, VDD (slice + top)     3% (1% + 2%)                  0.29% + 0.70% = 0.99%        0.34% + 0.81% = 1.15%        0.29% + 0.93% = 1.21%        0.21% + 0.53% = 0.75%
static IR drop, VSS (slice + top)     3% (1% + 2%)                  0.29% + 0.68% = 0.97%        0.33% + 0.78% = 1.11%        0.28% + 0.78% = 1.06%        0.21% + 0.53% = 0.75%
die outline                           about 5:1, height at most     452.0 x 90.7 um (4.98:1)     452.0 x 90.7 um (4.98:1)     413.5 x 82.9 um (4.99:1)     527.9 x 90.7 um (5.82:1)
                                      90.72 um
slice die area                        7,226; 5,711 (1.5); 8,751     7,225.5 um2                  7,225.5 um2                  5,710.5 um2                  8,750.5 um2
                                      (2.0) um2
mutants caught (slice / top)          85% and 70%                   28/30, 19/20 / 29/30, 20/20  28/30, 19/20 / 29/30, 20/20  28/30, 19/20 / 29/30, 20/20  27/30, 19/20 / 29/30, 20/20
coverage, lines and branches          90%                           98.1% and 97.2% (slice),     97.7% and 96.7% (slice),     98.1% and 97.2% (slice),     98.3% and 97.4% (slice),
                                                                    98.3% and 97.8% (top)        98.1% and 97.5% (top)        98.3% and 97.8% (top)        98.4% and 97.9% (top)
====================================  ============================  ===========================  ===========================  ===========================  ===========================

The requirements estimate the top's own logic at about 11,000 cells and the
unique logic at about 33,000. The top needs about 2,400 cells with every unit
present, so the specification corrects its plan to that figure (section 8.2);
no logic is added to reach an estimate. The clock figures are defined once in
the design specification, section 7.3: the tap spread is taken from the
H-tree tap report, insertion and skew from flat timing across both levels.
The slice's starting utilization is its synthesized cells and SRAMs over the
core that the floorplan holds. Workload power is the sign-off command's
power check: each instance's Liberty power on the testbench's workload plus
the specification's fixed SRAM estimates (design specification, section
8.2). ``make power-breakdown`` splits it by unit, cell class and clock gate
(runs R24 and R27). Spare cells are laid after the clock tree, so the
starting utilization is that of the design without them (section 6.3).
Release 1.3's own figures, beside release 1.2's, are in run R30, and the
figures before and after the metal change in run R31.
