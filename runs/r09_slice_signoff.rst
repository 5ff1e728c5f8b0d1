=============================
R09 Slice Sign-off, Third Run
=============================

The slice was rebuilt from synthesis after its assertions were gated with the
pin reset, and the whole sign-off ran with ``--record``. 26 checks passed,
among them gatesim, coverage and mutants, which had failed in R08.

============================  ==========  ==========
Figure                        R08         R09
============================  ==========  ==========
setup slack, SS               +87.6 ps    +87.6 ps
hold slack, FF                +11.1 ps    +11.1 ps
IR drop, worst rail           0.671%      0.671%
mutants caught, all modules   70%         90%
mutants caught, control       70%         90%
lines / branches covered      failed      97.4% / 96.2%
gatesim                       failed      24 of 24
============================  ==========  ==========

The only failing item was one unread input in the final netlist.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 66 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": profile_rsp_valid

The profile response returns in a fixed slot three cycles after its request,
so the slice reads its valid bit only in the slot assertion, which synthesis
drops. The input is kept because the link carries it for every slice and the
assertion checks the slot in simulation. It is now listed under ``[[allow]]``
with that reason, and the next whole run is expected to pass.

The mutant gains come from the testbench's new checks and its queue sweep
run, written for the survivors of the earlier runs.
