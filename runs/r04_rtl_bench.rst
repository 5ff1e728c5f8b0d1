==================
R04 RTL Testbench
==================

The testbench ran its eleven runs on the RTL in the sign-off command's bench
check. Every run passed, in 60 s for the check with the build.

=======================  ======  ======================
Figure                   Goal    R04
=======================  ======  ======================
grant rate (G/s)         3.4     3.4014 (workload)
re-grant (cycles)        10      8 (workload), 10 (credit), worst of all runs 10
pause stop (cycles)      12      5 (pfc_storm)
=======================  ======  ======================

The worst re-grant interval, 10 cycles, is seen in the credit run, where ports
return from credit stalls beside a lone queue. It meets the limit with no
margin. With only the even ports busy (min_quantum, slices 0 and 1) a slice
grants 0.758 per cycle, because every refill visit of configuration bank 0
withholds all four busy ports. The specification states the full rate only for
eight busy ports, so this is printed and not judged.

The same runs from random start states (three seeds) first failed on the
refill's slot assertions, which were evaluated before the first reset edge.
They pass once the assertions also wait for the pin reset.
