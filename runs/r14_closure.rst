==========================================
Run r14: First Routed Repair of Run r13
==========================================

Run r14 is ``make route-eco`` (``flow/route_eco.tcl`` and ``flow/clock_eco.tcl`` of commit
44762fb) on run r13's routed database (runs/r13_route.rst), with the parasitics that the sign-off
command extracted from r13 (``signoff run --only parasitics``). It wrote the variant closure,
which the flow's finish stage filled, reported and streamed. The full sign-off ran on it with
``-D variant=closure`` from the working tree of commit 510ad47, with the abstract rewritten from
r14's own views (not committed, since r14 is not the hand-off database). Run r15 repeats the
stage with the fixes that this run's sign-off pointed to.

Repair
======

The stage's own summary, on sign-off's parasitics for every net that kept its wires:

==================================  ==========  ==========  =====================
Step                                Setup       Hold        Slew violations
==================================  ==========  ==========  =====================
Read (r13 as signed off)            -85.9 ps    -2.3 ps     683 pins
Record clock subtree re-placed      -85.9 ps    -8.0 ps     683 pins
Slew, setup and hold repaired       +10.3 ps    +5.0 ps     11 pins
==================================  ==========  ==========  =====================

The clock step found one gate whose only load stood more than 50 um away, B's issue record gate
(77.3 um): its subtree's 105 registers arrived at a mean of 477.8 ps at SS, at 314.0 ps with the
root beside the gate and the eight leaf buffers at their registers, and at 406.9 ps with four
delay buffers (BUFx12), against 416.3 ps for the rest of region B. Slew repair inserted 72 buffers
on 69 nets; setup repair (to a 10 ps margin) resized 215 cells (41 upsized, 174 to a faster
threshold), swapped pins on 36 and cloned 3; hold repair (5 ps margin) inserted 12 buffers. 212
resized or re-placed cells were legalized with the new ones, and 801 nets lost their wires.

Incremental routing
===================

Detailed routing stopped once with DRT-1231 on two pins about three minutes in; the nets of their
cells (10) lost their wires and the route ran again, to no violation after pass 10, in 1 h 57 min
on 12 threads (peak 35.4 GB):

====  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==
Pass  0      1      2      3    4    5    6   7   8   9
====  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==
Left  10237  2005   1652   177  123  116  71  34  18  10
====  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==

Pass 10 (a guide-tile pass) ended with none. The wire length is 771,851 um (r13: 771,422 um).
Passes 0 to 2 took 17, 17 and 11 minutes over the whole block; passes 4 to 10 took 3 to 9
minutes each on one or two threads, since only a few workers had violations left.

Sign-off
========

SIGNOFF OPEN, 26 checks passed; open: slack, clocks, electrical, record.

- Passed: routing (0 opens, shorts and rule violations), DRC (no marker beyond the stock rules'
  33,673), LVS (no short, no open of 84,643 nets), equivalence, structure, crossings, gate-level
  simulation (24 of 24), IR drop (1.34% VDD, 0.95% VSS), power (95.3 mW at TT on the workload),
  placement, macros, grid, bench, coverage, mutants, rebuilt, goals.
- Hold: +1.6 ps at FF (r13: -2.4 ps), +13.4 ps at SS. Port skew: 44.4 ps against 55.6 ps at SS
  (r13: 61.7 ps on B's record registers), the latest now ``u_skew/codeword_first[39]``.
- Setup: -142.7 ps at SS in func on 345 of 20,102 endpoints (TNS -10.54 ns), from B's pick grant
  ``grant_write_entry[14]`` to the write queue's ``hit[15]``; the bank state group is at -94.4 ps.
  Both run through ``u_sched_b/load_slew10765``, an HB1xp67 that slew repair inserted (200 ps of
  delay, 386 ps of slew).
- Electrical: 138 pins over 0.32 ns at SS, worst ``u_skew/codeword_out[34]/SI`` at 0.69 ns,
  driven by ``u_skew/wire10830``, an HB1xp67 that slew repair put on the net from ``scan_in[21]``
  (south edge) to that flop (west strip), and that legalization moved to the channel, 75 um from
  both ends; two capacitance misses on it and on ``u_ring/wire10816``, another HB1xp67. The rest
  are the scan enable buffers' inputs (up to 0.42 ns) and pins of the ring.
- Clocks: 88 clock pins over 60 ps at TT (worst 115.2 ps, ``u_ring/log_stage[36]``), all below
  leaf buffers that stand far from their registers: 82 pins below eight of the shared registers' leaves (67 to
  78), which stand at the region's edge up to 80 um south of their registers in the west strip, and
  6 of the ring's log clock leaves, up to 55 um from theirs. B's record clock no longer appears.
- Record: setup, wire length, synthesized cells and excepted endpoints differ from r2's recording.

Causes and what run r15 changes
===============================

``route_eco.tcl`` did not apply the flow's ``DONT_USE_CELLS``, so repair could use HB1xp67, the
weakest buffer, which every flow stage excludes. Commit c72ed5c applies the list, places a new
shared cell that lands in a fence at the shared point nearest its shared neighbours, and repairs
slew and capacitance once more on placement estimates after legalization. Commit 5e59d52 moves
every clock leaf buffer that stands more than 20 um from its registers' mean place to it (26 on
r13's database). A first start of run r15 with c72ed5c alone was stopped five minutes into
detailed routing once this sign-off showed the leaves.

Own checks on r14 pass: floorplan at placement, tree and route, the scan shift through 24 chains
(9,645 flops, 830 shift cycles), four-state, fault bound.
