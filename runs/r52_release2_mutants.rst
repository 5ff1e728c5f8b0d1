=============================================
R52 Release 2.0's Surviving Mutants
=============================================

Release 2.0 is built from release 1.3.1's sources with the patches of
``eco/`` and ``r2/`` (``make r2-sources``). The sign-off command tests the
slice through the top's testbench, and its mutants check puts the mutated
``sched_slice`` in place of all four slices (``dut.u_slice0`` to
``dut.u_slice3``) at once, while a top mutant acts in one place. The
testbench sees only the top's pins.

Four slice mutants (6, 9, 11 and 102) and one top mutant (16) survive the
release 2.0 testbench. Each was read against the RTL of the patched tree,
made by hand in a copy of it and run through all twelve runs. None of them
can be reached by a test that keeps the sign-off's bench rules, so no test
is added for them. Neither the testbench nor the design was changed.

1. Mutants check
================

The mutants check of both levels was run by the sign-off command
(``--only design,bench,mutants``) with the release 2.0 testbench of commit
dc61a70, which does not yet hold the event rules of run R51. Each run passed
with no mutant on. The figures are listed below.

===================  ==================  ==================  ===============  =======
Level                All modules         Control logic       Survivors        Time
===================  ==================  ==================  ===============  =======
``sched_slice_r2``   27 of 30 (90.0%)    19 of 20 (95.0%)    6, 9, 11, 102    290 s
``egress_sched_r2``  29 of 30 (96.7%)    20 of 20 (100%)     16               684 s
===================  ==================  ==================  ===============  =======

The bars are 85% and 70%. At the slice one more mutant of the full draw was
proved equivalent. At the top 4 mutants of the full draw and 3 of the
control draw were proved equivalent, and 18, 20, 95 and 98 were set aside by
the sign-off's rules for RAM pins and scan mode and drawn again. The figures
are those of run R48, as expected with the same sources and testbench.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 290 s
           note: survivor 6 (all): .../rtl/slice/ring_stop.sv:162: u_ring_stop.request_address[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 14)
           note: survivor 9 (all): .../rtl/common/clock_gate.sv:12: u_sel_tree.g_port[0].u_port_select.g_length[0].u_length_gate.clk inverted at pin CLK of u_sel_tree.g_port[5].u_port_select.g_length[5].u_length_gate.u_icg
           note: survivor 11 (all): .../rtl/common/sram_2p_32x46.sv:37: u_state_rmw.g_state_bank[1].u_state_bank.u_read_gate.enable stuck at 1 at pin ren_in of u_state_rmw.g_state_bank[1].u_state_bank.u_macro
           note: survivor 102 (control): .../rtl/slice/state_rmw.sv:104: u_sel_tree.pick[5] stuck at 1 in 'refill_want[b] || pick[b] || pick[b + 4]', in the logic of u_state_rmw.state_read_enable
   PASS  mutants      2 of 2 items passed, 684 s
           note: survivor 16 (all): .../rtl/common/sram_2p_32x46.sv:37: u_slice3.u_state_rmw.g_state_bank[2].u_state_bank.u_write_gate.enable stuck at 1 at pin wen_in of u_slice3.u_state_rmw.g_state_bank[2].u_state_bank.u_macro

The mutants check with the testbench of run R51 is left to the release run
(R53).

2. Survivors
============

The survivors are summarized below. The subsections give the signals and
cycle relations behind each one.

=====  ====  ===================================================  ================================================
Level  No.   Change                                               Hidden because
=====  ====  ===================================================  ================================================
slice  6     address bit 2 of a held ``QUEUE_CONFIG`` request     the top never reads the address of a response
             stuck at 0
slice  9     head length of port 5 queue 5 clocked on the         the interface's event rules keep the queue out
             falling edge                                         of the search while its length is written
slice  11    bank 1 ``ren_in`` at 1, read clock still gated       the SRAM model reads only at ``rclk`` edges
slice  102   bank 1 read enable at 1 (clock gate and ``ren_in``)  the extra reads are never used
top    16    slice 3 bank 2 ``wen_in`` at 1, write clock still    the SRAM model writes only at ``wclk`` edges
             gated                                                and under the mask
=====  ====  ===================================================  ================================================

2.1 Slice mutant 6
------------------

``request_address`` (``rtl/slice/ring_stop.sv``, line 162) holds the ring
address of the ``QUEUE_CONFIG`` access that the ring stop took. Its only use
is the address of that access's answer (``next_address``, line 182), which
leaves the slice on ``ring_out_address``. A configuration word sits at offset
``{port, queue} << 2``, so bit 2 is set for each odd queue of a port, and
the answer to such an access leaves the slice with bit 2 cleared. The change
is visible at the slice's pins.

It is not visible at the top's pins. An answer carries ``ring_in_response``,
so each ring stop downstream has ``take`` low and passes the address through
unchanged (line 192), and nothing else in the ring stop reads the address of
a response. The ring master leaves ``ring_in_address`` and ``ring_in_write``
unconnected, because only one slot is on the ring at a time
(``rtl/top/ring_master.sv``, lines 42 to 48), and answers the AHB read from
``ring_in_data`` alone. The argument rests on the RTL alone. Because the
testbench may not look inside ``dut``, this mutant could be caught only by a
testbench of the slice alone or by a ring master that compared the returning
address.

The hand-made mutant passes all twelve runs. The four slices gave 1,739
configuration answers, and 839 of them left the slice with bit 2 changed.

2.2 Slice mutant 9
------------------

Each queue's head length is a flop clocked by its own clock gate
(``rtl/slice/port_select.sv``, lines 115 to 131). The gate's enable is
``event_hit[i] && event_nonempty`` and its data is ``event_length``, both
from the event register of ``evt_intake`` and stable through the cycle. With
the clock inverted at the gate of port 5 queue 5, an event transferred in
cycle *x* is captured into ``length_q`` at the falling edge in the middle of
cycle *x + 1* instead of at the rising edge that ends it. The register holds
the same value from the next rising edge on, so the only difference is what
the rising edge at the end of *x + 1* samples through ``pick_length`` into
``candidate_length``.

``head_length[5]`` enters ``pick_length`` only when ``first[5]`` is set,
which needs ``request[c][5]`` in cycle *x + 1*. ``request`` is registered
from ``request_next`` of cycle *x*, which needs ``head_valid[5]`` in cycle
*x*. By the event rules (interface specification, section 3.1) an event is
sent only for a queue that the slice sees as empty, or as the one answer to a
grant, at the earliest in the cycle after the grant is at the pins. A grant
in cycle *g* clears the head's valid flag in *g* (interface specification,
section 5.6), and its answer is transferred in *x* >= *g* + 1. In both cases
``head_valid[5]`` is low in cycle *x*, so ``first[5]`` is low when the early
capture could show and ``candidate_length`` does not change.

Only an event for a head that the slice holds and has not granted would show
the mutant, and the interface forbids it. The argument rests on those event
rules, which the release 2.0 testbench now asserts at the pins of each slice
(run R51). The sign-off's equivalence proof takes no interface rules as
given, so it cannot set this mutant aside as equivalent.

The hand-made mutant passes all twelve runs. The length flop of port 5
queue 5 captured 764 times on the falling edge over the four slices, and a
monitor found no cycle in which that queue was first while its length was
written.

2.3 Slice mutant 11
-------------------

The state bank wrapper (``rtl/common/sram_2p_32x46.sv``) gates the read
clock ``rclk`` with ``read_enable`` and also drives the macro's ``ren_in``
with it. The mutant holds ``ren_in`` at 1 and leaves the gate alone. The
macro model (``rtl/models/fakeregfile_32x46.sv``) reads only at a rising
edge of ``rclk`` and only while ``ren_in`` is set. With ``scan_en`` low, a
rising edge of ``rclk`` comes only after the gate's latch has taken
``read_enable`` high, and ``read_enable`` is still high at that edge, so the
model reads at the same edges with and without the mutant. The argument
rests on that model. A model that read at each clock edge while ``ren_in`` is
set would read more often, and section 2.4 shows such extra reads to be
harmless as well.

The change shows only at the macro's pins while the port is idle. The
sign-off sets such a mutant aside when its analysis finishes, and on this
design the analysis did not finish, so the mutant stays a survivor. The
hand-made mutant passes all twelve runs. ``ren_in`` differed in 475,927
cycles, and no read clock edge came with ``read_enable`` low.

2.4 Slice mutant 102
--------------------

The mutant forces ``state_read_enable[1]`` to 1 (``rtl/slice/state_rmw.sv``,
line 104), so bank 1 is clocked and read in each cycle. The read address mux
is unchanged. Writes use the other port and are not affected, so the bank's
contents stay the same, and only the read data in the cycle after an extra
read can differ.

Bank 1's read data has two users. ``grant_word`` takes it when
``grant_bank[1]`` is set, which is ``stage3_onehot[1] || stage3_onehot[5]``,
the registered ``pick`` of the cycle before, in which the bank was read
anyway. The refill takes ``read_tokens``, ``read_shaper`` and
``read_profile`` of bank 1 only when ``arriving`` is set for a slot of bank 1,
which follows a refill read granted in the cycle before (``granted5`` or
``granted6`` need ``refill_read[1]``, so the bank was read). In both cases
the real design reads the same address at the same edge, and the data after
an extra read is never used. The argument needs only that a read leaves the
contents unchanged, and not the model's behaviour on a read during a write.

The hand-made mutant passes all twelve runs. It made 475,927 extra reads of
bank 1 over the four slices, and none was followed by a use of the bank's
read data.

2.5 Top mutant 16
-----------------

This is the write side of mutant 11, in slice 3's bank 2. The write clock
``wclk`` stays gated by ``write_enable``, and the model writes only at a
rising edge of ``wclk``, so it writes at the same edges as before. The mask
gives a second safeguard. ``state_write_mask`` is built from the same field
bits whose OR is ``state_write_enable`` (``rtl/slice/state_rmw.sv``, lines
406 to 411), so the mask is zero whenever the enable is low, and a masked
write with a zero mask changes no bit, even with the gate open (``scan_en``
high). Both parts of the argument rest on the model, which writes under the
mask at ``wclk`` edges alone. A model that ignored the mask is not covered.

Like mutant 11, it changes only a macro pin while the port is idle, and the
sign-off's analysis did not finish, so it stays a survivor. The hand-made
mutant passes all twelve runs. ``wen_in`` differed in 135,651 cycles, no
write clock edge came with ``write_enable`` low, and the mask was never
nonzero with ``write_enable`` low.

3. Hand-made mutants
====================

Each mutant was made in a copy of the patched tree's ``rtl`` and ``tb``. A
slice mutant is switched on in each slice by instance path, as the sign-off
does, and a counter in the RTL copy prints a ``MUTANT`` line at the end of a
run. The testbench files were not changed. The twelve runs were made in the
simulator at a period of 1.176 ns. The results are listed below, summed over
the twelve runs and over each mutated instance.

=======  =============  ====================================  ==============================
Copy     Runs passing   Activation                            Reached a used value
=======  =============  ====================================  ==============================
real     12 of 12       none                                  none
m6       12 of 12       839 of 1,739 answers changed          slice pin only
m9       12 of 12       764 falling-edge captures             0 cycles
m11      12 of 12       ``ren_in`` changed in 475,927 cycles  0 read clock edges
m102     12 of 12       475,927 extra reads                   0 uses
t16      12 of 12       ``wen_in`` changed in 135,651 cycles  0 write clock edges, 0 masks
=======  =============  ====================================  ==============================

.. code-block:: text

   m6 queue_sweep: rc=0 BENCH PASS MUTANT 6: 128 configuration answers, 64 with ring_out_address[2] changed
   m9 queue_sweep: rc=0 BENCH PASS MUTANT 9: 0 cycles with queue 5 first while its length is written
   MUTANT 9: 46 length captures on the falling edge
   m11 queue_sweep: rc=0 BENCH PASS MUTANT 11: ren_in changed in 25408 cycles, read clock edges with read_enable low 0
   m102 queue_sweep: rc=0 BENCH PASS MUTANT 102: 25408 extra reads of bank 1, 0 followed by a use of its data
   t16 shaper: rc=0 BENCH PASS MUTANT 16: wen_in changed in 18643 cycles, write clock edges with write_enable low 0, nonzero masks with write_enable low 0

4. What is not covered
======================

No test is added, because none can reach these mutants inside the sign-off's
bench rules, and the testbench and design were not changed for them. The
remaining gaps are listed below.

- Slice mutant 6 changes a slice output that the top discards. The slice is
  signed off through the top's testbench, which may not look inside
  ``dut``, and the sign-off allows no thirteenth run, so the slice's score
  keeps this survivor. A testbench of the slice alone would catch it but
  would not count at a release, and a ring master that compared the
  returning address would be a design change.
- Mutant 9 is hidden only by the interface's event rules. The release 2.0
  testbench asserts them (run R51), but the mutants check here was run
  before those assertions were added.
- The records of mutants 11 and 16 rest on the project's SRAM model, which
  samples ``ren_in`` and ``wen_in`` only at the gated clocks' edges and
  writes under the mask. The argument of mutant 102 covers the read side for
  any model whose reads leave the contents unchanged. The write side is not
  covered for a model that ignores the mask.
- The mutants check with the testbench of run R51, coverage and gate-level
  simulation were not run here, and the other sign-off groups were not run.
