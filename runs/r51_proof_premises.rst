=============================================
R51 The Re-grant Proof's Premises Asserted
=============================================

The re-grant proof of release 2.0 (run R45) takes two pin rules as given
that none of its parts proves. The queue manager must keep the event rules
of the interface specification, section 3.1, and a register slot may reach a
slice's ring input only while no slot is inside the slice and 12 cycles or
more after the last one left it. Release 2.0.1 asserts both. The release 2.0
testbench (``r2/tb.patch``, commit 63bc204) checks the event rules for each
queue of each slice at the pins that it sees, and a checker bound to each
slice's ring pins checks the spacing in all twelve runs of the top-level
bench (commit e9046e2). The bench's handshake and nonempty checks are
unchanged.

1. Event rules
==============

The bench follows each of the 128 queues of each slice as the slice's pins
show it. A queue is empty after a core reset or an empty event, held after a
non-empty event, and owed from a grant until its answer. The checks read
``qm_evt_valid``, ``qm_evt_ready``, ``qm_evt_data``, ``grant_valid`` and
``grant_data`` of each slice at the rising ``clk`` edge, after the bench's
own sampling. The grant is applied before the event, so an answer in the
grant's own cycle is told apart from a later one. While the core is in reset
each queue returns to empty, and answers owed for grants made before the
reset are dropped, as section 9.1 of the interface specification allows.

The rules are listed below with the condition that fails each one, the line
of the patched bench that raises the ``$error`` and its message.

====  ================================  ==================================  ====  ============================================
Rule  Requirement                       Failing condition                   Line  Message
====  ================================  ==================================  ====  ============================================
1     an empty queue is announced once  an event with ``nonempty`` clear    371   slice S got an empty event for queue Q,
      with ``nonempty`` set             for a queue in the empty state            which it sees as empty
3     no event for a head that the      any event for a queue in the held   368   slice S got an event for queue Q, whose
      slice holds and has not granted   state, which also catches a second        head it holds and has not granted
                                        announcement and a second answer
2     the answer comes in the cycle     an event for an owed queue in the   373   slice S got the answer for queue Q in the
      after the grant at the earliest   cycle of its grant                        cycle of its grant
2     each grant gets one answer for    a queue owed for more than 512      385   slice S granted queue Q in cycle G and got
      the granted queue                 cycles, checked each 64 cycles            no answer
====  ================================  ==================================  ====  ============================================

An answer can wait behind 128 announcements on the bench's link and up to 20
cycles of the model's own delay (``queue_sweep``), which is well inside 512
cycles. The slowest answer over the twelve runs took 29 cycles, in
``queue_sweep``. The sign-off command's Verilator build stops at the first
error, and the project's simulator runs on and returns a failing status.

2. Ring spacing
===============

The proof states the spacing rule at the slice's ring pins
(``proof/regrant_proof.sv``, ``RING_GAP = 12``). A slot of any kind, a
request or a response passing through, may raise ``ring_in_valid`` only
while no slot is inside the slice and 12 cycles or more after the slice's
last ``ring_out_valid``. The ring pins of the four slices are internal to
``egress_sched``, and the sign-off command's bench may not reach inside the
design. A ``bind`` of the checker in that bench was tried, and the sign-off's
design check failed on it (item ``bench/inside``), which also keeps the bench
check from running.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 1 places where the bench reaches inside the design: .../tb/egress_sched_tb.sv:2575 bind sched_slice
   SIGNOFF FAIL egress_sched_r2 (not signed off): 0 passed; failed: design; not run: lock, bench, ...

The spacing check is therefore the project's own. ``tests/ring_spacing_check.sv``
is bound to each ``sched_slice`` on its own ports (``clk``, ``rst_n``,
``slice_id``, ``ring_in_valid`` and ``ring_out_valid``), and ``make
r2-ring-spacing`` runs the release's top-level bench with it in the simulator
for all twelve runs. ``make r2-ring-spacing-demo`` runs the ``registers`` run
with each of two bad ring masters and requires the run to fail with the
checker's error. ``tests/cases/r2/ring_master_early.patch`` sends the slot
again 2 cycles after its response returns, and
``tests/cases/r2/ring_master_twice.patch`` sends each slot twice. Both
targets run in ``make ci`` and ``make signoff``.

3. Failing runs
===============

Each event rule was seen to fail on a bad copy of the bench's queue-manager
model, run with the ``workload`` test in the simulator at a period of
1.176 ns. The ring masters were run by ``make r2-ring-spacing-demo``. The
table gives each bad input and the first error that it raised.

=====================  =============================================  ==============================================
Bad input              Change                                         First error
=====================  =============================================  ==============================================
``empty_announce``     announcements carry ``nonempty`` clear and     line 371, cycle 7023, slice 0, queue 0
                       length 0
``double_announce``    an empty queue that gets frames is announced   line 368, cycle 7024, slice 0, queue 0
                       twice
``held_update``        one non-empty transfer in 50 is followed by a  line 368, cycle 7063, slice 2, queue 84
                       length update of the held head
``second_answer``      one grant in 50 gets a second, empty answer    line 368, cycle 7089, slice 1, queue 3
``wrong_queue``        non-empty answers name queue ``q ^ 1``         line 368, cycle 7072, slice 0, queue 2, then
                                                                      line 385 from cycle 7616
``lost_answer``        one grant in 50 of a queue with frames gets    line 385, cycle 7616, slice 1, queue 17
                       no answer                                      granted in cycle 7080
``same_cycle_answer``  slice 1's link drives the answer at the        line 373, cycle 7607, slice 1, queue 0
                       falling edge of the grant's cycle
``ring_master_early``  slot sent again 2 cycles after its response    checker line 31 at slice 0, 672 errors
``ring_master_twice``  each slot sent twice                           checker line 29 at slice 0, 678 errors
=====================  =============================================  ==============================================

.. code-block:: text

   ERROR: empty_announce/egress_sched_tb.sv:371: cycle 7023: slice 0 got an empty event for queue 0, which it sees as empty
   ERROR: same_cycle_answer/egress_sched_tb.sv:373: cycle 7607: slice 1 got the answer for queue 0 in the cycle of its grant
   ring_master_early: 672 errors of the checker
   ERROR: tests/ring_spacing_check.sv:31: slice 0: ring slot arrived 11 cycles after the last one left
   ring_master_twice: 678 errors of the checker
   ERROR: tests/ring_spacing_check.sv:29: slice 0: ring slot arrived while another is inside

Only the new check catches ``lost_answer``. In the simulator that run still
ends with ``BENCH PASS``, because the bench's own error count stays at 0, and
it fails through the simulator's status. Built for Verilator with the sign-off
command's options, the same copy stops at the assertion.

.. code-block:: text

   [9935000] %Error: egress_sched_tb.sv:385: Assertion failed in egress_sched_tb...: cycle 8448: slice 0 granted queue 80 in cycle 7908 and got no answer
   %Error: .../bad/lost_answer/egress_sched_tb.sv:385: Verilog $stop

4. Results
==========

Both levels of release 2.0 were run with the new bench by ``signoff run
signoff/sched_slice_r2.toml --only design,bench`` and the same command on
``signoff/egress_sched_r2.toml``. The results are listed below.

===================  ==========  ==========  ======================
Level                Design      Bench       Runs
===================  ==========  ==========  ======================
``sched_slice_r2``   14 of 14    15 of 15    12 of 12 BENCH PASS
``egress_sched_r2``  14 of 14    16 of 16    12 of 12 BENCH PASS
===================  ==========  ==========  ======================

The figures of the sign-off's bench are listed below, before and after the
event rules were added.

============================  ===================  ===================
Figure                        Before               After
============================  ===================  ===================
grant rate of the block       3.4014 G/s           3.4014 G/s
re-grant                      8                    8
pause stop                    5                    5
bench simulation, top         11.9 s               13.3 s
============================  ===================  ===================

``make r2-ring-spacing`` passed all twelve runs with the checker bound to
the four slices. The closest spacing seen was 19 cycles, at slice 2 in
``fabric_reset``, and the other runs kept 37 cycles or more.

.. code-block:: text

   run fabric_reset, clock period 1.176 ns
   grants 6360 over 5903 cycles, 0 errors
   BENCH PASS

Coverage, mutants and gate-level simulation with the new bench were not run
here. The release run (R53) runs them.

5. What is not covered
======================

The checks leave the following gaps.

- An answer lost in the last 512 cycles of a run is not seen. A lost answer
  also stops its queue's group, so the bench's service checks may still catch
  it.
- A non-empty answer that follows an empty one cannot be told from a new
  announcement at the pins, and neither can an answer owed from before a core
  reset. Neither case is checked.
- The ring spacing check stands outside the sign-off command's bench, so a
  ``--release`` verdict does not include it. Only ``make ci`` and ``make
  signoff`` run it.
- The bad queue-manager copies of section 3 are not kept in the project, and
  no target repeats those runs.
