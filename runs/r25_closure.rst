=====================================================================
Run r25: Both Routed Repair Passes on the Scaled Estimate, and Sign-off
=====================================================================

Run r25 is ``make signoff-base SIGNOFF_OUT=build/signoff/r25`` from commit db2682a
(flow/route_eco.tcl of commit 45a8f46) on the build folder of run r24. Synthesis through the
finish of the routed base were kept by their stamps: they are r24's (runs/r24_route.rst). The
sign-off command extracted the base again, and both routed repair passes ran, then the views, the
own checks and the full sign-off run of the variant ``closure``, 05:53 to about 09:35 UTC. The
passes ran alone on the machine, the detailed routes on 14 threads, with one-thread probes beside
the second pass; the last 20 minutes of the full sign-off ran beside the repair trial below.

First pass (closure_1)
======================

- Repair, about 46 minutes. The base read -67.1 ps on its sign-off parasitics, as in r24. With
  the changed nets estimated at 1.5 and 1.15 times the kit's signal wire RC, repair reached
  +6.6 ps, the first legalization took it to -50.5 ps, and round 1 repaired to +10.2 ps. In
  round 2's legalization 9 cells, then 3, found no free site (DPL-0036), and the stage freed the
  736, then the 3,542 existing cells within 5 and 20 um of them. 1,397 nets lost their wires
  (r24's first pass: 800). These figures repeat r24's trial of the same script.
- Detailed route, 55 minutes in three starts. The first stopped in pass 2 with DRT-1231 on
  ``u_sched_a/u_payload/_2105_/A`` (as in r24), the second in pass 2 on
  ``u_sched_b/u_rank/faw_slot[1][4]/D``; each time the cell's nets lost their wires and a new
  process started again. The third start ended with 0 violations.
- On its sign-off parasitics closure_1 read setup -65.3 ps (TNS -3.36 ns), hold -2.9 ps and 16
  slew violations (r24's closure_1: -43.8 ps). The worst path is r24's: B's pick grant
  ``grant_bank[0]`` into ``u_sched_b/u_bank/bank_column[23][3]``.

The scaled estimate did not hold in the route: the pass read +10.2 ps before its route and -65.3
ps after it.

Second pass (closure)
=====================

- Repair, about 18 minutes. The clock step moved 16 leaf buffers of the shared registers to
  their registers (as in every pass). Setup repair took -65.3 ps to +10.3 ps with 42 resized
  cells (17 larger, 25 threshold voltage swaps), 3 buffers and 11 pin swaps over 249 endpoints,
  and 6 hold buffers. 205 nets lost their wires; the rounds ended after round 2 at +10.9 ps.
- Detailed route, 16 minutes, clean in one start.
- Finish: the flow's report at SS gives -67.9 ps, TNS -2.75 ns.

Full sign-off of closure
========================

``signoff run signoff/sched_pair.toml -D variant=closure -j 8 --out build/signoff/r25`` gives
SIGNOFF OPEN (which exits 0, so ``make signoff-base`` did too) with 25 checks passing: among them DRC (0 violations beyond 32,801 markers of the
stock rules), LVS, routing (0 router violations), equivalence, gate-level simulation (24 of 24),
crossings, structure, IR drop (1.27%, 8.9 mV), power (95.5 mW at TT), placement, macros, grid,
bench, coverage and mutants. The own checks pass (floorplan, scan shift of 24 chains and 9,729
flops, four-state check). Open:

- slack: setup at SS -67.9 ps on 191 of 20,270 endpoints (TNS -2.75 ns), ``grant_bank[0]`` into
  ``u_sched_b/u_bank/bank_column[27][3]``; setup at TT +168.8 ps and FF +272.8 ps; hold at FF
  -0.4 ps on one endpoint (``u_compare/record_a_first[146]``), at SS +7.3 ps and TT +8.1 ps.
- electrical: slew 0.326 ns against 0.32 ns on one pin at SS (``u_sched_a/u_bank/place7543/A``;
  r24's closure_1: 21 pins); none at TT and FF (r24: 7 and 38).
- clocks: clock-pin slew at TT up to 104.0 ps against 60 ps on 14 of 9,729 pins (worst
  ``u_ingress/valid_a``); port skew 39.6 ps against 55.6 ps at SS.
- rebuilt: the committed abstract (abstract/base) is r13's views.
- record: the figures differ from run r2's recording.

Placed cells 85,635, cell area 11,465 um2, utilization 62.5%, 797,546 um of wire over M2 to M7,
1,112,998 vias.

Why the second pass did not hold its estimate
=============================================

The routed worst path is the same path as closure_1's, with the same cells: after
``grant_bank[0]`` its fan-out runs through four nets of 13, 34, 93 and 28 loads
(``u_sched_b/net7013``, ``u_sched_b/u_bank/net10791``, ``net7813`` and ``net4326``), with 18, 34,
74 and 91 ps of wire delay at the load on the path. Comparing the netlists of closure_1 and
closure, repair resized no cell of closure's worst path; it swapped the threshold voltage of four
loads of ``net4326`` (``_13240_``, on closure_1's worst path, ``_13194_``, ``_13260_`` and
``_12745_``), and of cells elsewhere on the bank state's fan-out. A swap changed the master
name that the pass's pin record holds, so each net of a swapped cell counted as changed: repair
and the rounds estimated it at its cells' places, and it lost its wires and was routed again.

A probe on closure_1 with its sign-off parasitics read the path at -65.3 ps, and with only those
four nets estimated at 1.5 and 1.15 at -19.0 ps: their wire capacitance read 8 to 30% lower, and
on the net of 93 loads the slew at the farthest load about half. Over the 800 changed nets of
r24's first pass, at 1.5 and 1.15, the stage delay of nets with 20 or more loads read 5.6 ps low
at the median and 24.4 ps at the 90th percentile, nets of one load 0.1 and 8.1 ps. A path of
several long nets adds those up, and repair finds the cheapest gain in touching them.

Commit 9ac0ccc changes the pass (specification 7.8):

- The pin record names a cell by its footprint, the master without its threshold voltage. The
  kit's R, L and SL libraries draw each of their 424 common cells alike, apart from the implant
  layers (compared on the kit's LEF files), so a swap keeps the cell locked in legalization and
  its nets keep their wires.
- Once repair ends and after each legalization, the sign-off parasitics are read again, so that
  every net that keeps its wires is seen as extracted, and only the changed nets are estimated.
- Repair's own estimates, and those of changed nets of ten or more loads, take 2 and 1.25 times
  the kit's wire RC; the other changed nets keep 1.5 and 1.15.

Trial of commit 9ac0ccc's view
==============================

A trial ran the script of commit 9ac0ccc with an exit before its global route on closure_1 and
its sign-off parasitics (the second pass's start), into the scratch variant ``trial25``, on 4
threads beside the sign-off run:

- Repair read -65.3 ps and ended at -19.5 ps on its own estimates, with 23 buffers, 264 resized
  cells (49 larger, 215 threshold voltage swaps), 24 pin swaps and 6 hold buffers; the endpoint
  groups read +10.5 ps and more.
- After legalization, with the sign-off wires read again and 219 changed nets estimated (57 of
  them with ten or more loads): setup +1.8 ps, hold +2.1 ps, 21 slew violations.
- Round 1 repaired to -9.2 ps on its own estimates.

- Round 1 repaired to -9.2 ps on its own estimates (18 slew buffers, 11 swaps, 1 hold buffer);
  after its legalization, on the sign-off wires and 252 estimated nets (59 with ten or more
  loads), setup read +6.3 ps, hold +5.1 ps, with no slew or capacitance violation, which ended
  the rounds. The groups read +12.1 ps and more; B's bank state +38.0 ps.

The last figure rests on estimates of long nets that may still read low: with the four nets of
the worst path estimated at 2 and 1.25, that path's endpoint reads -37.1 ps against -65.3 ps
extracted (at 1.5 and 1.15: -19.0 ps). A probe over closure_1's signal nets of 2 to 399 pins with at least 0.5 fF of estimated wire
(clock nets aside) compared
the sum of their extracted resistances with the estimate's (the estimate's capacitance over the
kit's capacitance per micron, times its resistance per micron):

===============  =======  ===================  =====================  ===================
Loads            Nets     Median length (um)   R extracted /          C extracted /
                                               estimated, median      estimated, median
                                               (10th, 90th pct.)      (90th pct.)
===============  =======  ===================  =====================  ===================
1                10,470   8.4                  1.37 (0.73, 2.07)      1.21 (1.48)
2 to 3           10,643   8.9                  1.71 (0.82, 2.62)      1.20 (1.44)
4 to 9           8,157    12.2                 2.17 (1.11, 3.42)      1.24 (1.43)
10 to 19         2,015    42.6                 1.85 (1.23, 2.95)      1.21 (1.39)
20 to 39         1,063    48.7                 2.08 (1.52, 2.64)      1.15 (1.30)
40 to 399        121      75.7                 2.41 (1.98, 3.12)      1.20 (1.32)
===============  =======  ===================  =====================  ===================

Of the four nets of the worst path, the net of 93 loads has 3.62 times the estimated resistance,
the others 1.51 to 2.04. A sum of resistances is not a delay, and the stage delays of r24's
calibration (above) remain the basis of the scale; the table says that a single scale leaves the
nets of many loads short.

Routed trial t25
================

To see whether commit 9ac0ccc's view holds in a route, ``make route-eco-pass FLOW_VARIANT=closure
ECO_VARIANT=t25 ECO_SIGNOFF=build/signoff/r25 ECO_FINISH=do-finish ECO_FINISH_RESULTS=`` ran a
third repair pass, from commit 9ac0ccc, on closure and r25's sign-off parasitics, into the
scratch variant ``t25``, 09:41 to 10:56 UTC (CI run p27 beside it). It is not part of the flow
that builds the hand-off variant; ``make signoff-base`` runs both passes from the base again.

- Repair, rounds and global route, 41 minutes. The clock step moved the same 16 leaf buffers.
  Repair read -67.9 ps and ended at -14.6 ps on its own estimates with 12 buffers, 226 resized
  cells (23 larger, 203 threshold voltage swaps), 14 pin swaps; on the sign-off wires and 108
  estimated nets (36 with ten or more loads) setup read +5.4 ps with 52 slew violations. Round 1
  repaired to +10.0 ps (6 slew buffers, 2 swaps, 1 hold buffer), and after its legalization, on
  the sign-off wires and 120 estimated nets, setup read +10.0 ps, hold +5.2 ps, no slew or
  capacitance violation, which ended the rounds. 120 nets lost their wires (r25's second pass:
  205).
- Detailed route, 21 minutes in one start: 1,687 violations after pass 0, 101, 39, 1, 1 and 0
  after pass 5.
- Finish (13 minutes): the flow's report at SS gives setup +3.1 ps, TNS 0, hold +0.2 ps and no
  slew violation.

The route read 6.9 ps below the pass's last view, within its 10 ps margin; r25's second pass,
on the view before commit 9ac0ccc, read 78.8 ps below its own.

``signoff run signoff/sched_pair.toml --only parasitics,slack,electrical,clocks -D variant=t25 -j 8
--out build/signoff/t25`` (10:57 to 11:22 UTC) ran the sign-off command's timing checks on t25.
Every setup, hold and slew item passes: setup +3.1 ps at SS (the same bank state path), +189.4 ps
at TT and +275.4 ps at FF; hold +7.0 ps at SS, +5.2 ps at TT and +0.5 ps at FF; no slew over 0.32
ns at any corner (worst 0.318 ns at SS); port skew 39.5 ps at SS. The slack and electrical checks
read FAIL only because signoff/pending holds rows for them that nothing fails under on t25. The
clocks check stays open: clock-pin slew at TT up to 109.9 ps against 60 ps on 12 of 9,729 pins,
worst ``u_ingress/valid_a`` (closure: 104.0 ps on 14 pins), which the routed repair does not
address. The other checks did not run on t25 (it has no GDS).

The layout picture of closure is runs/r25_closure.png.
