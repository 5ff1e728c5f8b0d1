==============================
Egress Scheduler Design Review
==============================

The plan was reviewed against the requirements before design work began, and
again when the specification settled points that the plan left open. The
first signed-off layout was reviewed in the same way. Each finding below was
shown with a failing case. The table gives the case, its severity, the fix now
in the specification, the RTL or the flow, and the testbench run, check or
layout run that covers it. Testbench runs are named by their ``+test`` values
and layout runs by their number in the run table.

1. Findings on the plan
=======================

The first review produced the findings below.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
R1    Grant length and turn end came from a       high      State bank read at the edge that registers      every run (grant length and
      state read one cycle after the grant, so              stage 3, so the grant stage has length and      turn end against the model),
      the re-grant loop took 10 to 11 cycles                deficit; the loop is 8 cycles                   regrant_cycles figure
R2    Banking by queue put a single class of      high      Bank by port[1:0], entry {port[2], queue};      single_class run, write-buffer
      every port in one bank, 0.44 grants a                 head-length writes merge into a pending write   overflow assertion
      cycle at 128-byte line rate
R3    Forwarding only from the write buffer lost  high      Every operation takes each field from every     shaper run (refill and grant on
      a refill or a charge when refill and                  older operation on the entry still in flight    one entry)
      grant met on one entry
R4    Turn-end quantum read and refill met on     medium    Settled further by S2 below: the quantum is     min_quantum run, refill-slot
      one single-port configuration bank                    read at every grant in the stage-3 read         assertion
R5    A link pause needed eight memory writes,    high      Link expiry per port in flops, one memory       pfc_storm run
      and a PFC stream starved the expiry scan              write per event, quanta 0 resumes at once,
                                                            the late-end bound stated
R6    The first AHB transfer after a fabric       high      hresetn used as it arrives, with no             fabric_reset run (access in the
      reset was lost behind a synchronizer                  synchronizer                                    first hclk cycle after release)
R7    A reset of one side put the AHB crossing    high      Each reset synchronized into the other domain,  core_reset and fabric_reset
      out of step                                           both halves held in reset, ERROR while the      runs, transfer in flight and
                                                            core is in reset                                read back
R8    The staged core reset dropped PFC events    high      rst_n reaches every slice unregistered and is   core_reset run (event, pulse and
      and credit pulses after release                       staged along each data path inside              PFC in cycle 0)
R9    A late head event freed the group early,    medium    Group in flight until the update retires and,   drr_ratio run, answers after 0
      so DRR alternated instead of 80/20                    unless the turn ended, the answer arrives       to 3 cycles
R10   The top region was too small for its        medium    Top region sized at about 50% utilization, die  top floorplan and its check
      contents                                              about 470 x 90 um                               script
R11   Derates on 220 ps of unshared H-tree        medium    At most 120 ps of H-tree after the root, the    tap-arrival report with and
      delay broke the 15 ps tap spread                      spread held per corner and reported with        without derates
                                                            derates
====  ==========================================  ========  ==============================================  ================================

2. Cases settled in the specification
=====================================

A second reading of the plan raised the cases below. Each held for the plan
as written.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
S1    A link pause over a stale per-priority      high      A source bit per port and priority names the    pfc_storm run (link pause over
      expiry ended within about 64 cycles                   governing expiry. The scan checks only that     an old per-priority pause)
      instead of after its quanta                           one, and any newer event cancels a clear
S2    With only even ports busy and every grant   high      The configuration word is read with the state   min_quantum run with only even
      ending a turn, turn-end reads needed 1.25             at the stage-3 edge for every grant. The        ports busy, refill-slot
      reads a cycle on one single-port bank                 refill withholds that bank's ports in its       assertion
                                                            cycle, so no read ever waits
S3    A core reset alone stranded announced       high      The queue manager announces every non-empty     core_reset run
      queues, and credit counters had no                    queue again after release. Counters start at
      stated start value                                    zero and the port logic returns its free
                                                            credits. Pulses count from cycle 0
S4    A moving port pointer stretched a lone      medium    Stage 3 grants the port whose last grant is     workload run (one lone queue per
      queue's re-grant interval to 13 cycles                oldest                                          slice) and single_class run
S5    A reset of one side could create a false    high      Each received toggle passes two more flops      core_reset and fabric_reset
      request or response in the AHB crossing               than the received reset, and that reset holds   runs
                                                            the receiving half
====  ==========================================  ========  ==============================================  ================================

3. Findings on the specification
================================

The specification changes a few of the plan's choices (S2, S4 and the reset
distribution of R8), so it was reviewed again in the same way. The findings
and their fixes are listed below.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
T1    The refill read tokens before its profile   high      The refill reads a queue's configuration word   shaper run
      arrived, so a younger grant's charge was              four visits ahead, and reads its state when
      overwritten by the refill's write                     the profile is already there
T2    A core reset shorter than the other side's  high      Minimum widths stated: 16 clk cycles for        core_reset and fabric_reset
      synchronizer replayed the last AHB write              ``rst_n``, four hclk cycles for ``hresetn``     runs at the minimum widths
T3    Ports returning from a credit stall all     medium    Stage 3 grants the earliest deadline, with the  workload and credit runs (lone
      had older grants than a lone queue, which             oldest grant breaking ties                      queue beside ports regaining
      then waited 16 cycles                                                                                 credit)
T4    Staged reset also delayed assertion, so a   medium    Every stage enters reset in the cycle after     core_reset run
      one-cycle pulse left a candidate that was             ``rst_n`` is sampled low, and leaves it in
      granted after release                                 order along the data path
T5    The refill wrote tokens of queues never     medium    The refill passes over a queue until its first  four-state check after reset,
      configured, so tokens stayed unknown or               grant has written deficit and tokens            shaper run
      above burst
T6    No cycle was set aside for register         medium    A register access takes the next cycle that     registers run
      access to a single-port configuration                 the refill leaves free, with the same
      bank                                                  withholding
T7    A class change while an answer was owed     low       A class may change only while the queue is      none (usage rule)
      cleared the wrong group's in-flight bit               empty at the slice with no answer owed, and
                                                            in-flight bits are cleared by the stored queue
T8    A PFC event in every cycle for over 43 ms   low       Stated as a limit of the expiry bound, no       none (usage limit)
      keeps the scan out until the time wraps               change
====  ==========================================  ========  ==============================================  ================================

The same reading found statements open to two readings: the re-grant loop
count, when a resumed class can be granted again, which winner the lockout
applies to, when an update counts as retired, answers owed across a core
reset and the timebase value that starts a pause. Each is now stated once in
the interface specification.

4. Findings on the signed-off layout
====================================

The layout that passed sign-off in runs R10 to R12 was reviewed against the
requirements' targets, which hold at SS with OCV. The findings and their fixes
are listed below.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
F1    The tap spread was held without OCV. In     high      The spread is defined with 5% OCV and the       H-tree tap report with OCV at
      run R12 the tap report gave 6.9 ps                    common path removed, held at SS and FF, with    SS and FF (run R19), failing on
      nominal but 24.0 ps early to late with                the nominal spread beside it. The H-tree nets   a copy with one tap buffer
      derates, about 20 ps with the path to                 are routed first and alone at 0.16 um, the      resized
      the root removed. The router had                      kit's next legal width, and held as fixed
      detoured the western trunk (137 against               wiring while the rest is routed, so that the
      124 um) and drawn both trunks at minimum              two halves match before any derate (run R16)
      width
F2    Two scripts gave different insertion and    medium    One definition of each (design specification,   flat timing across both levels,
      skew for one database: the tap report                 section 7.3), with OCV, computed only by flat   ``clock_insertion`` and
      369.8 ps and 52.6 ps at SS, flat timing               timing across both levels                       ``clock_skew`` at SS and FF
      382.5 ps and 32.1 ps (run R12)                                                                        (run R19), failing on the placed
                                                                                                            netlists without a clock tree
F3    The specification still planned about       low       Planned size corrected to about 2,400 from a    per-unit table of the design
      11,000 cells for the top, which                       per-unit count of the top's synthesis, with     specification, section 8.2, and
      synthesizes to 2,402 with every unit                  no logic added                                  the top's synthesis count in run
      present (run R11)                                                                                     R19
F4    A queue alone in its port was granted       high      An offer that comes more than 5 cycles after    the worst case of the ``credit``
      again after 13 cycles, against 10, when               the port's last grant, later than the loop of   run, which fails above 10 cycles
      other ports came back from short credit               a lone queue, starts a fresh deadline in        (runs R17 and R19)
      stalls together. They kept the deadlines              stage 3, as one after a long stall did
      of their earlier grants and all ranked
      ahead of it (run R13)
====  ==========================================  ========  ==============================================  ================================

5. Findings on the power change of release 1.2
==============================================

The SRAM clock gates and the gated expiry scan of release 1.2 were reviewed
against the requirements and the specification before their sign-off. The
review compared the old and new pause timer in simulation on random PFC
traffic with mid-traffic resets, with no mismatch, and timed the gates'
enables, test enables and the SRAM inputs on the final layouts. That first
comparison was run outside the repository and is not kept. The comparison
that stands is the own check ``make pause-compare`` (run R29): 3,000,000
cycles over four seeds with 140 core resets, no mismatch, and a failing copy
that mismatches in 220,483 cycles. The finding and the two faults that the first sign-off of the
change showed are listed below.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
P1    The interface specification still said      low       The interface specification speaks of checks    the paused bits, equal in every
      that the expiry scan reads the memory in              and says that the memory is read for a check    cycle to the old pause timer's
      every cycle without a PFC write. After a              only while a per-priority pause is held         in ``make pause-compare`` (R29)
      core reset and a pause of port 0,
      priority 1 in cycle 21, the new design
      reads nothing before cycle 22
P2    Flat setup missed by 9.9 ps at SS on        high      Slice scan outputs budgeted at 75% of the       flat timing across both levels,
      ``scan_out[2]`` (run R26). The slice                  period, the die's 50% plus a quarter for the    ``flat_setup`` func SS (run R27)
      budgeted its scan outputs at 60% of the               crossing, so that the slice's repair drives
      period, which left the top 118 ps for a               them
      240 ps crossing of the die
P3    The top's hold-fix cells filled 8.3% of     medium    Hold repair on the top's global routes and in   hold-fix area of the top
      its cell area against 3.5%, once the                  its ECO takes the delay cells, which setup      (run R27)
      delay cells were barred from all of its               and design repair keep barred
      repair (run R26)
====  ==========================================  ========  ==============================================  ================================

6. Findings on release 1.2
==========================

Release 1.2 was reviewed as delivered. The findings are listed below, with
the release and the run that cover each.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
I1    The design review cited a comparison of     low       The comparison is kept as the own check         ``make pause-compare``, 3,000,000
      the old and new pause timers over 13.3                ``make pause-compare`` with a failing copy,     cycles without a mismatch (run
      million cycles that no committed bench,               and section 5 states only what it covers        R29)
      command or run record held
I2    The layouts held no spare cell, so any      medium    Release 1.3 lays 450 spares in 30 clusters in   ``scripts/spare_cells.py`` on
      change of function after masks needed                 each slice and 176 in 22 clusters at the top    both levels (runs R30 and R31)
      every layer again                                     (specification, section 6.3)
I3    No functional change had been made          medium    ``BLOCK_INFO[19:16]`` reads a metal revision;   sign-off of both levels' 1.3.1
      through ``eco/``, a frozen database and               release 1.3.1 makes ``GRANT_COUNT`` clear on    configurations with their frozen
      a configuration of its own, and software              read in metal and via layers on spares, with    tables, and the layer comparison
      could not tell a changed part                         sign-off configurations of its own              (runs R31 and R32)
====  ==========================================  ========  ==============================================  ================================

7. Findings on releases 1.3 and 1.3.1
=====================================

Releases 1.3 and 1.3.1 were reviewed as delivered. The findings are listed
below, with the run that covers each.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
J1    The spares cost the slice 30 ps of setup    medium    Release 1.4 adds its spares after the repair    slice setup at 1.0 GHz: +44.7 ps
      at SS (+73.3 ps in R28, +43.9 ps in                   at global routing, so that they take only       with spares after the repair,
      R30), because they were legalized after               sites that the repair left free                 +45.0 ps with spares after the
      the tree into sites beside the buffers                                                                tree, +43.7 ps without spares
      of the scan enable's gating paths                                                                     (runs R33 and R34)
J2    A one-bit revision change rerouted 1,929    medium    Release 1.4 places its revision ties in the     trial on the 1.4 top: 12 nets
      nets of the top and changed M1 to M7,                 open lower half of the top region, and its      on M1 to M5 and V1 to V4 with
      because its ties stood in the crowded                 metal change holds every net that it does not   other nets held, 1,415 nets on
      upper band and the router redid the pin               touch as fixed wiring. The upper band's         M1 to M7 without (run R35). The
      access of nets all over the die                       congestion was not lowered (section 4 of run    band's congestion stays open
                                                            R35)                                            (release notes, open items)
J3    The worst flat setup path of 1.3.1          low       Traced: the metal change moved the path itself  follow-up to run R31
      (to ``scan_out[0]``) differed from 1.3's              by less than 0.15 ps. The output budget counts
      by 11 ps without a traced cause                       from the register nearest the mean clock
                                                            arrival, which changed, and with it the shared
                                                            clock path's pessimism credit (13.0 to
                                                            24.6 ps). The slack rose, +43.0 to +54.1 ps
====  ==========================================  ========  ==============================================  ================================

8. Review of the 1.0 GHz grade
==============================

The speed grade of section 10 of the specification was reviewed against the
budgets before it was built. The findings are listed below, with the test or
run that covers each.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
K1    ``TIME_STEP`` reset to 941 after every      high      Release 1.4 resets the step to 800. Its         the grade's core_reset run (one
      core reset. At 1.0 ns a pause of 0xFFFF               testbench takes the expected reset value from   pause of 200 quanta ends after
      quanta taken before software writes the               the period and times one pause in               1,046 ns against at least
      step would end after 285.3 us instead of              nanoseconds                                     1,024 ns), and ``make
      335.5 us, and the model, which works from                                                             grade-demo``, where the 850 MHz
      the step, would not see it                                                                            step ends it after 886 ns
K2    Shaper rates are tokens per sweep, so a     medium    The interface states the unit per grade         the grade's shaper run: 9,960.8
      rate unit is 117.6 Mb/s at 1.0 GHz and                (100 and 117.6 Mb/s), and the testbench         Mb/s measured for 10,000 Mb/s
      every shaped queue would run 17.6% fast               checks one shaped rate in real time with the    programmed as field 85, within
      with 850 MHz values                                   field computed for the period                   137 Mb/s (run R34)
K3    Die port budgets scaled with the period     medium    The grade keeps 470, 590 and 530 ps, and the    the sign-off command's sdc check
      would pass a PFC path at 502 ps that                  slice keeps 540 and 600 ps at its die pins      on both levels of 1.4 (runs R34
      fails on the chip against a source still              (specification, section 10.3)                   and R36)
      arriving at 590 ps
K4    The slice's required gain was stated as     low       136 ps for the slice and 109 ps for the top,    the 850 MHz layouts timed at
      180 ps                                                from the 176 ps shorter period and release      1.0 GHz: -92.6 ps in the slice
                                                            1.3.1's slack                                   and -109.4 ps in the top at SS
                                                                                                            (run R33)
====  ==========================================  ========  ==============================================  ================================

9. Findings on release 1.4
==========================

Release 1.4 was reviewed after its release run (run R36). The findings are
listed below, with the test or run that covers each.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
L1    Flat timing referred each die port budget   medium    Die ports are timed against virtual clocks      the flat check's ports_setup
      to the register nearest the mean clock                ``clk_port`` and ``hclk_port`` at the mean      and ports_hold at every release,
      arrival and credited the clock path that              arrival, in sign-off and in flat timing, one    with the failing case of grant
      it shares with the launching or capturing             corner a session (specification, section        outputs timed against ``clk``
      register (6.5 to 24.6 ps), which the                  8.1). The flow's sessions with two corners      (``make flat-timing-demo``), and
      neighbour behind a die pin never shares               keep the reference register                     every release re-measured (runs
                                                                                                            R39 and R43)
L2    The top bounded each crossing path to       low       One rule for both grades, where the bound is    the crossing-exception check of
      1,176 ps and called it one core period,               set: one functional core period, 1,176 ps at    both grades, and sign-off's
      17.6% over that rule at 1.0 GHz                       850 MHz and 1,000 ps at 1.0 GHz, in both        ``max_delay_ns`` bar per grade
                                                            modes. Release 1.4.1 takes 1,000 ps             (runs R39 and R43)
L3    The re-grant limit of 10 cycles had no      medium    The worst case was sought from the deadline     ``make regrant-worst``, the
      margin and no proof                                   rule: winners dropped for a pause keep their    directed run at 850 MHz, 1.0 GHz
                                                            deadline and age, and three such ports delay    and in the eight-queue part,
                                                            a lone queue by four cycles a drop, to 34.      which fails at 34, 34 and 30
                                                            Moving both on every win holds it at 8 but      cycles (run R40). Missed: no
                                                            changes the order that the locked model         proof was completed
                                                            checks, so it is not made (specification,
                                                            section 5.1). Without drops the worst case
                                                            is 11 cycles, 13 with a register access, in
                                                            both rules (run R40)
L4    The interface and README worked the         low       The step is stated from 850 MHz: 941.18 exact,  the interface specification,
      850 MHz step from the constraints'                    941 rounded down, the timebase 0.019% slow and  section 8, the specification,
      1.176 ns (940.8, rounded up, pauses 0.02%             pauses late, on the safe side; 1.176 ns is a    section 10.4, release notes
      early)                                                timing margin only
L5    Only 16 queues per port had ever run,       medium    The eight-queue part's bench runs at 8 with     the part's bench (12 runs, run
      and events or accesses beyond the                     both cases added, and the bench runs once at    R43) and ``make bench-at-12``
      parameter could not arise                             12                                              (run R41)
L6    The top overflowed on 192 gcell edges at    low       The top's cells strung along the 5.3 um band    the part's first layout (run
      global routing (131 in release 1.3) near              over the slices took the band's M2 and M4       R38): 28 edges before, 1 after;
      the mouth of the channel west of slice 1,             tracks, the only corridor from the top region   1.4's top 192 to 0 and 1.3's
      cause unknown                                         to the outer slices. The band is blocked while  131 to 0 at global routing
                                                            the top is placed, with a window at each die
                                                            pin (``north_band_blockage``), in the part
====  ==========================================  ========  ==============================================  ================================

10. Review of the eight-queue part
==================================

The eight-queue part of section 11 of the specification was reviewed before
it was built. The findings are listed below, with the test or run that
covers each.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
M1    The shaper run's meeting cases used         high      ``q8/tb.patch`` moves them to queues 2, 3, 4    the part's shaper run, and ``make
      queues 9, 10, 12 and 13, which do not                 and 6 of the same ports and banks, and scales   q8-demo``, where a model with the
      exist at 8, and asked 950 units per sweep             the rate fields by sweep/272 and the sweeps     272-cycle rate unit fails the
      of port 0                                             by 272/sweep (45 sweeps at 144 cycles)          real-time rate (18,879.7 Mb/s)
M2    The first plan read metal revision 0 on a   high      The part reads revision 1, and software tells   the part's registers run and
      part whose ``GRANT_COUNT`` clears when                it by ``BLOCK_INFO[7:0]`` = 8                   ``tests/revision_tb.sv`` with
      read                                                                                                  ``+revision=1``, and the revision
                                                                                                            read from its final netlists
M3    A 57 um top region cannot hold the          medium    The slice outline and the region's width are    the part's first floorplan (run
      profile tables and the top's cells on a               solved together: slices of 78.624 x 72.630 um,  R37)
      shorter slice                                         a region of 63.024 um, a die of 413.532 x
                                                            82.890 um
M4    No stated outcome for an event or a         medium    The interface states both: the event is         the part's registers run, which
      configuration access naming a queue at or             transferred and passes the event buffer like    sends both to queue 14 of every
      above the parameter, and the model still              any other event, and has no effect, and the     port in traffic, and the check of
      marked the head valid                                 access reads zero, ignores a write, answers     ``qm_evt_ready`` in every run
                                                            OKAY and withholds no port. The model follows
====  ==========================================  ========  ==============================================  ================================

11. Review of the re-grant bound and release 2.0
================================================

Section 13 of the plan (the rules of release 2.0) was reviewed before it
was built, and release 1.5 after its release run. The findings are listed
below, with the test or run that covers each.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
N1    A lone queue on one state bank is answered  high      Each queue's head length is held in flip-flops  the proof (``make proof``, run
      in the cycle after each grant, while two              and travels with the stage-2 candidate, so      R45), the N1 pattern in the
      ports of another bank are granted once in             events never use a state bank's write port and  release 2.0 bench, and that
      four cycles and answered: that bank's                 ``qm_evt_ready`` stays high. The proof has the  bench failing on release 1.3.1
      write port needs 9 writes in 8 cycles, a              event intake in scope and ``qm_evt_ready``      (run R48)
      burst of announcements fills the intake,              inside its property
      ``qm_evt_ready`` falls and the lone
      queue's answer is taken late, giving 11
      cycles or more with no rival
N2    With visits in order and each due two       medium    Each visit keeps its nominal cycle. Its state   the proof (run R45), and the
      cycles after the last read, state reads               is read early, in one of three cycles before    shaper run's rate and real-time
      that wait two cycles add up and stretch               it that stage 3 leaves free, and the two        checks on release 2.0 (run R48)
      the 272-cycle sweep to 400 or more                    oldest unread visits may read in one cycle
N3    A loop shorter by one cycle gives no fifth  low       The claim is dropped: the margin is one cycle   the proof (run R45), which holds
      selection cycle, because rivals answered a            either way, and only a forced register access   for the loop as built
      cycle late keep their deadlines                       may take it
N4    The re-grant limit was missed outside       high      The miss stands in ``tb/pending`` (row          ``tb/pending``, ``make
      ``tb/pending`` and the README called                  ``regrant-bound``), and the README says that    regrant-worst`` kept as a
      releases 1.3.2, 1.4.1 and 1.5 signed off              these releases are not signed off on it         failing run, the README
N5    The bounds of 11 and 13 cycles rested on a  medium    The release 2.0 proof is committed with its     the proof's run record (run R45)
      check that was never committed                        make targets, run by ``make signoff`` and seen
                                                            to fail on release 1.3.1's rules
N6    The bench skipped intervals whose answer    medium    The release 2.0 bench skips only intervals      the release 2.0 bench with the
      the slice itself took late                            whose answer its own queue-manager model held   N1 pattern (run R48); the older
                                                            back. The older parts' benches keep their rule  parts' rule is stated beside
                                                                                                            their listed miss in the README
N7    The README was about 29,000 characters      low       The README keeps the design, the picture, the   the README
                                                            release and targets tables, the test command
                                                            and a short open-items list; the rest moved to
                                                            the release notes
====  ==========================================  ========  ==============================================  ================================

12. Findings on release 2.0
===========================

Release 2.0 was reviewed after its release run (run R49). The findings are
listed below, with the test or run that covers each.

====  ==========================================  ========  ==============================================  ================================
ID    Failing case                                Severity  Fix                                             Covered by
====  ==========================================  ========  ==============================================  ================================
O1    The slice's die-area ceiling took the       high      The limits hold the laid-out outlines, 8,751    the release run of release
      plan's core estimate (8,300 um2) for the              um2 for the slice and 47,892 um2 for the top,   2.0.1 (run R53)
      die, which needs 8,750.5 um2 with release             and the listed row is gone
      1.3's core margins
O2    The release run's slice tree was not the    high      Each level's settings give the thread count of  the layout repeated from a fresh
      one that was closed: laid out at 5                    synthesis and layout, never make's command      clone at the pinned count, and
      threads against the working build's 8, it             line. The slice's tree is built in LVT          the slice tree and flat skew
      came out 52 ps later and flat skew rose               buffers: 205.6 ps at SS, flat skew 72.8 ps at   beside runs R47 and R49 (run
      to 108.5 ps                                           SS and 58.3 ps at FF                            R50); the release run (run R53)
O3    Two premises of the re-grant proof were     medium    The bench asserts the event rules of interface  both checks and their failing
      asserted nowhere: register slot spacing               section 3.1 for every queue. The ring spacing   runs on bad queue managers and
      at the ring input and the queue manager's             is asserted by the project's own check at       bad ring masters (run R51);
      event rules                                           every slice's ring pins in all twelve runs,     ``make r2-ring-spacing`` and
                                                            because the sign-off's bench may not reach      its demo in ``make ci``; the
                                                            inside the block                                proof's discharge order (R45)
O4    Release 2.0's surviving mutants had no      medium    Each survivor has a record from the RTL of why  the mutants check of both levels
      better test and no record                             no pin of its level shows it, with a hand-made  (run R52) and the release run
                                                            copy run through all twelve runs                (run R53)
O5    The README was about 19,200 characters      low       The README keeps the design, the picture, the   the README
      and opened with run history                           release and targets tables, the test command
                                                            and a short open-items list; the history and
                                                            the older releases' figures moved to the
                                                            release notes
====  ==========================================  ========  ==============================================  ================================
