=====================================
R15 Crossing Exceptions by Register
=====================================

The bounds of the AHB crossing were written from clock to clock, as a
``set_max_delay`` and a ``set_false_path -hold`` in each direction between
``clk`` and ``hclk``. They bounded the crossing's own paths, but they would
also have bounded any new path between the two clocks, which would then have
passed sign-off unseen. The bounds now run from each crossing's launch
registers to its own capture registers, and a new check lists every endpoint
between the clocks. Both were run on the current final top layout, which was
laid out with the old constraints, with the slices by their slow Liberty view.

1. Constraints
==============

Each crossing of the sign-off configuration gets its own pair of exceptions
in the top constraints, with the crossing bound of 1176 ps kept. The launch
registers are found as cells and the capture registers as data pins, by
patterns that match the elaborated RTL in synthesis as well as the
synthesized and final netlists. The crossings are listed below.

===============  ======================================  ==========================================  =========
Crossing         Launch                                  Capture                                     Direction
===============  ======================================  ==========================================  =========
request toggle   ``u_ahb_crossing.request_toggle``       ``u_request_sync.stage[0]`` (D)             hclk to clk
response toggle  ``u_ahb_crossing.response_toggle``      ``u_response_sync.stage[0]`` (D)            clk to hclk
core reset       ``u_ahb_crossing.core_reset_n_q``       ``u_core_reset_sync.stage[0]`` (D)          clk to hclk
fabric reset     ``u_ahb_crossing.fabric_reset_n_q``     ``u_fabric_reset_sync.stage[0]`` (D)        hclk to clk
request words    ``u_ahb_crossing.request_write``,       ``u_ring_master.command_write``,            hclk to clk
                 ``request_address``, ``request_data``   ``command_address``, ``command_data`` (D)
response data    ``u_ring_master.response_data``         ``u_ahb_slave.ahb_hrdata`` (D)              clk to hclk
scan enable      port ``scan_en``                        every endpoint clocked by ``hclk``          clk to hclk
===============  ======================================  ==========================================  =========

``scan_en`` is timed against ``clk`` and reaches the scan enable of every
fabric flop and of the fabric clock gate. It is bounded from the port to the
endpoints of ``hclk``, because it is static in func mode and is held by case
analysis in shift mode. The constraints were read without a warning by the
synthesis tool on the RTL, by the layout tool on the synthesized and final
netlists, and by the flat timing check.

2. Endpoints
============

The crossing check (``scripts/crossing_exceptions.tcl``, ``make
crossing-exceptions``) loads the final top netlist with its parasitics, the
slices by their slow Liberty view and the constraints of one mode. It lists
every endpoint of a path between the clocks in both directions, each with its
crossing, whether an exception bounds it, its slack and its start. It also
traces the netlist back from every endpoint of each clock, so that a pair of
registers that the timer neither bounds nor times is found.

The endpoints of the func mode are grouped below. In shift mode ``scan_en``
is held high, so only the 83 data endpoints remain.

============  ===================================================  ===============  =====
Direction     Endpoints                                            Crossing         Count
============  ===================================================  ===============  =====
clk to hclk   ``u_ahb_slave.ahb_hrdata[31:0]`` (D)                 response data    32
clk to hclk   ``u_ahb_crossing.u_response_sync.stage[0]`` (D)      response toggle  1
clk to hclk   ``u_ahb_crossing.u_core_reset_sync.stage[0]`` (D)    core reset       1
clk to hclk   scan enable of the 52 flops of ``u_ahb_slave``       scan enable      52
clk to hclk   scan enable of the 56 fabric flops of the crossing   scan enable      56
clk to hclk   ``u_ahb_crossing.u_request_gate.u_icg`` (SE)         scan enable      1
hclk to clk   ``u_ring_master.command_data[31:0]`` (D)             request words    32
hclk to clk   ``u_ring_master.command_address[15:2]`` (D)          request words    14
hclk to clk   ``u_ring_master.command_write`` (D)                  request words    1
hclk to clk   ``u_ahb_crossing.u_request_sync.stage[0]`` (D)       request toggle   1
hclk to clk   ``u_ahb_crossing.u_fabric_reset_sync.stage[0]`` (D)  fabric reset     1
============  ===================================================  ===============  =====

The counts before and after are compared below, as endpoints on their cells.
Sign-off's figure ``excepted_endpoints`` counts each endpoint for setup and
for hold in both modes, so twice the 192 endpoints of func mode and the 83 of
shift mode make its 550. The figure is unchanged, because no path other than
the crossing's ran between the clocks. The last two rows add one core
register that feeds one fabric register to the netlist.

================================  ========  ====================  ===========  ===========  ===========  ========
Constraints                       Commands  func, clk to hclk     func, hclk   shift, clk   shift, hclk  Sign-off
                                                                  to clk       to hclk      to clk
================================  ========  ====================  ===========  ===========  ===========  ========
clock to clock                    4         143                   49           34           49           550
by register                       14        143 on 109            49 on 49     34 on 34     49 on 49     550
clock to clock, register added    4         144, new one bounded  49           \-           \-           \-
by register, register added       14        143, new one timed    49           \-           \-           \-
================================  ========  ====================  ===========  ===========  ===========  ========

The check passed in both modes::

    PASS exception_scope   func  clk>hclk 143 on 109 cells, hclk>clk 49 on 49 cells; 0 bounded pairs outside the crossings
    PASS crossing_bounds   func  0 crossing pairs timed as synchronous, 0 hold checks wrong
    PASS unlisted_paths    func  0 timed pairs between the clocks outside the crossings
    PASS untimed_paths     func  192 pairs traced in the netlist, 0 neither bounded nor timed
    PASS exception_scope   shift clk>hclk 34 on 34 cells, hclk>clk 49 on 49 cells; 0 bounded pairs outside the crossings
    PASS untimed_paths     shift 83 pairs traced in the netlist, 0 neither bounded nor timed

3. Failing cases
================

``make crossing-exceptions-demo`` runs the check on four bad inputs. The
first three add a core flop (``unlisted_core_flop``) that feeds a fabric flop
(``unlisted_fabric_flop``) to a copy of the netlist. Under the scoped bounds
the new path is timed and fails, under the old clock-to-clock bounds it is
bounded silently, and a false path on it leaves it neither bounded nor
timed. The fourth deletes the request toggle's bound from a copy of the
constraints. Each run failed on the expected verdict::

    FAIL unlisted_paths    func  1 timed pairs between the clocks outside the crossings, worst -122.9 ps (unlisted_core_flop to unlisted_fabric_flop/D)
    FAIL exception_scope   func  clk>hclk 144 on 110 cells, hclk>clk 49 on 49 cells; 1 bounded pairs outside the crossings (unlisted_core_flop to unlisted_fabric_flop/D)
    FAIL untimed_paths     func  193 pairs traced in the netlist, 1 neither bounded nor timed (unlisted_core_flop to unlisted_fabric_flop/D)
    FAIL crossing_bounds   func  1 crossing pairs timed as synchronous (u_ahb_crossing.request_toggle$_SDFFE_PP0P_ to u_ahb_crossing.u_request_sync.stage[0]$_SDFF_PP0_/D), 0 hold checks wrong

The timer takes the added path between the closest edges of the two clocks,
which lie 8 ps apart (1176 and 4000 ps have 8 ps as their greatest common
divisor)::

    19992.0 19992.0   clock clk (rise edge)
      82.5 20081.4 ^ unlisted_core_flop/QN (DFFHQNx1_ASAP7_75t_R)
           20081.4   data arrival time
    20000.0 20000.0   clock hclk (rise edge)
           19958.5   data required time
           -122.9   slack (VIOLATED)

4. Sign-off timing groups
=========================

The timing groups of sign-off were run on the current final top layout with
the new constraints::

    PASS  crossings    7 of 7 items passed, 88 s
    PASS  slack        36 of 36 items passed, 165 s
    PASS  constrained  19 of 19 items passed, 259 s
    PASS  exceptions   3 of 3 items passed, 259 s
    PASS  sdc          21 of 21 items passed, 260 s
    figures: period_ns=1.176 setup_slack_ns=0.084117 hold_slack_ns=0.006403 timed_endpoints=6439 exceptions=15 excepted_endpoints=550 max_delays_ns=1.176

Every path between the clocks is timed or bounded in both modes, each of the
15 exceptions has its reason and matches paths, and none is a blanket. The
slack is that of R11.

5. Open items
=============

The figure ``exceptions`` of sign-off rises from 5 to 15, so the record check
is expected to fail until the next whole run is made with ``--record``. That
check was not run here. Synthesis and layout were not run again with the new
constraints. The crossing check reads the slow corner only and takes clock
gates by their cell name (``ICG*``). It does not tell a multicycle path from
a timed one, and the design has no multicycle path.
