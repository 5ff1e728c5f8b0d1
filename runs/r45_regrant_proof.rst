=================================================
R45 Re-grant Proof of Release 2.0 and on 1.3.1
=================================================

The re-grant bound of release 2.0 was proved by ``make proof`` (``proof/``)
at commit d1c93d3, and the same properties were run on release 1.3.1's
rules by ``make proof-old``. Both patch a fresh copy of the frozen RTL under
``build/proof/``, turn the clock gates into register enables and run the
property checker on four cores.

1. Check
========

The check is k-induction of the slice RTL from the queue-manager, credit,
PFC and ring pins, in parts that each prove their own assertions and assume
only what another part proves. The parts are listed below.

===================  =====================================================================  =====
Part                 Proves                                                                 Depth
===================  =====================================================================  =====
stage3 (8 ports)     stage 3's order invariants, the lone port's deadline, at most one      1
                     forced cycle in an interval
count (8 ports)      at most 2 ports ahead of the lone port in w + 7 (3 after a forced      1
                     cycle), one fewer in each later cycle, and a win by w + 10
stage3q, countq      the same without register accesses, with a win by w + 9                1
loop (8 ports)       the answer in g + 1 is taken in g + 1, ``qm_evt_ready`` is high from   4
                     cycle 1, each win is granted two cycles later, the offer is back in
                     w + 6
refill               every visit reads in one of v - 11 to v - 9 on a free bank, once and   4
                     from its own entry, and its result comes in v + 2 for its queue, over
                     the whole 272-cycle sweep
access               a ``QUEUE_CONFIG`` answer within 12 cycles, the state copy within 6,   5
                     the ring stop's own checks, and the rules that stage 3 assumes
===================  =====================================================================  =====

The other ports' stage-2 candidates, the pause bits and every SRAM's read
data are free. Stage 3, the grant stage and the banks see those units only
through these signals, and no order or slot decision depends on memory data,
so the free inputs contain every behaviour of the real units. The proof
takes these pin rules as given: an event not taken stays on the link
unchanged, nonempty is set exactly when the length is not zero, the queue
manager's event rules for the lone queue, one register slot at a slice at a
time and at least 12 cycles after its last response, and a core reset of two
cycles with a constant slice number. The release 2.0 bench asserts the first
two; the event rules and the request spacing are listed in ``tb/pending``
(row ``proof-assumptions``).

2. Release 2.0
==============

Every one of the 42 tasks passed, in 6 min 50 s on four cores (25 minutes of
solver time), for a lone queue on each of the eight ports: a re-grant within
10 cycles, 9 without register accesses.

.. code-block:: text

   stage3_0 .. stage3_7     pass    38 to 102 s
   count_0 .. count_7       pass     2 s
   stage3q_0 .. stage3q_7   pass    49 to 150 s
   loop_0 .. loop_7         pass    11 to 15 s
   refill                   pass    12 s
   access                   pass    24 s

The check is not vacuous. With the deadline moved only on grants, or with a
forced cycle after 2 waiting cycles, the stage 3 part fails. A bound of 9
with register accesses cannot be proved, as the cost of one forced cycle
says. With the exception for a port due within 4 cycles removed, the proof
still passes, so that exception cannot arise at a wait of 8 cycles.

The first runs found a fault in the RTL: after a core reset the refill's
oldest slot still held a queue from before it, and the bank's read address
took that slot's entry without asking whether the slot was open, so the
first sweep's visit 6 read the wrong entry four cycles after the release.
Nothing reached the pins, because no queue is known that early. Commit
b080148 qualifies the choice with the slot's open flag, and the check then
passed with no visit exempted.

3. Release 1.3.1
================

The same properties fail on release 1.3.1's rules, as ``make proof-old``
requires.

.. code-block:: text

   task         result       time  detail
   ready        FAIL          2 s  ready at step 7, trace of 9 cycles
   refill       FAIL          1 s  refill_windows at step 3, trace of 5 cycles
   quiet        FAIL         20 s  regrant at step 10, trace of 12 cycles
   access       FAIL         26 s  regrant at step 10, trace of 12 cycles
   drops        FAIL          2 s  regrant at step 14, trace of 16 cycles
   drops_33     FAIL          9 s  regrant at step 37, trace of 39 cycles

``ready`` is finding N1: held head-length writes of one state bank fill the
intake and ``qm_evt_ready`` falls in cycle 7. ``refill`` fails because
release 1.3.1 reads in the visit cycle itself. ``quiet`` is run R40's
11-cycle pattern: three rivals win in w + 7 to w + 9 and a refill slot
withholds the lone queue's bank in w + 10. ``drops_33`` is the 34-cycle
pattern: dropped winners keep their deadlines, and with free pauses the
interval has no bound. The 13-cycle pattern with a register access was not
reproduced; a run of the bound of 12 had not finished after 8 minutes and
is not in the target.
