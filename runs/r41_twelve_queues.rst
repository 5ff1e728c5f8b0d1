===========================================
R41 Testbench at Twelve Queues per Port
===========================================

The requirements state one grant per cycle per slice at any value of the
sizing parameter, and until release 1.5 every run used 16 queues per port
(design review, finding L5). The eight-queue part's bench runs at 8 in every
release run. The same bench was run once at 12, the middle of the accepted
range, with ``make bench-at-12`` at commit 9db272d: a copy of release
1.3.1's sources and bench with ``q8/tb.patch``, ``QUEUES_PER_PORT`` set to
12, and every run of the bench at 1.176 ns. Nothing is laid out at 12.

The bench patch reads the parameter and the sweep that follows from it,
2 x (8 x 12 + 8) = 208 cycles, so its shaper run scales its rates and its
number of sweeps to that sweep (31 sweeps), and its checks of events and
configuration accesses beyond the parameter use queue 15 of every port.

All twelve runs passed. The figures that the runs print are listed below.

==========================  ==================================================
Figure                      At 12 queues per port
==========================  ==================================================
grant rate of the block     3.4014 G/s, one grant per cycle per slice
re-grant, worst             9 cycles (credit and port_rr runs)
pause stop                  5 cycles
refill sweep                208 cycles
rate unit                   130.82 Mb/s at 1.176 ns, field 76 for 10 Gb/s
shaped queue in real time   9,993.1 Mb/s for 10,000 Mb/s, within 132.9 Mb/s
==========================  ==================================================

.. code-block:: text

   workload: BENCH PASS
     FIGURE grant_rate_gps 3.4014
     FIGURE regrant_cycles 8
   pfc_storm: BENCH PASS
     FIGURE pause_stop_cycles 5
   shaper: BENCH PASS
     refill sweep 208 cycles, bounds over 31 sweeps
     rate unit 130.82 Mb/s, field 76 for 10000.0 Mb/s
     slice 0 queue 19 (port 1, queue 3): rate field 76, 2368 units in 7582.8 ns, 9993.1 Mb/s for 10000.0 Mb/s, margin 132.9
   credit: BENCH PASS
     FIGURE regrant_cycles 9

The runs were made with the project's simulator. The same runs built with
the sign-off command's simulator, outside this run, also passed, and there
the credit run reached a re-grant interval of 10 cycles, exactly the limit.
The worst case of the interval is the subject of run R40.
