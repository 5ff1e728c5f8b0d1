==========================================
Egress Scheduler Interface Specification
==========================================

The egress scheduler ``egress_sched`` issues one grant per cycle for each of
its four slices, at 850 MHz in releases 1.0 to 1.3.3 and at 1.0 GHz in
releases 1.4 to 1.4.2, the speed grade. Each slice (``sched_slice``) serves
eight 100G ports of 16 queues each, or of 8 queues each in release 1.5, the
eight-queue part. Release 2.0 is the 850 MHz part at 16 queues per port with
the selection rules that bound the re-grant interval in every case
(sections 3.3, 5.2, 5.5 and 5.6); where a section does not name it, it
behaves as release 1.3.1. A release named by two numbers, such as 1.5,
includes its later releases (1.5.1). Releases 1.3.3, 1.4.2, 1.5.1 and 2.0.2
mend three defects by which the releases before them broke the rules of
sections 5.1, 6.2 and 9.1 (release notes). This document gives everything that is seen at the
block's pins and registers: fields, protocols, cycle latencies, reset
behaviour, the register map and the outcome wherever two requests meet on one
queue, entry, memory or port. The sizing parameter ``QUEUES_PER_PORT`` is
written ``QPP`` below.

Cycles are counted on ``clk``. Cycle *n* is the interval after rising edge
*n*. A registered output that changes at edge *n* is at the pin in cycle *n*,
and an input at the pin in cycle *n* is sampled at edge *n + 1*.

1. Ports
========

1.1 Block pins
--------------

The block has the pins below. Slice *k* uses bits ``[20k+19:20k]`` of the event
and grant buses, bit *k* of their valid and ready, and bits ``[8k+7:8k]`` of
``port_credit``.

============================  ===  =====  =====  =====================================
Port                          Dir  Width  Clock  Function
============================  ===  =====  =====  =====================================
``clk``                       in   1             core clock, 850 MHz or 1.0 GHz
``rst_n``                     in   1      clk    core reset, active low, synchronous
``qm_evt_valid``              in   4      clk    head event valid, one bit per slice
``qm_evt_ready``              out  4      clk    head event ready, one bit per slice
``qm_evt_data``               in   80     clk    head events, 20 bits per slice
``grant_valid``               out  4      clk    grant valid, one bit per slice
``grant_data``                out  80     clk    grants, 20 bits per slice
``port_credit``               in   32     clk    credit return pulses, one bit per port
``pfc_valid``                 in   1      clk    PFC event valid
``pfc_data``                  in   25     clk    PFC event
``hclk``                      in   1             fabric clock, 250 MHz
``hresetn``                   in   1      hclk   fabric reset, active low, synchronous
``ahb_hsel``                  in   1      hclk   AHB-Lite select
``ahb_haddr``                 in   32     hclk   address
``ahb_htrans``                in   2      hclk   transfer type
``ahb_hwrite``                in   1      hclk   write
``ahb_hsize``                 in   3      hclk   transfer size
``ahb_hburst``                in   3      hclk   burst type (not used)
``ahb_hprot``                 in   4      hclk   protection (not used)
``ahb_hmastlock``             in   1      hclk   locked transfer (not used)
``ahb_hwdata``                in   32     hclk   write data
``ahb_hready``                in   1      hclk   transfer done on the bus
``ahb_hrdata``                out  32     hclk   read data
``ahb_hreadyout``             out  1      hclk   slave ready
``ahb_hresp``                 out  1      hclk   response (0 OKAY, 1 ERROR)
``scan_en``                   in   1             scan shift enable
``scan_in``                   in   19            scan chain inputs
``scan_out``                  out  19            scan chain outputs
============================  ===  =====  =====  =====================================

Scan chains 4k to 4k+3 belong to slice *k*. Chains 16 and 17 are the top's
core chains and chain 18 is its fabric chain. ``scan_en`` is low in
functional operation.

1.2 Slice pins
--------------

A slice has the pins below, in addition to its share of the event, grant and
credit buses under the same names (``qm_evt_valid``, ``qm_evt_ready``,
``qm_evt_data[19:0]``, ``grant_valid``, ``grant_data[19:0]``,
``port_credit[7:0]``) and ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

===========================  ===  =====  ==============================================
Port                         Dir  Width  Function
===========================  ===  =====  ==============================================
``clk``                      in   1      core clock
``rst_n``                    in   1      core reset from the block pin, unregistered
``slice_id``                 in   2      slice number, tied at the top
``pfc_valid``                in   1      decoded PFC event for this slice
``pfc_data``                 in   23     ``{link_pause, quanta[15:0], priority[2:0], port[2:0]}``
``time_now``                 in   28     timebase
``profile_req_valid``        out  1      shaper profile read request
``profile_req_index``        out  8      profile number
``profile_rsp_valid``        in   1      profile read data valid
``profile_rsp_data``         in   64     profile entry
``ring_in_valid``            in   1      register ring slot from the west neighbour
``ring_in_write``            in   1      slot is a write
``ring_in_response``         in   1      slot is a response
``ring_in_address``          in   14     ``{slice[1:0], byte offset[11:0]}``
``ring_in_data``             in   32     write data or read data
``ring_out_*``               out         the same five fields towards the east
===========================  ===  =====  ==============================================

Every slice input and output except ``clk``, ``rst_n``, ``slice_id``,
``scan_en`` and the scan chains is registered inside the slice.

2. Field layouts
================

2.1 Queue number
----------------

A queue is named by seven bits, ``{port[2:0], queue_in_port[3:0]}``, at
every value of ``QPP``. The class, quantum and profile of a queue are set in
its configuration register (section 6.3). Software reads ``QPP`` from
``BLOCK_INFO[7:0]``.

Where ``QPP`` is below 16, a ``queue_in_port`` at or above ``QPP`` names no
queue. A head event that names one is transferred like any other
(section 3.1), passes the event buffer in turn without waiting for its bank
(section 5.6), and has no effect. A
``QUEUE_CONFIG`` access to one reads zero, ignores a write, answers OKAY and
withholds no port (section 6.3).

2.2 Head event
--------------

A head event has the layout below. Lengths are in units of 4 bytes.

=========  ========  ===================================================
Bits       Field     Meaning
=========  ========  ===================================================
19:8       length    length of the head frame, 1 to 4095 (0 when empty)
7          nonempty  1: the queue has a head frame, 0: the queue is empty
6:0        queue     queue number
=========  ========  ===================================================

2.3 Grant
---------

A grant has the layout below. ``grant_data`` is zero in every cycle in which
``grant_valid`` is low.

=========  ========  ===================================================
Bits       Field     Meaning
=========  ========  ===================================================
19         turn_end  this grant ends the queue's deficit round-robin turn
18:7       length    length of the granted frame, as in its head event
6:0        queue     queue number
=========  ========  ===================================================

2.4 PFC event
-------------

A PFC event at the block pins has the layout below. ``port[4:3]`` selects the
slice and ``port[2:0]`` the port in that slice. One quantum is 512 bit times
at 100 Gb/s (5.12 ns).

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
24         link_pause  1: the event applies to all eight priorities
23:8       quanta      pause time in quanta, 0 resumes
7:5        priority    priority, ignored when ``link_pause`` is 1
4:0        port        port of the block
=========  ==========  ===================================================

2.5 Shaper profile
------------------

A profile entry is 64 bits. Bits 63:32 are stored and read back but have no
effect.

=========  ========  ====================================================
Bits       Field     Meaning
=========  ========  ====================================================
15:0       rate      tokens added to the queue in each refill sweep (4-byte units)
31:16      burst     largest token count that a refill leaves (4-byte units)
63:32      spare     stored only
=========  ========  ====================================================

3. Queue manager interface
==========================

3.1 Head events
---------------

Head events use a valid and ready handshake. An event is transferred at a
rising edge at which both ``qm_evt_valid`` and ``qm_evt_ready`` are high.
``qm_evt_ready`` is driven from a register and can be low in any cycle. Up
to release 1.5 it is low in every cycle in which the slice's event buffer
holds two events (section 5.6). In release 2.0 it is high in every cycle
from cycle 1 after a core reset (section 9.1), because no event waits. The
queue manager must keep ``qm_evt_data`` stable while ``qm_evt_valid`` is high
and the event has not been transferred.

The queue manager sends events by these rules:

1. A queue that the slice sees as empty (after reset, or after an empty event)
   is announced by one event with ``nonempty`` set when it gets a frame.
2. Each grant is answered by exactly one event for the granted queue, with
   ``nonempty`` set and the next frame's length, or with ``nonempty`` clear.
   The answer can come in any cycle after the grant is sampled, at the earliest
   in the cycle after the grant is at the pins.
3. No other event is sent. In particular, no event is sent for a queue whose
   head the slice holds and has not granted.

3.2 Grants
----------

A grant is a single-cycle pulse of ``grant_valid`` with the grant in
``grant_data``. There is no ready. A slice grants a port only while that port
holds credit (section 4). The length of a grant equals the length of the head
event that announced the frame.

3.3 Throughput and loops
------------------------

A slice can issue one grant in every cycle. The figures that the testbench
measures are given in the table below.

=======================  ===========  =================================================
Figure                   Limit        Condition
=======================  ===========  =================================================
grant rate per slice     1 per cycle  eight ports with at least three busy classes each,
                                      credit and no pause
re-grant interval        10 cycles    a queue alone in its port, answered in the cycle
                                      after its grant is at the pins
pause stop               12 cycles    from the PFC event at the pins to the last grant of
                                      the paused port and class at the grant pins
=======================  ===========  =================================================

The re-grant interval is counted from one grant of the queue at the pins to
the next. The loop itself takes 7 cycles (section 5.6). The queue's offer
appears 5 cycles after its grant in cycle *g*, so the queue keeps the deadline
*g + 10* (section 5.2). Each refill slot on the queue's configuration bank
(section 5.5) can add one cycle, and so can each other port that the order of
section 5.2 places first. With the queue on its loop, such a port is one of
these:

1. a port granted before cycle *g* whose offer has lasted since that grant or
   appeared again within 5 cycles of it;
2. a port whose offer appeared in cycle *g* or earlier, more than 5 cycles
   after its own last grant.

A port that comes back from a credit stall after cycle *g*, more than 5 cycles
after its own last grant, starts a fresh deadline later than *g + 10*. In run
R17 the interval stayed within the limit with seven ports coming back
together after long or short credit stalls.

Up to release 1.5 the interval has no bound. A winner that the grant stage
drops keeps its deadline and age, so it ranks ahead of the queue again, and
a link resume frees the classes that its drops paused without ending its
offer. Four rival ports whose wins are dropped by PFC pauses, each with a
link resume after seven drops, hold the queue for as long as such events
arrive: 1,008 cycles for a stream of 1,000 cycles (run R54). Three rivals of
the queue's configuration bank hold it until the idle visits of the refill
sweep, 272 cycles at 16 queues per port and 144 at 8. Without resumes the
interval reached 34 cycles, 11 without drops and 13 with a register access
(run R40). Release 2.0 changes the rules of sections 5.2,
5.5 and 5.6 so that the bound holds in every case, as derived below in
selection cycles. The queue Q wins the selection in cycle *w*, is granted at
the pins in *w + 2*, is answered in *w + 3* and offers again in *w + 7*, so
it must win by *w + 10*.

1. Every win, issued or dropped, moves the winner's deadline past Q's, so
   each other port wins at most once between two wins of Q.
2. A port that ranks ahead of Q when it offers either won last in *w - 1* or
   earlier and offers again within 7 cycles of that win, so by *w + 6*, or
   offers fresh by *w + 2*. A port that first offers in *w + 2* or later is
   fresh (its last win at *w - 6* or earlier) or won in one of the cycles
   *w - 5* to *w - 1*, and one that first offers in *w + 3* or later won in
   one of *w - 4* to *w - 1*.
3. With at most seven such ports and no cycle withheld, the cycles *w + 2*
   to *w + 6* leave at most two of them waiting when Q offers (for example
   two fresh offers in *w + 2* beside five continuing ones in *w + 2* to
   *w + 6*, with none offered in *w + 1*), so Q wins by *w + 9*.
4. The refill withholds no port and events never wait, so Q's answer is
   taken in *w + 3*. A register access withholds its bank in one cycle at
   most, only after waiting 8 cycles, and never while an offered port of
   that bank is due within 4 cycles, as Q is from *w + 7* on (section 6.3).
   Such cycles lie at least 9 cycles apart, more than the 6 cycles *w + 1*
   to *w + 6* in which a withheld cycle can leave one more port waiting, so
   Q wins by *w + 10*: an interval of 10 cycles at most.

The margin is that one cycle. A loop shorter by one cycle would not add a
second, because ports answered a cycle late keep their deadlines and still
leave the same number waiting. The bound is proved for release 2.0's RTL by
a bounded property check with induction (``make proof``), which fails on
release 1.3.1's rules.

4. Port credits
===============

Each port of a slice has a credit counter of 8 bits. A pulse on
``port_credit[p]`` adds one credit to port *p*, and each grant of that port
takes one. A pulse and a grant in the same cycle leave the count unchanged.
A port is granted only while its counter is above zero. The counter stops at
255, and the port logic must not return more credits than it has been
granted plus its free buffers.

After a core reset every counter is zero, and the port logic returns all of
its free credits by pulses. A pulse in the first cycle after release counts.

5. Scheduling
=============

5.1 Eligibility
---------------

A queue is eligible when all of these hold:

1. Its head is valid: a non-empty event has been received and the head has
   not been granted since.
2. It conforms to its shaper: shaping is disabled for it, or its token count is
   zero or more.
3. No update of its own state is pending from an earlier grant.
4. Its port holds credit.
5. Its port and class are not paused.
6. Its (port, class) group has no grant in flight.

A group's grant is in flight from the grant until the granted queue's state
update has retired and, unless the grant ended the queue's turn, the answer
event for the granted queue has arrived.

5.2 Selection
-------------

Class 7 is the highest and class 0 the lowest. Each port offers its highest
class that has an eligible queue. Within that
class, the port offers the first eligible queue at or after the group's
pointer, in the circular order of ``queue_in_port``. Of the ports that offer a
queue, the slice grants the one with the earliest deadline, and of equal
deadlines the one whose last grant is oldest. After a core reset the order of
age is port 0 (oldest) to port 7. Apart from the register accesses below,
this order leaves no choice free, so at most one port and one queue qualify in
every cycle.

The selection of cycle *t* is the grant at the pins in cycle *t + 2*. It uses
the eligibility of cycle *t - 2*, with the timing of section 5.6, the DRR
pointers after every grant at the pins up to cycle *t - 2*, and the deadlines
and age after every grant at the pins up to cycle *t*. A port has a candidate
in cycle *t* when one of its queues is eligible in cycle *t - 2*, and its offer
appears in cycle *a* when it has a candidate in cycle *a* and none in cycle
*a - 1*.

A port's deadline is cycle *g + 10* after a grant at the pins in cycle *g*.
When its offer appears in cycle *a*, the deadline becomes *g + 10* if
*a - g* is 5 or less and *a + 10* otherwise, with *g* its last grant. An offer
5 cycles after the grant is the loop of a queue alone in its port, answered in
the cycle after its grant is at the pins (section 3.3). A later offer comes
back from a credit stall, a pause or an empty queue and starts a fresh
deadline. Ports that come back together after the last grant of a lone queue
therefore rank behind it. Under steady load the order is that of oldest grant
first.

A port with a candidate is not offered in the cycles below:

1. in the three cycles after it wins the selection, whether or not the grant
   stage then issues its grant;
2. in a refill visit cycle that withholds its configuration bank
   (section 5.5), up to release 1.5;
3. in one cycle of a register access to a queue configuration word of its
   configuration bank (section 6.3). Which cycle of the access this is, is
   free.

Up to release 1.5 the deadline and age of a port change only when a grant is
issued or its offer appears. The grant stage drops the winner, with no effect
on any state, when the port is paused for that class or has no credit by
then.

In release 2.0 a win of the selection in cycle *t* sets the port's deadline
to *t + 12* and makes it the youngest port, exactly as an issued grant in
*t + 2* does, whether or not the grant stage then drops it, and the offer
rule above counts from that win. A dropped win changes nothing else: no
pointer, deficit, token count, credit, flag or count. The refill withholds
no port (section 5.5).

5.3 Deficit round-robin
-----------------------

Each queue has a signed deficit of 17 bits, and each group has a pointer.
A grant of length *L* to queue *q* does the following:

1. The deficit becomes *deficit - L*.
2. If that is below zero, the grant carries ``turn_end``, the queue's quantum is
   added to the deficit, and the group's pointer moves to the queue after *q*.
3. Otherwise ``turn_end`` is clear and the pointer is set to *q*.

After a core reset every deficit is zero and every pointer is zero, so the
first grant of each queue ends its turn. A queue that empties keeps its
deficit. The quantum must be at least the largest frame that the queue can
hold. The deficit then stays between zero and the quantum after every turn,
and each turn serves at least one frame. A quantum below the largest frame
gives an unspecified share but never stops the slice.

5.4 Shaper
----------

Each queue has a token count of 17 bits, signed. Every grant of a queue with
shaping enabled subtracts its length from the token count. The refill scan
visits each queue once in every sweep of ``2 * (8 * QPP + 8)`` cycles (272 at
``QPP = 16``), and for a queue with shaping enabled sets the count to
``min(count + rate, burst)``. A count already above ``burst`` is left as it is.
After a core reset every token count is zero. Over any run of *N* sweeps a
backlogged queue is granted between ``N * rate - burst - 4095`` and
``N * rate + burst + 4095`` units, provided the rate is below its share of the
port and the slice and the burst is at least the rate.

The rate is counted per sweep and not per second, so its unit follows the
core clock. The units of each part are listed below. Software works out the
rate field as the rate in Mb/s times the sweep in cycles times the clock
period in ns, divided by 32,000 and rounded. The burst is a token count and does not depend
on the clock.

================  ========  ====  ==========  ========  =============  ==================
Release           Clock     QPP   Sweep       Sweep     One rate unit  Field for 10 Gb/s
================  ========  ====  ==========  ========  =============  ==================
1.0 to 1.3.3      850 MHz   16    272 cycles  320.0 ns  100.0 Mb/s     100
1.4 to 1.4.2      1.0 GHz   16    272 cycles  272.0 ns  117.6 Mb/s     85
1.5, 1.5.1        850 MHz   8     144 cycles  169.4 ns  188.9 Mb/s     53
2.0 to 2.0.2      850 MHz   16    272 cycles  320.0 ns  100.0 Mb/s     100
================  ========  ====  ==========  ========  =============  ==================

A refill that is late by *d* cycles against its nominal cycle widens the
bound by ``rate`` at most for any *d* below one sweep, since a run then
gains or loses one refill at most. Up to release 1.5
the visits keep their nominal cycles by withholding ports (section 5.5). In
release 2.0 every visit still takes effect in its nominal cycle (*d* = 0,
proved with the re-grant bound), so the bound above holds unchanged.

5.5 Refill slots
----------------

The refill visits one queue every two cycles. In a visit cycle it reads the
visited queue's state and the configuration word of the queue that it will
visit four visits later, so that the profile has arrived when that queue's
turn comes. Both queues have the same ``port[1:0]``. In such a cycle the slice
offers no port whose configuration bank is the one read (``port[0]`` equal to
the visited queue's). This withholds four ports for one cycle at most, never in
two cycles running. A register access to a configuration word takes the next
cycle that the refill leaves free, with the same withholding, so it waits at
most two cycles.

The visits are counted from the core reset. With cycle 0 as in section 9.1
and *p* bit 0 of the slice number, visit *j* takes cycle *2 - p + 2j*. Within
each sweep of ``8 * QPP + 8`` visits, visit number *i* reads queue
``{port = i mod 8, queue_in_port = i div 8}`` for *i* below ``8 * QPP``, and
the last eight visits are idle. Every visit withholds its configuration bank
except the first four idle ones, which read nothing.

A visit in cycle *v* refills its queue when the queue has been granted since
the core reset at the pins in cycle *v* or earlier and, for a shaped queue,
also in cycle *v - 9* or earlier. The refill result takes effect in cycle
*v + 2*, and the sign of the count that condition 2 of section 5.1 reads
follows from cycle *v + 3*. A grant's charge takes effect in the cycle of
the grant at the pins, and the sign follows from the next cycle. The two
apply in the order of these cycles, which never coincide for one queue.
Condition 2 reads the present shaper enable, so a ``QUEUE_CONFIG`` write
that clears an enable makes the queue conforming from the cycle of its
answer, whatever grant or refill read the old enable, and one that sets it
again holds the queue back while its count is negative.

The refill passes over a queue whose deficit and token count have not been
written since the core reset. The first grant of a queue writes both.

Release 2.0 keeps the visits' nominal cycles, results and conforming
updates above, and withholds no port for them. A state bank holds a copy of
each queue's profile number and shaper enable beside its deficit and token
count, written by every ``QUEUE_CONFIG`` write (section 6.3), so the refill
reads no configuration bank. The visit in cycle *v* reads its queue's state
in one of the cycles *v - 11* to *v - 9* in which the selection reads
neither port of that state bank. A state bank is read by the selection in at
most two of any three cycles, so every visit finds its cycle, and the refill
may read the two oldest unread visits, which lie in different banks, in one
cycle. Every grant charge of the queue up to the result is applied to the
count that was read. A visit in cycle *v* then refills its queue when the
queue has been granted since the core reset at the pins in its read cycle or
earlier: surely when by *v - 11*, never when after *v - 9*. A refill result
and a grant charge of one queue can fall in the same cycle; the charge is
applied first.

5.6 Selection timing
--------------------

The eligibility of section 5.1 follows the pins with the delays in the table
below, in cycles after the pin cycle of the cause. Together with sections 5.2
and 5.5 they fix every grant.

==============================================  =============================================
Cause at the pins                               Effect on eligibility
==============================================  =============================================
non-empty head event transferred in cycle *x*   head valid from *x + 2*
answer event for a granted queue in cycle *x*   the group's grant no longer in flight from
                                                *x + 2*
grant in cycle *g*                              head no longer valid and update pending in
                                                cycle *g*, the group in flight from *g*
credit pulse in cycle *y*                       counted from *y + 2*
grant in cycle *g*                              credit taken from *g*
PFC event in cycle *x*                          paused bits set or cleared from *x + 5*
==============================================  =============================================

A grant's update retires in its own pin cycle, so a grant that ends its turn
holds its group in flight for that cycle alone.

The table gives the effects of an event that reaches the selection in the
cycle after its transfer. An event that reaches it *r* cycles later has each
of its effects *r* cycles later.

Up to release 1.5 the events pass a two-entry buffer in the order of their
transfer, and an event behind a waiting event waits too, whatever its bank
or kind. The event at the head of the buffer reaches the selection in the
first cycle in which it may. An empty event and an event for a missing queue
(section 2.1) may in any cycle. A non-empty event may only in a cycle in
which its state bank (``port[1:0]``) holds no head-length write, or in which
the held write is written with no grant update and no refill result in that
bank. It waits while the held write goes with a write of its own queue.

The head length of a non-empty event is held from the cycle after the event
reaches the selection. It is written in the first cycle in which its bank
writes no grant update (a grant of one of the bank's ports at the pins in
that cycle) and holds no refill result, or together with the bank's write
when that write is for the same queue. Only the refill result of a queue
with shaping enabled uses the write port. It is held from the cycle after
its result cycle and written in the first cycle without a grant update of
its bank, and a grant update of the same queue replaces it.
``qm_evt_ready`` is low in every cycle in which the buffer holds two events.

In release 2.0 no event waits. Each queue's head length is held in
flip-flops beside its head valid bit and travels with the selection, so an
event never writes a state bank, and every non-empty head event transferred
in cycle *x* sets its head valid from *x + 2*. ``qm_evt_ready`` stays high
from cycle 1 after a core reset. A state bank's write port then carries
grant updates, refill results and the copies written by ``QUEUE_CONFIG``
writes.

6. Register access
==================

6.1 AHB-Lite slave
------------------

The slave decodes ``ahb_haddr[15:0]`` and answers every transfer with
``ahb_hsel`` high and ``ahb_htrans`` NONSEQ or SEQ, sampled while
``ahb_hready`` is high. Only word transfers (``ahb_hsize`` = 2) at word
addresses are accepted. Any other size or an unaligned address gets an ERROR
response and has no effect. IDLE and BUSY transfers get a zero-wait OKAY
response. Bursts are taken as single transfers.

A register transfer is carried across to the core clock and around the
register ring. The slave inserts wait states (``ahb_hreadyout`` low) until the
core answers. An ERROR response takes two cycles as AHB-Lite requires.
``ahb_hrdata`` is zero except in the cycle that completes a read with OKAY.
Only one transfer is in progress at a time.

The longest data phase of each kind of transfer, in ``hclk`` cycles at the
rated clocks with every queue shaped, is listed below (run R54). A data
phase of one cycle has no wait state. A profile access waits for a cycle
that the refill reads leave free in its profile table copy (a
``PROFILE_HIGH`` write in both), and with every queue of a copy's two slices
shaped and granted, the reads leave it free only in the idle visits of each
sweep (section 5.5). The figures take each synchronizer as resolving in its
first cycle. One that resolves a cycle late adds one cycle for each of the
two crossings of a transfer.

===========================================  ============  ============  ==========  ============
Transfer                                     1.3 to 1.3.3  1.4 to 1.4.2  1.5, 1.5.1  2.0 to 2.0.2
===========================================  ============  ============  ==========  ============
``BLOCK_INFO``, ``TIME_STEP``, ``TIME_NOW``  9             8             9           9
``PROFILE_LOW`` write                        9             8             9           9
``PROFILE_LOW`` or ``PROFILE_HIGH`` read     85            73            48          85
``PROFILE_HIGH`` write                       85            73            48          85
``CREDIT``, ``PAUSED_*``, ``GRANT_COUNT``    11            11            11          11
``QUEUE_CONFIG``                             12            11            12          14 (derived)
ERROR response                               2             2             2           2
===========================================  ============  ============  ==========  ============

Reads of addresses that no register uses return zero, and writes to them are
ignored, with an OKAY response. Bits that no field uses read as zero.

6.2 Top registers
-----------------

The top's registers are listed below, at byte offsets in the block's window.

============  ================  ====  ==========================================
Offset        Name              Type  Contents
============  ================  ====  ==========================================
0x0000        BLOCK_INFO        RO    [7:0] QPP, [11:8] slices (4), [15:12] ports per slice (8), [19:16] metal revision, [23:20] selection rules
0x0004        TIME_STEP         RW    [11:0] timebase step per cycle, 4.8 fixed point, reset 0x3AD (850 MHz) or 0x320 (1.0 GHz)
0x0008        TIME_NOW          RO    [27:0] timebase, two cycles ahead of the slices' copy
0x0800+8i     PROFILE_LOW[i]    RW    bits 31:0 of profile *i* (0 to 255)
0x0804+8i     PROFILE_HIGH[i]   RW    bits 63:32 of profile *i*
============  ================  ====  ==========================================

A write to ``PROFILE_LOW[i]`` is held in a staging register, which keeps it
until the next ``PROFILE_LOW`` write and a core reset clears to zero. A
write to ``PROFILE_HIGH[i]`` writes the entry ``{written data, staged low
word}`` into both copies of the profile table, and leaves the staged word as
it is. A read of either half reads the entry from
copy A. The written entry is used by every refill that reads it after the
write's response has left the core. A refill read that meets the write in the
same sweep can take the old or the new entry (the order is free).

``TIME_STEP`` resets to the core clock period of the release in units of
0.32 ns, with eight bits of fraction, as listed below.

==================  ========  ===============  ===================
Release             Clock     TIME_STEP reset  Counted per cycle
==================  ========  ===============  ===================
1.0 to 1.3.3, 1.5   850 MHz   0x3AD (941)      1.17625 ns
1.4 to 1.4.2        1.0 GHz   0x320 (800)      1.00000 ns
==================  ========  ===============  ===================

Software tells the 1.0 GHz grade by this reset value. It must read
``TIME_STEP`` after a core reset and before it writes the register, because a
write replaces the value until the next core reset.

``BLOCK_INFO`` bits 23:20 give the selection
rules: 1 in release 2.0 (sections 3.3, 5.2, 5.5 and 5.6) and 0 in every
earlier release. The metal revision in bits 19:16 tells
parts that differ only in metal and via layers apart. Its value in each
release is listed below.

==============  ==============  ==================================================================
Release         Metal revision  Function
==============  ==============  ==================================================================
1.3             0               ``GRANT_COUNT`` counts since the core reset
1.3.1 to 1.3.3  1               ``GRANT_COUNT`` clears when read
1.4 to 1.4.2    1               as release 1.3.1, at 1.0 GHz
1.5             1               as release 1.3.1, with 8 queues per port (``BLOCK_INFO[7:0]`` = 8)
2.0             1               as release 1.3.1, with the rules of ``BLOCK_INFO[23:20]`` = 1
==============  ==============  ==================================================================

Releases 1.3.3, 1.4 and 1.5 read 1 because they carry the function of release
1.3.1, which software tells by this field. Each is a new set of base layers,
and a later metal change of it counts up from 1. Software tells release 1.5
by ``BLOCK_INFO[7:0]``, which reads 8 there and 16 in every other release.

6.3 Slice registers
-------------------

Slice *k* has its registers at offset ``0x4000 + 0x1000 * k``, listed below.

============  ==================  ====  ===========================================
Offset        Name                Type  Contents
============  ==================  ====  ===========================================
0x000+4q      QUEUE_CONFIG[q]     RW    [15:0] quantum, [23:16] profile, [26:24] class, [27] shaper enable
0x400+4p      CREDIT[p]           RO    [7:0] credit counter of port *p*
0x440         PAUSED_LOW          RO    paused bits of ports 0 to 3, port *p* at [8p+7:8p], bit *c* for class *c*
0x444         PAUSED_HIGH         RO    paused bits of ports 4 to 7
0x480         GRANT_COUNT         RO    grants issued since the core reset (1.3) or since the last read (1.3.1 and 1.4), 32 bits, wrapping
============  ==================  ====  ===========================================

Where ``QPP`` is below 16, the
words of ``queue_in_port`` at or above ``QPP`` hold no queue: a read returns
zero, a write is ignored, both answer OKAY, and neither withholds a port. The queue configuration has no
reset value and is kept through a core reset, so every queue's configuration
must be written once after power-up, before the queue manager announces the
queue. A queue's class may change only while the queue is empty at the slice
and no answer to a grant of it is owed, that is after an empty answer and
before the next announcement. A new quantum, profile or shaper
enable applies to the first grant or refill that reads the word after the
write's response has left the core. A shaper enable is also read
by condition 2 of section 5.1 in every cycle, so a queue that its token
count holds back becomes eligible as soon as a write that clears its enable
has been answered, without waiting for its next refill.

In release 2.0 a ``QUEUE_CONFIG`` access uses its configuration bank
(``port[0]`` of the queue) in the first cycle in which the selection wins no
port of that bank. After 8 cycles of waiting it withholds the bank's four
ports for one cycle instead, but not in a cycle in which an offered port of
the bank is due within 4 cycles. A write is answered once both the word and
the state bank's copy of its profile and shaper enable (section 5.5) are
written. The response slot leaves the slice at most 12 cycles after the
request slot reaches it, against 5 up to release 1.5.

In release 1.3 ``GRANT_COUNT`` counts every grant since the core reset. In
releases 1.3.1 and 1.4 (metal revision 1) a read clears it. A read then
returns the grants issued since the previous read of it or since the core
reset, and the count restarts from zero. A grant in the cycle in which the
read samples the count counts toward the next read, so no grant is lost or
counted twice.
Writes to ``GRANT_COUNT`` are ignored in every release.

6.4 Register ring
-----------------

The ring master in the top sends each register transfer as one slot to slice 0,
which passes it to slice 1, 2 and 3 and back to the master. The slot carries
valid, write, response, a 14-bit address ``{slice[1:0], offset[11:0]}`` and 32
bits of data. A slice takes a request slot whose slice field equals its
``slice_id``, performs the access, and sends the response slot (response set,
read data or the write data) on towards the master. Every other slot passes
with one cycle of delay. Only one slot is on the ring at a time.

7. Pause
========

7.1 PFC events
--------------

``pfc_valid`` is a single-cycle pulse with no ready, and the block takes an
event in every cycle. Events are never dropped, also at one event per cycle to
one port. The latest event for a port and priority governs it:

==========  ======  ==========================================================
link_pause  quanta  Effect on port *p*
==========  ======  ==========================================================
0           > 0     priority *c* paused until ``time + 16 * quanta``
0           0       priority *c* resumed
1           > 0     all eight priorities paused until ``time + 16 * quanta``
1           0       all eight priorities resumed
==========  ======  ==========================================================

A later event replaces the expiry of an earlier one, whether it is sooner or
later. A link pause governs all eight priorities until a later event for one
priority replaces it for that priority. Class *c* is paused by priority *c*.

7.2 Pause latency
-----------------

A PFC event at the pins in cycle *x* sets or clears its paused bits from
cycle *x + 5*. A grant of a paused port and class can therefore be at the
grant pins up to cycle *x + 5*, and never from cycle *x + 6* on. After a resume
the class is offered again by the first selection that starts after its paused
bit clears, so its first grant can be at the pins from cycle *x + 9* on. These
latencies hold when several events arrive back to back.

7.3 Expiry
----------

The expiry is ``16 * quanta`` units after the timebase value that the slice
sees when the event reaches it. With *T(m)* the timebase of cycle *m*
(section 8), the pause timer compares times with *S(n) = T(n - 3)* in cycle
*n*, so an event at the pins in cycle *x* expires at *E = T(x + 1) + 16 *
quanta*. Each port and priority is governed by the last event with non-zero
quanta that applied to it. A link pause is governed by the port's link expiry
and a per-priority pause by its own expiry in the expiry memory.

A pause ends at the first check that finds *S - E* not negative, modulo
2^28. The checks run from cycle 4 after the core reset as listed below.

1. The expiry memory holds entry ``8 * port + priority``. The scan checks one
   entry in every cycle except the cycles *x + 4* of per-priority events with
   non-zero quanta, which write the memory instead. It checks entries 0, 1, up
   to 63 and round again, and starts with entry 0 in the first cycle it
   checks. A check in cycle *n* compares with *S(n + 1)* and clears the paused
   bit from cycle *n + 2*. The memory is read for a check only while some
   per-priority pause is held, because a check clears nothing otherwise.
2. The link expiry of port *p* is compared with *S(n)* in every cycle *n* at
   or after cycle 4 with *(n - 4) mod 8 = p*, and clears the port's paused bits
   that it governs from cycle *n + 1*.

When a PFC event changes a paused bit in the cycle in which a check would
clear it, the event wins. A class whose paused bit clears in cycle *c* is
offered from the selection of cycle *c + 2*, so its first grant can be at the
pins from cycle *c + 4*.

A grant of the class is held back no earlier than ``16 * quanta`` units after
the pin cycle, and the scan ends a pause at most ``68 + W`` cycles after the
expiry, where *W* is the number of PFC events for the slice in that time.
Timebase comparisons hold for any pause of up to 2^20 units (65535 quanta).
The bound needs at least one cycle without a PFC event for the slice in every
2^27 units (43 ms). A slice that receives an event in every cycle for longer
can hold an expired pause for up to another 43 ms.

8. Timebase
===========

The timebase is a 28-bit count in units of 0.32 ns (1/16 of a pause quantum).
It starts at zero after a core reset and adds ``TIME_STEP / 256`` in every
cycle, with eight bits of fraction kept internally, so that with a constant
step *T(m)* is ``(m * TIME_STEP) div 256`` in cycle *m* counted as in section
9.1. Every slice sees *T(m - 2)* in cycle *m*. A new ``TIME_STEP`` takes effect
in one cycle of its register write, and which cycle that is, is free.

A pause lasts its full time only while the step matches the core clock.
``TIME_STEP`` resets to the step of the release's clock (section 6.2), so
that a pause taken before software writes the step does not end early.
Software that writes the step must write the value of the clock that it runs
at. With the 850 MHz step at 1.0 GHz every cycle counts as 1.176 ns, and a
pause of 0xFFFF quanta would expire after 285.3 us instead of 335.5 us, 15%
early.

At 850 MHz the exact step is 941.18 (a period of 1.17647 ns), and the reset
value 941 is rounded down, so the timebase runs 0.019% slow and a pause
expires late by that share of its length, about 63 ns for 0xFFFF quanta,
which is the safe side. At 1.0 GHz the step of 800 is exact. The timing
constraints close the 850 MHz parts at 1.176 ns, a period 0.02% shorter than
850 MHz, and a clock run at that period would see the same timebase 0.02%
fast.

9. Resets
=========

9.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released synchronously to ``clk``. A
core reset clears the slices and the core side of the top. Cycle 0 below is
the first cycle in which ``rst_n`` is high at the pin.

================  =====================================================================
Port              Behaviour
================  =====================================================================
qm_evt_ready      low from the cycle after ``rst_n`` is sampled low, and in cycle 0;
                  high from cycle 1 when the slice has room, and in every cycle from
                  cycle 1 in release 2.0
grant_valid       low from the cycle after ``rst_n`` is sampled low; no grant before
                  the first event and credit
port_credit       pulses while ``rst_n`` is low are ignored; pulses from cycle 0 count
pfc_valid         events while ``rst_n`` is low are dropped; events from cycle 0 are taken
AHB               transfers that reach the core while it is in reset get ERROR
================  =====================================================================

The core reset clears every head, credit counter, paused bit, deficit, token
count, pointer, ``GRANT_COUNT``, ``TIME_STEP``, the staged profile low word
(section 6.2) and the timebase. The queue configuration and the profile
table keep their contents. After the
release the queue manager announces every non-empty queue again (rule 1 of
section 3.1) and sends no answer owed for a grant issued before the reset.
The port logic returns its free credits.

Every stage of the reset enters reset in the cycle after ``rst_n`` is sampled
low, and the stages leave it one after another along each data path. A short
pulse therefore clears the whole core.

The fabric side sees the core reset through a synchronizer. From at most three
``hclk`` cycles after ``rst_n`` falls until at most three ``hclk`` cycles after
it rises, every transfer is answered with ERROR. A transfer that is waiting for
the core when the reset arrives is answered with ERROR, or with OKAY and its
own data when the core answered it before the reset. Which of the two is
free. A write in it may or may not have taken effect, and a ``PROFILE_HIGH``
write then takes effect in both copies of the profile table or in neither.

9.2 Fabric reset
----------------

``hresetn`` is released synchronously to ``hclk``, so the slave takes a
transfer in the first ``hclk`` cycle after the release. A fabric reset clears
the AHB slave and both halves of the crossing and leaves the core running.
Grants, events, credits and pauses continue unaffected, and so do the register
contents. A transfer in progress when ``hresetn`` falls is abandoned. A write in it may
or may not have taken effect, and a read of ``GRANT_COUNT`` in it may have
cleared the count (release 1.3.1 and later). The core side of the crossing
stays in reset until it sees ``hresetn`` released, and a transfer that the
slave takes before then waits for it.

While either reset is asserted, each side treats the other's request or
response signals as invalid, so a reset never creates a request or a response.

9.3 Reset width
---------------

``rst_n`` must stay asserted for at least 16 ``clk`` cycles and ``hresetn``
for at least four ``hclk`` cycles, so that the other domain's synchronizer sees
the reset and the crossing restarts in step. A shorter pulse can pass unseen
by the other side of the crossing. These widths, and the three ``hclk``
cycles of section 9.1, hold for an ``hclk`` period of 2 to 4.33 ``clk``
periods (design specification, section 2).

10. Requests that meet
======================

The outcome wherever two requests meet on one queue, entry, memory or port is
given below.

=======================================  ================================================
Case                                     Outcome
=======================================  ================================================
Answer event and grant update on one     The event's head length is merged into the
queue                                    pending update. The next grant carries the new
                                         length.
Grant update and other writes on one     The grant update takes the bank's write port
bank                                     first. Its queue's update counts as retired
                                         once it is in the write buffer, where later
                                         reads see it by forwarding.
Refill and grant on one state entry      Both apply, in the order of the refill's result
                                         cycle and the grant's pin cycle (section 5.5).
                                         Neither the charge nor the refill is lost.
Head-length write and refill read on     The refill uses the token count as it was, and
one entry                                the head length is written.
Held head event and grant read on one    The grant carries the event's length.
queue
PFC event and expiry check on one entry  The later event governs. The expiry check never
                                         ends a pause that an event set after its read.
Two PFC events for one port, back to     Both take effect in order, one cycle apart.
back
Ring write and refill on one             The refill that reads after the write uses the
configuration word                       new word. Within one sweep the order is free.
Ring write and grant on one              The grant that reads after the write uses the
configuration word                       new quantum.
Register access and selection            The access withholds the ports of its
                                         configuration bank for one cycle within the
                                         access. Which cycle is free.
``TIME_STEP`` write and pause expiry     The new step applies from one cycle within the
                                         write. Which cycle is free.
Profile write and refill read            As for a ring write (section 6.2).
Credit pulse and grant on one port       The count is unchanged.
AHB transfer during a core reset         ERROR response, or OKAY with its own data
                                         when the core answered it before the reset
                                         (section 9.1).
AHB transfer at a fabric reset           Abandoned. A write may or may not take effect.
=======================================  ================================================
