=============================================
R55 Clock Ratio of the Register Crossing
=============================================

The documents gave the two clocks at their rated periods only. This run
finds the range of the ``hclk`` period for which the crossing and the reset
rules of the interface specification (sections 6.1 and 9.1 to 9.3) hold at
any phase, first by counting each path of ``ahb_crossing`` in cycles of each
clock, then with runs of release 1.3.1's and release 2.0's testbenches at
other ratios. The crossing RTL is the same in every release.

1. Derivation
=============

Each end of the range comes from one path, with each crossing path taken
at its constraint bound of one ``clk`` period.

===================  =============================================================  ==========================
Limit                Path                                                           Statement it keeps
===================  =============================================================  ==========================
Th >= 2 Tc           ``rst_n`` to ``core_reset_n_q`` (one ``clk`` cycle and the      9.1, three ``hclk``
                     path), then the two-stage ``hclk`` synchronizer, by the third   cycles to ERROR
                     ``hclk`` edge
Th >= 1.25 Tc        the core's cleared response toggle reaches the fabric before   9.2 and 9.3, four-cycle
                     its first edge out of a four-cycle ``hresetn``                 ``hresetn``
Th <= 4.33 Tc        three ``clk`` and three ``hclk`` cycles from ``rst_n`` to the   9.3, 16-cycle ``rst_n``
                     core half seeing the fabric half in reset, within 16 cycles
===================  =============================================================  ==========================

At the rated clocks the ratio is 3.40 at 850 MHz and 4.00 at 1.0 GHz, both
inside. Beyond 4.33 the core half can leave a 16-cycle reset a few cycles
before the fabric half has been through its own, and from 5.67 a set
request toggle then replays the last transfer.

2. Runs
=======

Copies of the release testbench took the ``hclk`` half period and its start
offset from plusargs and added checks of the ERROR window after each
``rst_n`` edge, of the order in which the halves leave reset and of every
response against its request, with five directed runs (short core and
fabric resets, a read racing a core reset, and ``hclk`` stopped between and
during transfers). Each ran in the simulator twice, once on the RTL and
once with a model of the synchronizer that delays every input by 1.10 ns,
the crossing bound less the setup time. The table gives the passing runs of
24 (four runs at six offsets) for release 1.3.1.

==========  ====  ====  ====  ====  ====  =======  ====  ====  ====  ====  ====
Th / Tc     1.0   1.06  1.25  1.5   1.9   2 - 4.3  4.4   5.0   5.5   6.0   7.0
==========  ====  ====  ====  ====  ====  =======  ====  ====  ====  ====  ====
RTL         24    24    24    24    24    24       24    24    16    15    12
delayed     0     4     11    7     19    24       23    16    4     13    12
==========  ====  ====  ====  ====  ====  =======  ====  ====  ====  ====  ====

Release 2.0 passed every run from 2.0 to 4.4 and failed at 1.0, 1.06, 1.5
and from 5.0. The first failures were those that the derivation gives.

.. code-block:: text

   Th 1.9  transfers refused until hclk edge 4 after rst_n rose
   Th 4.4  core half of the crossing left reset before the fabric half had been through its reset
   Th 6.0  TIME_STEP after a 16-cycle core reset at 0x0004 reads 0x00000200, expected 0x000003ad

All 64 runs with ``hclk`` stopped between or during transfers passed, at
ratios of 2, 3.4, 4 and 4.3. A ``rst_n`` pulse while ``hclk`` is stopped
replays the last transfer, as the derivation gives. The run of a read
racing a core reset failed in all 24 cases, with OKAY and zero data, on the
RTL before the mend of the response word (run R56).

3. What was not run
===================

The copies of the testbench and the synchronizer model stayed in a scratch
folder and are not part of the repository, so this run cannot be repeated
from it. Metastability was modelled as a delay only, not as a random
resolution. Gate-level runs, Verilator, the 1.0 GHz and eight-queue copies,
and ``hclk`` stopping during or just after a core reset were not run. The
1.0 GHz grade has one ``clk`` cycle of margin on the 16-cycle ``rst_n``.
