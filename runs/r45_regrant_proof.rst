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
two; the event rules and the request spacing were listed in ``tb/pending``
until release 2.0.1 asserted them (section 4, run R51).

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

4. Parts and the order of discharge
===================================

Every part proves its own assertions together in one induction, and no part
assumes anything that rests on itself. The loop parts rest on the pin rules
alone. The access and refill parts add the loop part of port 7, the stage 3
parts the loop part of their port and the access part, and each count part the
stage 3 part of its port as well. ``LONE_CUT`` turns ``offer_back`` into an
assumption on the cut selector of the lone port, ``RING_CUT`` turns
``access_rules`` into one on the cut access of the ring stop, and the count
parts' script turns the seven stage 3 assertions into assumptions. N is the
lone port, and the access and refill parts run with port 7.

The table lists what each part proves and assumes, with the part that proves
each assumption in parentheses.

===========  ============================================  =========================================
Part         Proves                                        Assumes
===========  ============================================  =========================================
loop_N       ``staging``, ``order``, ``lone_order``,       pin rules only
             ``loop_order``, ``offer_back``, ``granted``,
             ``answer_taken``, ``ready``
access       ``staging``, ``order``, ``access_order``,     ``offer_back`` of port 7 (loop_7)
             ``refill_windows``, ``refill_order``,
             ``answered``, ``access_rules``,
             ``ring_order``, the selection's and the ring
             stop's own checks
refill       ``staging``, ``order``, ``refill_windows``,   ``offer_back`` of port 7 (loop_7)
             ``refill_order``
stage3_N     ``staging``, ``order``, ``lone_order``,       ``offer_back`` (loop_N),
             ``count_steps``, ``access_order``,            ``access_rules`` (access)
             ``forced_once``, ``forced_inside``
count_N      ``waiting_rivals``, ``pending``, ``regrant``  the seven of stage3_N (stage3_N),
             at 10 cycles                                  ``offer_back`` (loop_N),
                                                           ``access_rules`` (access)
stage3q_N    the seven of stage3_N, with no register       ``offer_back`` (loop_N), no access ever
             access                                        starts (access, by ``ring_order``)
countq_N     ``waiting_rivals``, ``pending``, ``regrant``  the seven of stage3q_N (stage3q_N),
             at 9 cycles                                   ``offer_back`` (loop_N), no access ever
                                                           starts (access, by ``ring_order``)
===========  ============================================  =========================================

Every part also takes the pin rules below, which no part proves.

============  ==================================================  =================================
Rule          Form in the proof                                   Held by
============  ==================================================  =================================
Handshake     an event not taken stays on the link unchanged      top bench, link rules of each
                                                                  slice
Nonempty      ``nonempty`` is set exactly when the length is not  top bench, link rules of each
              zero                                                slice
Event rules   each event for the lone queue answers its           premise: release 2.0 bench, for
              unanswered grant, or announces with ``nonempty``    every queue of every slice
              set a queue whose head the slice does not hold
              (interface specification, section 3.1)
Slot spacing  a slot of any kind reaches the slice only after     premise: own check bound to each
              the core reset is released, while no slot is        slice in the top bench
              inside it, and at least 12 cycles after the last    (``ring_in_valid`` against the
              slot left it                                        slice's ``ring_out_valid``)
Reset         a core reset of two cycles and a constant           proof harness, ``slice_id`` is
              ``slice_id``                                        tied in the top
Scope         the lone queue is alone in its port, answered in    condition of the bound
              g + 1 with ``nonempty`` set, and has credit, no
              pause and a conforming shaper while its grants are
              due
============  ==================================================  =================================

Both premises are asserted since release 2.0.1 (run R51): the event rules
by the release 2.0 bench for every queue, and the spacing rule in the form
above, for slots of every kind, by the project's own check at each slice's
ring pins (``make r2-ring-spacing``). Three links are argued from the RTL
rather than checked. The access and refill results are taken for all eight
ports, which holds because events reach only the selectors that those parts
cut, and the interval assumptions are empty while no interval is watched. No
part asserts that no access ever starts without register slots, but it follows
from ``ring_order``, which allows a pending access only after a slot has
arrived. countq_N assumes ``lone_order`` and ``forced_once`` up to 9 cycles,
which stage3q_N proves up to 10. The own checks of the refill scan and the
state read-modify-write are removed in every part, so they are neither proved
nor assumed.
