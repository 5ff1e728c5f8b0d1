===============================================
R50 Thread Count and the Slice's Clock Tree
===============================================

Release 2.0's release run (R49) missed the core-domain skew target in flat
timing, 108.5 ps at SS against 100 ps, where the working build of run R47
had read 88.1 ps. Both came from the same RTL, synthesis and placement. The
working build had last been laid out with 8 threads and the release run
used 5, and the slice's clock tree differed: 212.6 ps of insertion at SS
after the tree stage in the working build (the figure is R49's record),
265.0 ps in the release run. The tree builder and the router do not give
the same result at another thread count, so a figure closed at one count
says nothing of another.

1. One thread count per configuration
=====================================

Each level's settings now give the thread count of its synthesis and of
every layout stage (``thread_count``, commits 5e4b51a to 517b26f). The
flow reads the last such line of the level's settings, so a part's own
settings decide. Make's ``THREADS`` and ``TOP_THREADS`` no longer reach
synthesis or layout, and no target passes a count on the command line.
The counts are those that the release run already used, as listed below.

==========================  ===========  ============
Configuration               sched_slice  egress_sched
==========================  ===========  ============
releases 1.3, 1.3.2, 1.4.1  6            4
release 1.5                 6            4
release 2.0.1               5            5
==========================  ===========  ============

The older releases keep their layouts. Release 1.3.1's top synthesis and
its metal change had run at 6 threads, and now run at 4. Both were run at 4
against the working build's results at 6: the top's netlist and the metal
change's DEF came out byte for byte the same.

2. The slice's tree at the pinned count
=======================================

The slice's tree was then built in LVT buffers (``clock_root_buffer`` and
``clock_buffers`` in the release's slice settings, commit c781ec9), since
the widened slice's RVT tree was the latest part of the core clock. Both
levels were laid out at the pinned count, and the slice was laid out a
second time from a fresh clone. The second layout's synthesis netlist,
final DEF, LEF abstract and timing views were byte for byte the first's.
Its GDS differed only in the time stamps of the library and structure
records (208 records of 5,037,639).

The slice's tree after the tree stage and at the flow's last stage is
compared below at SS and FF: insertion, mean, earliest and skew inside the
slice, in ps. Run R47's working build kept only its insertion at SS after
the tree stage, as R49's record gives it; its logs were overwritten when the
build was laid out again.

==============  ==============  ==============================  ==============================
Corner          R47, RVT, 8     R49, RVT, 5 threads             R50, LVT, 5 threads (twice)
                threads
==============  ==============  ==============================  ==============================
SS, tree stage  212.6           265.0 / 249.7 / 239.3, 25.7     212.6 / 197.7 / 186.5, 26.1
FF, tree stage  not kept        146.1 / 134.7 / 126.8, 19.3     126.3 / 116.2 / 105.9, 20.4
SS, final       not kept        256.7 / 241.2 / 231.2, 25.5     205.6 / 191.3 / 179.4, 26.2
FF, final       not kept        139.2 / 130.5 / 123.3, 15.9     123.7 / 113.1 / 101.1, 22.6
==============  ==============  ==============================  ==============================

.. code-block:: text

   summary 5_cts    SS insertion  212.6 mean  197.7 least  186.5 skew  26.1
   summary 9_final  SS insertion  205.6 mean  191.3 least  179.4 skew  26.2
   summary 9_final  FF insertion  123.7 mean  113.1 least  101.1 skew  22.6

3. Flat timing and the other figures
====================================

The top was laid out again against the new slice views, and both levels
were signed off without the release bars (slice SIGNOFF PASS; top SIGNOFF
FAIL on the record check alone, whose cell area and wire length had moved
by 2.1% and 2.6%) and then recorded with ``--record``. The project's own
checks passed 58 of 58. The figures are listed below.

=====================================  =====================  =====================
Figure                                 R49 (release 2.0)      R50 (release 2.0.1)
=====================================  =====================  =====================
flat core-domain skew, SS / FF         108.5 / 70.6 ps        72.8 / 58.3 ps
flat insertion, SS / FF                404.7 / 236.3 ps       352.2 / 220.8 ps
flat setup, SS / FF                    +55.2 / +264.7 ps      +46.2 / +251.2 ps
flat hold, SS / FF                     +35.9 / +8.8 ps        +38.4 / +11.1 ps
flat hold, slice to slice, SS / FF     +293.3 / +126.5 ps     +309.4 / +135.6 ps
flat hold, slice to top, SS / FF       +210.0 / +103.7 ps     +181.4 / +98.2 ps
tap spread with OCV, SS / FF           10.1 / 6.3 ps          9.9 / 6.2 ps
slice setup / hold, SS                 +75.4 / +35.9 ps       +63.2 / +38.4 ps
slice setup / hold, FF                 +166.1 / +13.8 ps      +162.5 / +13.4 ps
top setup / hold, SS                   +52.1 / +45.7 ps       +42.4 / +48.4 ps
top setup / hold, FF                   +245.1 / +8.8 ps       +238.7 / +11.1 ps
hold-fix area, slice / top             3.24% / 3.20%          2.91% / 3.16%
LVT share, slice / top                 3.2% / 14.2%           5.5% / 12.8%
SLVT share, slice / top / block        1.4% / 13.4% / 2.2%    1.5% / 10.9% / 2.1%
placed cells, slice / top              28,100 / 7,530         27,965 / 7,954
slice leakage / workload power         0.9146 / 16.724 mW     0.9163 / 16.717 mW
=====================================  =====================  =====================

.. code-block:: text

   PASS clock_skew          func  SS 72.8 ps (limit 100), nominal 45.3 ps, latest 352.2 ps at
        u_slice1/u_sel_tree.g_port[6].u_port_select.g_length[10].length_q[4]$_DFF_P_/CLK,
        earliest 273.7 ps at u_slice0/u_sel_tree.older[0][6]$_SDFF_PP1_/CLK
   PASS clock_skew          func  FF 58.3 ps (limit 100), nominal 41.5 ps, latest 220.8 ps at
        u_slice1/u_sel_tree.g_port[6].u_port_select.g_length[10].length_q[4]$_DFF_P_/CLK,
        earliest 159.6 ps at u_ring_master.time_step[11]$_SDFF_PP0_/CLK
   58 passed, 0 failed

The miss of R49 ran from the top's earliest register, in the PFC intake, to
the slices' latest. With the shorter slice tree the top's registers sit
among the slices' arrivals, and the SS extremes both lie in slices. The
PFC intake's thinnest hold at FF is now +14.0 ps (``first_data[21]`` to the
timebase's scan input) in the top's sign-off timing, against R49's +8.8 ps
inside the intake, and the worst flat hold at FF (+11.1 ps) runs from the
ring master's staging register into profile table B. The top gained 424
placed cells, nearly all setup-repair buffers (``rebuffer`` cells rose
from 2,478 to 3,023 while slew buffers fell from 1,494 to 1,350), because
its paths to and from the slices now see the slices' earlier clock.

The release run that confirms these figures from a fresh clone is run R53.
The LVT and RVT trees were compared only at 5 threads. The top's spares
are 3.11% of its placed cells.
