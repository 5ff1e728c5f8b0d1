=============================================
R56 Tests of the Three Mended Defects
=============================================

Three defects broke rules of the interface specification with legal input
in every release up to 2.0.1 (release notes). Each case got a test in the
release benches, which every release's copy takes from ``eco/tb.patch``,
and each test was run on the releases' RTL before the mends (commit 906129c)
and after them (commit 3d2903c). The locked base testbench is unchanged.

1. Tests
========

==========  ==============  =============================================  ==========================
Case        Run             Stimulus                                       Rule checked
==========  ==============  =============================================  ==========================
1           fabric_reset    reads of ``QUEUE_CONFIG[3]``, ``TIME_STEP``    ERROR, or OKAY with the
                            and ``PROFILE_LOW[9]`` with ``rst_n`` first     register's contents
                            sampled low 8 to 30 or more cycles after the     (9.1, 6.1)
                            address phase
2           core_reset      copy B kept busy by shaped queues of slices 2  both copies shape with the
                            and 3, 14 entries rewritten with a core reset  entry that a read returns
                            10 to 101 cycles after ``PROFILE_HIGH``        (6.2, 9.1)
3a          registers       a shaper enable cleared and set again between  held while the count is
                            two refill visits or around one                negative (5.1, 5.4, 6.3)
3b          registers       an enable cleared 8 to 40 cycles before the    granted within 16 cycles
                            queue's visit, a frame announced after it      of the answer (6.3)
3c          core_reset      queue 0 of ports 0 to 3 shaped, two frames     second grant after the
                            announced in cycle 1 to 3 after a core reset   first refill (5.5)
==========  ==============  =============================================  ==========================

2. Results
==========

Before the mends each test failed where the defect lies, and every other run
of the bench passed. The first failing cycle of each is listed below.

======  =====================  =====================  =====================  ==================
Case    1.3.2                  1.4.1                  1.5                    2.0.1
======  =====================  =====================  =====================  ==================
1       7338, OKAY with zero   7919                   7338                   7338
2       19115, 12 of 14 split  21761                  20216                  19115
3a      13823, granted after   14922                  18799                  13822
        7 cycles
3b      18181, 254 cycles      19318, 12 of 33 late   22866, 8 of 33 late    passes
        late, 9 of 33 late
3c      20297, granted in      23008                  21271                  passes
        cycles 7 and 15
======  =====================  =====================  =====================  ==================

After the mends the lock, design and bench checks passed at both levels of
releases 1.3.3, 1.4.2, 1.5.1 and 2.0.2, and the release run R57 ran the
same benches with every other check. The three runs grew from about 6,000,
9,000 and 13,500 cycles to about 11,000, 21,000 and 18,000, and the longest,
23,631 cycles at 1.0 GHz, stays under the watchdog of 40,000.

3. Weak points
==============

- The bench's reference model still sets its conforming flag as the old
  RTL did, so the tested queues are left out of its shaper checks and are
  checked at the grant pins instead.
- Case 2 steps the reset in 7-cycle steps, and only entry 0 witnesses a
  write landing on a wrong entry.
- The runs time the reset from the ``hclk`` edge that samples the address
  phase, so the failing window of case 1 is 28 to 37 cycles for a ring read,
  against 17 to 26 counted from the address phase's own cycle.
- Release 2.0.2's bench takes up to about 36 s of the 40 s that the
  sign-off command allows for all twelve runs on a loaded machine.
