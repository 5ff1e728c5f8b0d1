=============================================
R54 Unbounded Re-grant and Register Waits
=============================================

Two figures of the interface specification were given only for directed
runs: the re-grant interval of releases up to 1.5, and no figure at all for
how long a register transfer can wait. Both were worked out from the rules
and then run on the mended sources of commit 6abe0f4 (releases 1.3.3, 1.4.2,
1.5.1 and 2.0.2; the selection and refill rules are those of 1.3.2, 1.4.1,
1.5 and 2.0.1), with ``make regrant-resume`` and ``make register-wait``.

1. Re-grant with resumes
========================

A rival that wins the selection in cycle *s* with class *c* is dropped by a
pause of *c* at the pins in cycle *s - 6* to *s - 4*. The drop moves neither
its deadline nor its age, and a link resume (quanta 0) clears all eight
paused bits of its port at once, so the rival can be dropped again for one
pause a drop and one resume every seven drops without its offer ever
ending. Three rivals of the lone queue's bank fill the three selection
cycles in four that the refill leaves to the bank, until the first idle
visits of the sweep leave the bank free for 11 cycles. A fourth rival of
the other bank covers those cycles, and the stream then needs about 0.86
events a cycle, below the one a cycle that the block takes. The interval
has no bound: it lasts until the events stop.

=====================  ==============  ==============  ==============  ========
Part                   Three rivals    Four rivals,    Verdict         Events
                                       1,000 cycles                    a cycle
=====================  ==============  ==============  ==============  ========
1.3.3 (850 MHz, 16)    272             1,008           BENCH FAIL      0.756
1.4.2 (1.0 GHz, 16)    272             1,008           BENCH FAIL      0.756
1.5.1 (850 MHz, 8)     144             1,008           BENCH FAIL      0.764
2.0.2                  7               7               BENCH PASS      0.756
=====================  ==============  ==============  ==============  ========

.. code-block:: text

   850 at 1.176 ns: BENCH FAIL
     four rivals of both banks, held for 1000 cycles: lone queue granted in cycles 1981 and 2989, 1008 cycles (planned 1008)
       plan: 756 rival wins dropped by 756 pauses at the pins in cycles 1975 to 2974 (0.756 per cycle), 243 link resumes in free cycles (108 needed)
     ERROR cycle 3030: a lone queue was granted again after 1008 cycles, limit 10

A hold of 5,000 cycles gave 5,008 in the 16- and 8-queue parts. Release
2.0.2, fed the same events, never waited more than 7 cycles.

2. Register waits
=================

A transfer's data phase is counted in ``hclk`` cycles, one for a transfer
with no wait state. From the RTL it is 6 + ceil((phi + n Tc) / 4 ns), with
*phi* the phase of the first ``clk`` edge after the request toggle and *n*
the core cycles to the response: 7 for a top register, 16 around the ring,
17 to 19 for ``QUEUE_CONFIG`` up to release 1.5, and 11 + *W* for a profile
access, which waits *W* cycles for its profile table copy. With every queue
of both slices of a copy shaped and granted, the refill reads leave a copy
free only in 16 cycles of each sweep, so *W* is at most 256 at 16 queues
per port and 128 at 8. The bench shapes and grants every queue of every
slice, times 30 to 90 transfers of each kind at spreading phases against
the length that the formula gives, and places each profile access where it
waits longest. Every transfer had the expected length. The longest are
listed below in ``hclk`` cycles.

====================================  =====  =====  =====  =====
Transfer                              1.3.3  1.4.2  1.5.1  2.0.2
====================================  =====  =====  =====  =====
top registers, ``PROFILE_LOW`` write  9      8      9      9
profile read, ``PROFILE_HIGH`` write  85     73     48     85
``CREDIT``, ``GRANT_COUNT``           11     11     11     11
``QUEUE_CONFIG``                      12     11     12     12
ERROR response                        2      2      2      2
====================================  =====  =====  =====  =====

Release 2.0's ``QUEUE_CONFIG`` access can wait 8 cycles and then withhold
its bank, which gives 14 by the formula. The run saw 12, because it does not
drive the bank's ports to win in every one of those cycles, so 14 stands as
derived.

3. What was not run
===================

The simulator resolves each synchronizer in its first cycle. One that
resolves a cycle late adds a cycle for each of the two crossings of a
transfer, which no run shows. The three-rival maxima of 272 and 144 cycles
are the longest that the bench's starting points reached. A register access
during the three-rival case, and the ERROR of a transfer caught by a core
reset, were not run.
