===============================================================
Run r16: Routed Repair with Leaf Moves and the Read Reserve
===============================================================

Run r16 is ``make route-eco`` (``flow/route_eco.tcl`` and ``flow/clock_eco.tcl`` of commit
154a25f) on run r13's routed database, with the parasitics that the sign-off command extracted
from r13, as in run r14 (runs/r14_closure.rst). Against r14 it adds three things: the flow's
dont-use list in repair, with new shared cells placed beside their shared neighbours and a second
slew repair on placement estimates once legalized (commit c72ed5c); the move of every clock leaf
buffer that stands more than 20 um from its registers' mean place (commit 5e59d52); and a maximum
delay of the period less 40 ps on the 120 read eligibility endpoints during setup and hold repair,
removed again before the constraints are written (commit 154a25f, specification 7.5 and 7.8).
The flow's finish stage then filled, reported and streamed the variant closure, and the full
sign-off ran on it with ``-D variant=closure``.

Run r15, the same stage on commit 5e59d52 without the reserve, was cut off in its tenth detailed
routing pass when its session ended, and left no result. The build folder of both runs was lost
with the machine afterwards, so the figures below are the ones written down while r16 ran; its
reports and logs can no longer be read again.

Repair
======

The stage's own summary, on sign-off's parasitics for every net that kept its wires:

======================================  ==========  ==========  =====================
Step                                    Setup       Hold        Slew violations
======================================  ==========  ==========  =====================
Clock subtree re-placed, leaves moved   n/a         -18.0 ps    n/a
Slew, setup and hold repaired           +10.1 ps    +5.0 ps     6 pins
Legalized, on placement estimates       +10.2 ps    -11.6 ps    0 pins
======================================  ==========  ==========  =====================

The clock step re-placed B's issue record subtree as in r14 and moved 26 leaf buffers to their
registers. The read eligibility groups stood at -17.6 ps (A) and -20.0 ps (B) under the maximum
delay before repair, and at +34.8 ps and +18.3 ps after it, that is about +74.8 ps and +58.3 ps
against the period. Hold repair inserted 58 buffers. 928 nets lost their wires.

Incremental routing
===================

Detailed routing stopped once with DRT-1231 (10 nets lost their wires) and ran again to no
violation:

====  =====  =====  =====  ===  ===  ==  ==  ==  ===
Pass  0      1      2      3    4    5   6   7   ...
====  =====  =====  =====  ===  ===  ==  ==  ==  ===
Left  11617  2016   1635   274  135  95  86  84  1, 0
====  =====  =====  =====  ===  ===  ==  ==  ==  ===

Pass 6 took 26 minutes and the tail passes 15 to 26 minutes each, on few workers; the route took
longer than r14's 1 h 57 min.

Sign-off
========

SIGNOFF FAIL, 25 checks passed; failed: gatesim; open: slack, clocks, electrical, record.

- Passed: lock, rebuilt, placement, size, structure, grid, design, macros, crossings, bench,
  parasitics, corners, coverage, equivalence, LVS, power (95.3 mW), constrained, exceptions, sdc,
  routing, IR drop, rtl, DRC, mutants, goals. Cell area 11,298 um2, die 20,989 um2.
- Gate-level simulation: 12 of 24. Every run on the final netlist stopped at the SRAM model's
  same-row assertion ("read and write of row 0 in the same edge") in
  ``u_sched_a/u_payload/u_sram_read0`` near the first core edges; every run on the synthesized
  netlist passed, and r14's final netlist passed all 24. Equivalence passes, so the logic between
  registers is unchanged; the cause is not found (signoff/pending, known weaknesses in the README).
- Setup: -103.1 ps at SS in func on 343 endpoints (TNS -11.11 ns), from B's pick grant
  ``u_sched_b/u_pick/grant_bank[0]`` to ``u_sched_b/u_rank/raa_request``.
- Hold: -13.9 ps at FF in func and shift on 5 endpoints, from
  ``u_sched_a/u_issue/issue_tid[14]`` to ``u_compare/record_a_first[85]``: the repair's
  placement estimate of the re-placed record clock differs from its routed wires.
- Clocks: 135 of 9,645 clock pins over 60 ps at TT, worst 158.4 ps at
  ``u_compare/compare_count[17]/CLK`` (r14: 88, worst 115.2 ps). Moving the leaves did not lower
  the count.
- Electrical: 105 pins over 0.32 ns at SS (r14: 138), worst 0.42 ns at
  ``scan_enable_buffer_58/A``, on a net that a repair buffer (BUFx6f) drives to 43 scan enable
  buffers; the second slew repair on placement estimates did not see it.
- Record: setup, wire length (773,020 um), synthesized cells (81,150) and excepted endpoints
  (2,064) differ from run r2's recording.

r16 is not better than r14 as a whole: setup and slew improved, hold, clock-pin slew and the
gate-level simulation got worse. Run r14 stays the reference for the pending list.
