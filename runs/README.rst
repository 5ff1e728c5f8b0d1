===========
Run History
===========

Every run that decided something is listed below, with a record of its own.
Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of
setup uncertainty unless the record says otherwise. Slack is in ps. A dash
means that the stage did not measure the figure.

Area has one definition for every run: the standard-cell area of the level's
own cells in um2, without its SRAMs, without the slices at the top and
without filler, as the run's last stage reported it. R01 and R02 reported the
synthesized area with the slice's SRAMs, and R03, R05, R06 and R11 the top's
area with its two profile tables; the table gives those figures less the
SRAMs' own area (671.9 um2 in the slice, 1,404.5 um2 in the top), or the
record's own standard-cell figure where it gives one.

Overflow is the number of gcell edges over the adjusted capacity when global
routing ended, before detailed routing: the router's last report of the
routed stage, after timing repair has rerouted its nets. Every such edge
still had free tracks. R16's figure comes from its layout repeated at its
commit, whose routed DEF was byte for byte the one that R16 kept.

1. Run table
============

The table lists each run with the stage it reached.

=====  ============  ============  ==============  ======  =====  ======  ========  =====  =========
Run    Commit        Level         Stage reached   WNS     TNS    Hold    Overflow  DRC    Area
=====  ============  ============  ==============  ======  =====  ======  ========  =====  =========
R01    3aee58f       sched_slice   synthesis       \+5     0      \-      \-        \-     2,594.6
R02    d11c8e3       sched_slice   placement       +71.9   0      -31.5   \-        \-     2,711.1
R03    d11c8e3       egress_sched  placement       -3.4    -3.4   \-      \-        \-     606
R04    6314f4d       both          RTL bench       \-      \-     \-      \-        \-     \-
R05    199dcdd       egress_sched  routed, GDS     -113    -185   +11.4   167       0      754.8
R06    63071e3       egress_sched  sign-off        +84.1   0      +6.4    172       0      861.1
R07    d141af5       sched_slice   sign-off        +53.6   0      +12.9   2         0      3,278.9
R08    d141af5       sched_slice   sign-off        +87.6   0      +11.1   2         0      3,278.9
R09    7b70a80       sched_slice   sign-off        +87.6   0      +11.1   2         0      3,278.9
R10    7ce11ee       sched_slice   sign-off PASS   +87.6   0      +11.1   2         0      3,278.9
R11    7ce11ee       egress_sched  sign-off PASS   +84.1   0      +6.4    172       0      861.1
R12    7ce11ee       both          own checks      +47.2   0      +6.3    \-        \-     \-
R13    628cbcc       both          RTL bench       \-      \-     \-      \-        \-     \-
R14    e46f34d       egress_sched  hand-off views  \-      \-     \-      \-        \-     \-
R15    e124eb7       egress_sched  timing groups   +84.1   0      +6.4    \-        \-     \-
R16    f85e1be       egress_sched  routed, GDS     +29.2   0      +15.0   262       0      \-
R17    59bb33d       both          RTL bench       \-      \-     \-      \-        \-     \-
R18    6725749       sched_slice   sign-off PASS   +58.9   0      +12.6   8         0      3,277.8
R18    6725749       egress_sched  sign-off PASS   +29.1   0      +6.8    427       0      842.4
R19    014025e       sched_slice   release PASS    +58.9   0      +12.6   8         0      3,277.8
R19    014025e       egress_sched  release PASS    +29.1   0      +6.8    427       0      842.4
R20    d3082dc       sched_slice   routed, views   +52.8   0      +11.8   5         0      3,271.4
R21    7aefbcb       sched_slice   sign-off PASS   +92.1   0      +14.0   4         0      3,257.2
R21    7aefbcb       egress_sched  sign-off PASS   +6.3    0      +7.4    584       0      851.6
R22    b0e1e50       egress_sched  sign-off PASS   +52.3   0      +8.1    423       0      851.6
R23    525354c       sched_slice   release PASS    +92.1   0      +14.0   4         0      3,257.2
R23    525354c       egress_sched  release PASS    +52.3   0      +8.1    423       0      851.6
R24    525354c       both          breakdown       \-      \-     \-      \-        \-     \-
R25    df8131e       sched_slice   routed, trials  +49.8   0      +13.1   4         0      3,320.2
R26    c0ea21e       sched_slice   sign-off PASS   +70.9   0      +11.2   4         0      3,320.3
R26    2c3a8b9       egress_sched  sign-off PASS   +36.2   0      +13.4   533       0      910.0
R27    ce04795       sched_slice   sign-off PASS   +73.3   0      +13.6   1         0      3,288.3
R27    ce04795       egress_sched  sign-off PASS   +75.3   0      +8.7    258       0      878.2
R28    68ec4d9       sched_slice   release PASS    +73.3   0      +13.6   1         0      3,288.3
R28    68ec4d9       egress_sched  release PASS    +75.3   0      +8.7    258       0      878.2
R29    2540712       sched_slice   RTL compare     \-      \-     \-      \-        \-     \-
R30    c0bdea5       sched_slice   sign-off PASS   +43.9   0      +13.9   1         0      3,343.1
R30    c0bdea5       egress_sched  sign-off PASS   +66.6   0      +16.3   131       0      878.9
R31    c0bdea5       sched_slice   metal change    +40.2   0      +13.9   \-        0      3,343.1
R31    c0bdea5       egress_sched  metal change    +67.4   0      +16.2   \-        0      878.9
R32    6fc3c7c       sched_slice   release PASS    +40.2   0      +13.9   1         0      3,343.1
R32    6fc3c7c       egress_sched  release PASS    +67.4   0      +16.2   131       0      878.9
R33    aadf5c2 +     sched_slice   1.0 GHz timing  +45.0   0      +12.4   \-        0      3,355.4
R33    aadf5c2 +     egress_sched  1.0 GHz routed  +12.5   0      +17.7   \-        0      \-
R34    d127e70       sched_slice   1.0 GHz PASS    +44.7   0      +12.4   8         0      3,357.5
R34    d127e70       egress_sched  1.0 GHz PASS    +40.2   0      +14.1   192       0      873.4
R35    fb3f2c0       egress_sched  metal trial     +26.2   0      +13.8   \-        0      873.4
R36    26b0047       sched_slice   release PASS    +44.7   0      +12.4   8         0      3,357.5
R36    26b0047       egress_sched  release PASS    +40.2   0      +14.1   192       0      873.4
R37    27e8262       sched_slice   synthesis, q8   +2      0      \-      \-        \-     1,850.2
R38    27e8262 +     sched_slice   q8 sign-off     +53.8   0      +13.2   4         0      2,461.4
R38    27e8262 +     egress_sched  q8 sign-off     +70.4   0      +16.4   28        0      \-
R39    c47d23f       egress_sched  1.4.1 routed    +21.8   0      +8.8    300       0      862.1
R40    0734e19       both          directed run    \-      \-     \-      \-        \-     \-
R41    9db272d       both          RTL bench, 12   \-      \-     \-      \-        \-     \-
R43    066010a       sched_slice   release PASS    +54.3   0      +13.1   4         0      2,461.4
R43    066010a       egress_sched  release PASS    +78.5   0      +15.1   2         0      919.0
R44    95498ef       sched_slice   release PASS    +54.3   0      +13.1   4         0      2,461.4
R44    95498ef       egress_sched  release PASS    +78.5   0      +15.1   2         0      919.0
R45    d1c93d3       sched_slice   proof           \-      \-     \-      \-        \-     \-
R46    1e519f8       sched_slice   synthesis       \-      \-     \-      \-        \-     \-
R47    25c0c4c       sched_slice   signoff OPEN    +75.4   0      +13.8   0         0      4,331.4
R47    25c0c4c       egress_sched  signoff OPEN    +52.1   0      +8.8    0         0      961.0
R48    77b920e       both          RTL bench, 12   \-      \-     \-      \-        \-     \-
R49    cd5f658       sched_slice   release FAIL    +75.4   0      +13.8   0         0      4,331.4
R49    cd5f658       egress_sched  release FAIL    +52.1   0      +8.8    0         0      961.0
R50    c781ec9       sched_slice   sign-off PASS   +63.2   0      +13.4   0         0      4,311.7
R50    c781ec9       egress_sched  sign-off, rec.  +42.4   0      +11.1   0         0      981.5
R51    e9046e2       both          RTL bench, 12   \-      \-     \-      \-        \-     \-
R52    dc61a70       both          mutants         \-      \-     \-      \-        \-     \-
R53    00f7425       sched_slice   release PASS    +63.2   0      +13.4   0         0      4,311.7
R53    00f7425       egress_sched  release PASS    +42.4   0      +11.1   0         0      981.5
R54    6abe0f4       both          directed runs   \-      \-     \-      \-        \-     \-
R55    906129c       both          ratio runs      \-      \-     \-      \-        \-     \-
R56    3d2903c       both          RTL bench, 12   \-      \-     \-      \-        \-     \-
R57    3d2903c       sched_slice   sign-off, rec.  +51.3   0      +3.4    0         0      4,341.2
R57    3d2903c       egress_sched  sign-off, rec.  +41.4   0      +11.9   0         0      1,019.3
R58    f0a740b       sched_slice   release PASS    +51.3   0      +3.4    0         0      4,341.2
R58    f0a740b       egress_sched  release PASS    +41.4   0      +11.9   0         0      1,019.3
R59    8041426       sched_slice   release PASS    +64.1   0      +11.6   3         0      2,505.1
R59    8041426       egress_sched  release FAIL    +54.9   0      +17.4   0         1      909.8
R59    e25d5a4       egress_sched  release PASS    +55.1   0      +17.3   0         0      909.8
R60    e25d5a4       sched_slice   release PASS    +51.3   0      +3.4    0         0      4,341.2
R60    e25d5a4       egress_sched  release PASS    +41.4   0      +11.9   0         0      1,019.3
=====  ============  ============  ==============  ======  =====  ======  ========  =====  =========

From R30 on, area counts the spare cells: 54.7 um2 in a slice and 19.6 um2
at the top. R31's rows are release 1.3.1, made in metal on R30's layouts,
whose global routes it keeps. R32 signed off both releases; its rows give
release 1.3.1, and its release 1.3 repeats R30.

R37, R38 and R43 are release 1.5, the eight-queue part. R38's rows are its
first layout, before the north band was kept free and the spare grids were
set, laid out from the working tree of commit 27e8262; R38's sign-off
figures of the top are the sign-off command's and its overflow the flow's.
R39's row is release 1.4.1's top in the flow. R43 signed off releases 1.3,
1.3.2, 1.4.1 and 1.5; its rows give release 1.5, its 1.3.2 and 1.4.1 figures
are in its record, and its 1.3 and 1.3.1 layouts repeat R36's byte for
byte. R44 signed release 1.5 off again on R43's layouts after its testbench
changed. R37's area is the synthesized area without the SRAMs. R42 was not
used.

R33 to R36 are release 1.4, the speed grade at 1.0 GHz, with the grade's
constraints and limits. R33 was laid out from the working tree that became
commit c44a3b4, before the grade's settings existed, and its top figures
are the flow's, since only its slice was signed off. R35's figures are the
flow's on the trial's layout. R36 signed off releases 1.3, 1.3.1 and 1.4;
its rows give release 1.4, and its releases 1.3 and 1.3.1 repeat R32.

R20's slack is the flow's own final figure, since it was not signed off.
R21 passed sign-off at both levels, but flat timing across the levels missed
setup by 5.4 ps at SS, so it was not a release candidate.

2. Records
==========

- R01: ``r01_slice_synthesis.rst``
- R02: ``r02_slice_placement.rst``
- R03: ``r03_top_placement.rst``
- R04: ``r04_rtl_bench.rst``
- R05: ``r05_top_route.rst``
- R06: ``r06_top_closure.rst``
- R07: ``sched_slice-backend-1.rst`` and ``sched_slice-signoff-1.txt``
- R08: ``sched_slice-backend-2.rst`` and ``sched_slice-signoff-2.txt``
- R09: ``r09_slice_signoff.rst`` and ``sched_slice-signoff-3.txt``
- R10, R11 and R12: ``r10_signoff_pass.rst``, with ``sched_slice-signoff-4.txt``,
  ``egress_sched-signoff-3.txt``, ``own-checks-1.txt`` and ``egress_sched-taps-1.txt``
- R13: ``r13_bench_mutants.rst``
- R14: ``r14_handoff_views.rst``
- R15: ``r15_crossing_exceptions.rst``
- R16: ``r16_htree_wires.rst``
- R17: ``r17_deadline_rule.rst``
- R18: ``r18_rehearsal.rst``, with ``sched_slice-signoff-5.txt`` and
  ``egress_sched-signoff-4.txt``
- R19: ``r19_release_signoff.rst``, with ``sched_slice-signoff-6.txt``,
  ``egress_sched-signoff-5.txt``, ``own-checks-2.txt`` and
  ``egress_sched-taps-2.txt``
- R20: ``r20_pins_held.rst``
- R21: ``r21_record.rst``, with ``sched_slice-signoff-7.txt``,
  ``egress_sched-signoff-6.txt``, ``own-checks-3.txt`` and
  ``egress_sched-taps-3.txt``
- R22: ``r22_top_margin.rst``, with ``egress_sched-signoff-7.txt``,
  ``own-checks-4.txt`` and ``egress_sched-taps-4.txt``
- R23: ``r23_release_signoff.rst``, with ``sched_slice-signoff-8.txt``,
  ``egress_sched-signoff-8.txt``, ``own-checks-5.txt`` and
  ``egress_sched-taps-5.txt``
- R24: ``r24_power_breakdown.rst``, with ``sched_slice-power-1.txt`` and
  ``egress_sched-power-1.txt``
- R25: ``r25_sram_gates.rst``
- R26: ``r26_gated_signoff.rst``
- R27: ``r27_record.rst``, with ``sched_slice-signoff-9.txt``,
  ``egress_sched-signoff-9.txt``, ``own-checks-6.txt``,
  ``egress_sched-taps-6.txt``, ``sched_slice-power-2.txt`` and
  ``egress_sched-power-2.txt``
- R28: ``r28_release_signoff.rst``, with ``sched_slice-signoff-10.txt``,
  ``egress_sched-signoff-10.txt``, ``own-checks-7.txt`` and
  ``egress_sched-taps-7.txt``

- R29: ``r29_pause_compare.rst``
- R30: ``r30_spares_signoff.rst``, with ``sched_slice_spares.png`` and
  ``egress_sched_spares.png``
- R31: ``r31_metal_change.rst``, with ``sched_slice_eco_spares.png``
- R32: ``r32_release_signoff.rst``, with ``sched_slice-signoff-11.txt``,
  ``egress_sched-signoff-11.txt``, ``sched_slice_eco-signoff-1.txt``,
  ``egress_sched_eco-signoff-1.txt``, ``own-checks-8.txt``,
  ``own-checks-eco-1.txt`` and ``egress_sched-taps-8.txt``
- R33: ``r33_grade_first_layout.rst``
- R34: ``r34_grade_signoff.rst``
- R35: ``r35_revision_trial.rst``
- R36: ``r36_release_signoff.rst``, with ``sched_slice_1ghz-signoff-1.txt``,
  ``egress_sched_1ghz-signoff-1.txt``, ``own-checks-1ghz-1.txt``,
  ``egress_sched_1ghz-taps-1.txt`` and ``egress_sched_1ghz_final.png``

- R37: ``r37_q8_synthesis_outline.rst``
- R38: ``r38_q8_first_layout.rst``
- R39: ``r39_port_clocks_crossing_rule.rst``
- R40: ``r40_regrant_worst_case.rst``
- R41: ``r41_twelve_queues.rst``
- R44: ``r44_q8_bench_mutants.rst``, with ``sched_slice_q8-signoff-2.txt`` and
  ``egress_sched_q8-signoff-2.txt``
- R43: ``r43_release_signoff.rst``, with ``sched_slice_q8-signoff-1.txt``,
  ``egress_sched_q8-signoff-1.txt``, ``egress_sched_1ghz-signoff-2.txt``,
  ``egress_sched_eco-signoff-2.txt``, ``own-checks-q8-1.txt``,
  ``own-checks-1ghz-2.txt``, ``own-checks-eco-2.txt``,
  ``egress_sched_q8-taps-1.txt`` and ``egress_sched_q8_final.png``

The pictures ``egress_sched_final.png`` and ``sched_slice_final.png`` are
drawn from the final databases of R28 by ``make egress_sched-picture`` and
``make picture``. The spare pictures are drawn from R30's and R31's final
layouts by ``make spare-pictures`` (``scripts/spare_picture.py``).

``egress_sched_q8_final.png`` is drawn from release 1.5's final top, whose
DEF is byte for byte R43's, by ``make egress_sched-picture`` in the part's
copy.

R45 to R49 are release 2.0. R47's top failed its levels check in the open
sense (the slice's run was OPEN), and R49's two rows fail only on the
slice's listed die-area goal and that levels check.

- R45: ``r45_regrant_proof.rst``
- R46: ``r46_release2_synthesis_outline.rst``
- R47: ``r47_release2_layout_closure.rst``
- R48: ``r48_release2_bench.rst``
- R49: ``r49_release_signoff.rst``; its picture of release 2.0 was replaced
  by release 2.0.1's

R50 to R53 are release 2.0.1. R50's top failed only its record check, on the
cell area and wire length of the new layout, before ``--record``. R53's rows
are the release run's.

- R50: ``r50_thread_count_skew.rst``
- R51: ``r51_proof_premises.rst``
- R52: ``r52_release2_mutants.rst``
- R53: ``r53_release_signoff.rst``, with ``sched_slice_r2-signoff-1.txt``,
  ``egress_sched_r2-signoff-1.txt`` and ``own-checks-r2-1.txt``

R54 to R57 are the mended releases 1.3.3, 1.4.2, 1.5.1 and 2.0.2. R57's
rows are release 2.0.2 without the release bars; hold is the worst corner.

- R54: ``r54_regrant_resume_register_waits.rst``
- R55: ``r55_clock_ratio.rst``
- R56: ``r56_defect_tests.rst``
- R57: ``r57_mended_releases.rst`` and ``egress_sched_r2_final.png`` (the
  release 2.0.2 top)

R58 is the mended releases' sign-off on R57's layouts. Its rows are release
2.0.2 with the release bars; hold is the worst corner.

- R58: ``r58_release_bars.rst``, with ``sched_slice_1ghz-signoff-2.txt``,
  ``sched_slice_1ghz-signoff-3.txt``, ``egress_sched_1ghz-signoff-3.txt``,
  ``egress_sched_1ghz-signoff-4.txt``, ``sched_slice_q8-signoff-3.txt``,
  ``egress_sched_q8-signoff-3.txt``, ``sched_slice_r13-signoff-1.txt``,
  ``egress_sched_r13-signoff-1.txt``, ``sched_slice_r2-signoff-2.txt``,
  ``egress_sched_r2-signoff-2.txt``, ``own-checks-r13-1.txt``,
  ``own-checks-1ghz-3.txt``, ``own-checks-q8-2.txt`` and
  ``own-checks-r2-2.txt``

R59 is release 1.5.1, the eight-queue part, laid out again with a new
slice spare grid and a routed repair of the top, and signed off with the
release bars. Hold in its rows is the worst corner.

- R59: ``r59_q8_spares_release.rst``, with ``sched_slice_q8-signoff-4.txt``,
  ``egress_sched_q8-signoff-4.txt``, ``egress_sched_q8-signoff-5.txt`` and
  ``own-checks-q8-3.txt``, and ``sched_slice_q8_spares.png`` (the slice's
  spare clusters)

R60 is ``make signoff`` from a clean checkout with an empty build folder,
every release with the release bars. Its rows are release 2.0.2; hold is
the worst corner.

- R60: ``r60_make_signoff.rst``

