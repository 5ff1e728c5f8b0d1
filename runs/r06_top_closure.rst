=====================
R06 Top Closure Items
=====================

The open items of R05 were closed on the top's layout: the scan enable
budget, the top's own scan chains, the structure and crossing lists, the VSS
drop at the slices, and the slice views. The flow was run again from the
floorplan to the merged GDS on the working tree after commit 63071e3, and a
whole sign-off run was made on the result.

1. Scan enable
==============

In func mode ``scan_en`` had the core scan budget of 470 ps after the mean
arrival, which left about 135 ps for up to 430 um of wire into slices 0 to 2.
The pin is now taken as driven by a register of the chip's test controller
beside the block, with 100 ps after the mean arrival. It stays timed in func
mode, and the ``"*"`` port entry of the sign-off configuration now asks for an
input budget of at least 100 ps, so that it remains the loosest entry. The
flow still buffers ``scan_en`` as a tree of some 40 buffers across the strip.

::

    slack max setup 0.178089 u_slice3/scan_en scan_en
    slack max setup 0.189036 u_slice0/scan_en scan_en

2. Top scan chains
==================

The top's 897 flops were swapped to SDFH after the floorplan and stitched by
location after a first global placement (``flow/egress_sched/scan.tcl``). The
core flops form chains 16 and 17 (394 and 395 flops) and the fabric flops
chain 18 (108 flops). No chain ends on a synchronizer's first stage. The
project's scan shift check passed on the final netlists::

    chain 16    394 flops, not inverting
    chain 17    395 flops, inverting
    chain 18    108 flops, not inverting
    PASS scan_shift egress_sched: 19 chains, 17137 of 17137 scan flops shifted at 10.0 ns

3. Structure and crossings
==========================

Of the 28 unread inputs of R05, three were ``scan_in[16]`` to ``[18]``, which
the chains now read. The other 25 (``ahb_haddr[31:16]``, ``ahb_htrans[0]``,
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock``) are listed with their
reasons. The crossings of R05's drafts were checked against the AHB crossing's
RTL and listed as one synchroniser entry for the two toggles (four stages),
one reset entry for func mode, two qualified entries for the held request and
response words, and a static entry for ``scan_en`` into the fabric clock
gate's test enable. Shift mode is not searched for crossings, since it only
shifts the chains, so an entry of its own for that mode matched nothing and
failed. It was left out.

4. Drop
=======

The drop map of R05 showed the worst VSS figure (about 15 mV) at the middle
of every slice, whatever bump stood over it. Swapping the checkerboard's
colours left VSS at 2.22%, and a bump pitch of 24 um at 1.76%. The analysis
feeds each slice strap at its middle, and a drop run with each layer's
resistance cut to a quarter pointed at M5 (2.14% to 1.31%), far ahead of
M6 to M9. The VSS straps on M6 and M8 lay further from the slices' strap
midline than the VDD ones, so the current ran further on M5 and M7. Both
pairs are now centred on that midline, and the bumps are unchanged (30 um,
checkerboard, 16 um pads).

The drop of each grid is listed below, with the slices at their own 38.0 mW.
The middle row comes from the sign-off drop script run by hand on that
layout, and the others from sign-off runs.

===================  ==========  ==========  ==========
Grid                 VDD         VSS         Limit
===================  ==========  ==========  ==========
R05                  1.41%       2.14%       2.0%
M6 centred           1.40%       1.88%       2.0%
M6 and M8 centred    1.50%       1.45%       2.0%
===================  ==========  ==========  ==========

The worst points are still the slices' middles, 10.5 mV (VDD) and 10.2 mV
(VSS).

5. Slice views
==============

The top now reads the slice's own views from ``build/sched_slice/views``,
written by the slice flow from its routed database one corner per session.
They agree with the copies that the top had written from the same database
within 2 ps on the arcs compared (``grant_valid`` clock to output,
``scan_en`` setup), and the abstracts are the same. The top's own view stage
was removed.

6. Layout
=========

The ECO stage padded four endpoints that already met hold, and the reroute
left four M1 spacing markers next to them. Hold is now repaired there with a
margin of -0.5 ps, so that only real misses get buffers. The flow figures are
listed below, in ps at SS unless stated.

=========================  ==========  ==========
Figure                     R05         R06
=========================  ==========  ==========
setup WNS, SS              -96.2       +42.8
hold WNS, FF               +9.6        +8.6
router violations          0           0
tap spread, SS             14.0        7.5
core-domain skew, SS       60.9        53.1
top cell area (um2)        754.8       861.1
=========================  ==========  ==========

7. Sign-off
===========

The whole run (``runs/egress_sched-signoff-2.txt``) took 32 minutes at seven
threads. 28 checks passed, and only levels failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail sched_slice: build/signoff/sched_slice/report.json says FAIL
    SIGNOFF FAIL egress_sched (not signed off): 28 passed; failed: levels; ...

The slice's own whole run, on the same GDS, failed only its structure check on
the unread ``profile_rsp_valid``, which was listed after that run had started.
The top stays open until the slice is run again. The main figures are
compared with R05 below.

==========================  ==================  ==================
Figure                      R05                 R06
==========================  ==================  ==================
setup WNS, SS               -113 ps             +84.1 ps
``scan_en`` into slice 0    -113 ps             +189 ps
hold WNS, FF                +11.4 ps            +6.4 ps
static drop, VDD and VSS    1.41%, 2.14%        1.50%, 1.45%
unlisted unread inputs      28                  0
constant outputs            3                   0
unlisted crossings          84                  0
bench, gatesim              fail                pass
DRC, LVS                    pass, not rerun     pass
==========================  ==================  ==================

Not checked here: DRC ran on 92 of the 460 windows that the deck draws, and
81,840 markers in 17 rules that stock blocks also break were not judged. The
crossing entry for ``scan_en`` and the held words' stability rest on their
written reasons, and shift mode was not searched. Timing at the top uses the
slice's Liberty views, not flat timing. The drop is that of the slices' own
runs injected at their straps' middles, so the strap alignment of section 4
helps the analysis more than it would a slice drawing current over its whole
height.
