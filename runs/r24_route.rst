=====================================================================
Run r24: Global Routing with Repair Margins, and the Base Route
=====================================================================

Run r24 is ``make final`` from commit 299f06a on the build folder of run r23, followed by ``make
signoff-base SIGNOFF_OUT=build/signoff/r24``. Synthesis, floorplan, placement with scan and the
clock tree were kept by their stamps: they are r23's, that is r21's placement with r23's tree on
the default routing rules (commit 439d4fe). The global-route stage ran again because its hook
changed. Each stage ran alone on the machine: global routing on 8 threads, detailed routing and
the finish on 14.

What changed
============

Run r23's global route, on the same placement and tree, ended its repair at +0.2 ps on global
routing's parasitics with 0 ps of margin, and the stage's report after the last incremental route
gave -51.2 ps at B's bank state. In run r21 the same stage gave -11.1 ps, and the routed base read
-97.9 ps on sign-off's parasitics with 645 slew violations, against none after global routing.
Every one of those violations is a net that the routed repair changes and routes again, and the
routed repair of r21 (run r22) left 1,436 nets to its detailed route, whose first pass ended with
17,127 violations. Commit 299f06a makes the stage repair setup to a 30 ps margin (the low end of
the 30 to 70 ps by which r13's extracted wires read slower on the pick, bank and eligibility
paths) and slew and capacitance to 20% below their limits. The margins are set in the stage's hook
(``flow/grt_setup.tcl``), so that only global routing reruns.

Global routing
==============

The global route itself is r23's (0 overflow after 11 extra iterations, 948,468 um; the tree and
placement are the same, and the margins act only after it). Repair on its parasitics:

==================================  =================  =================
Step                                r23 (0 ps, limits)  r24 (30 ps, 20%)
==================================  =================  =================
repair_design: slew violations      88                 305
repair_design: buffers, resized     130, 23            445, 80
repair_timing: setup endpoints      589                844
repair_timing: buffers, resized     26, 258            57, 300
repair_timing: hold buffers         12                 16
repair_timing: time                 741 s              695 s
==================================  =================  =================

Setup repair ended with one endpoint inside the margin (RSZ-0062) and a worst slack of +22.0 ps on
its own estimate. The stage's report after the last incremental route (``grt_paths.txt``,
``grt_clock.txt``):

==================================  ==============  ==============
Endpoints                           r23             r24
==================================  ==============  ==============
A read eligibility                  +2.6 ps         +34.1 ps
B read eligibility                  +73.4 ps        +73.4 ps
A write eligibility                 +100.7 ps       +116.5 ps
B write eligibility                 +88.2 ps        +89.3 ps
A pick grant                        +9.1 ps         +34.9 ps
B pick grant                        +0.5 ps         +30.5 ps
A bank state                        +0.4 ps         +30.8 ps
B bank state                        -51.2 ps        +24.9 ps
all, SS (WNS, TNS)                  -51.2, -3,856   -6.4, -24.3
hold, FF                            -18.9 ps        +0.1 ps
==================================  ==============  ==============

The worst path is B's pick grant into B's read queue hit (-6.4 ps), outside the eight groups.
Design area 12,761 um2 (r23: 12,690 um2). The stage took 46.8 minutes.

Detailed routing
================

The base route stops after pass 3 (``ROUTE_LAST_PASS``). With the tree on the default routing
rules it ran about three times as fast as r21's and in half the memory:

======  ==========  =======  ==========================
Pass    Violations  Minutes  r21 (violations)
======  ==========  =======  ==========================
0       41,230      14.2     47,023
1       10,259      15.5     12,317
2        8,954      13.3     10,367
3          738       5.1      1,041
======  ==========  =======  ==========================

Pin access took 6.0 minutes; the whole stage 56.5 minutes (r21: 3 hours 5 minutes), with 39,946
CPU seconds (r21: 135,952) and a peak of 15.7 GB in the router (r21: 34.4 GB). Wire
length 794,368 um (r21: 795,794 um).

Finish
======

The flow's final report (its own extraction, SS) gives setup -67.1 ps and TNS -6.69 ns with 330
violating endpoints (r21: -97.9 ps, -20.09 ns, 654), 84 slew violations (r21: 546), 1 capacitance
violation (r21: 0) and 4 hold violations, worst -15.3 ps (r21: 2, worst -2.2 ps).

Routed repair, first pass
=========================

``make signoff-base`` extracted the routed base with the sign-off command (12 minutes) and ran
the routed repair's first pass into ``closure_1`` (commit 299f06a, flow/route_eco.tcl of commit
2210b66), 01:25 to 03:08 UTC:

- Repair (45 minutes). On sign-off's parasitics the base read setup -67.1 ps, hold -15.2 ps, 84
  slew violations and 1 capacitance violation (r21: -97.9 ps, -1.5 ps, 645 and 0). The clock step
  re-placed the subtree of ``u_sched_a/u_bank/g_row[21]`` (root 50.9 um from its gate, five delay
  buffers) and moved 21 leaf buffers to their registers, 14 of them leaves of the shared
  registers that stood 27 to 84 um from their registers' mean place; 2 leaves were split. Repair
  reached +4.7 ps on its estimates, legalization took it to -48.7 ps, and the first round's setup
  repair brought it to +10.1 ps, which the next legalization kept (commit 2210b66 on a route for
  the first time). Three rounds ran; the last changed nothing. 800 nets lost their wires (r22:
  1,436).
- Detailed route. The first start ended pass 0 with 9,094 violations and pass 1 with 1,336 (r22:
  17,127 and 3,530) and stopped in pass 2 with DRT-1231 on ``u_sched_a/u_payload/_2105_/A``. Its
  cell's 3 nets lost their wires, and the second start, a new process, repeated passes 0 and 1
  (9,098 and 1,343) and went on: 1,044, 256, 46, 16, 8, 8, and 0 after pass 8, 794,800 um of wire.
  The two starts took 18 and 28 minutes.
- Finish (10 minutes): the flow's report at SS gives setup -43.8 ps, TNS -3.58 ns over 205
  endpoints, 21 slew violations, no capacitance violation and 1 hold violation.

The worst path runs from B's pick grant register ``grant_bank[2]`` through the bank state's
broadcast nets into ``u_sched_b/u_bank/bank_column[23][3]``: three of its nets carry 18 to 35
loads with 60 to 78 ps of wire delay at their farthest load, and two of those three were changed
by repair.

Why the first pass did not hold its estimate
============================================

A probe rebuilt the pass's view: the repaired database that the pass saved before its route
(``5_eco_repaired.odb``), the base's sign-off parasitics, placement estimates everywhere else,
and the 800 nets whose pins or places repair changed (listed by comparing the two databases'
nets) estimated again at their places. It reads setup +10.1 ps, as the pass did, and +36.6 ps at
``bank_column[23][3]``, which routes to -43.8 ps. Against closure_1's extracted wires, for the
endpoints within 80 ps of failing:

====================================  =====================  ==================  =================
Signal wire RC of the estimates       View - routed, median  Of the 203 failing  View's WNS
                                      (10th, 90th pct.)      endpoints, seen
                                                             below +10 ps
====================================  =====================  ==================  =================
kit (setRC.tcl)                       +26.3 (-0.4, +51.8)    0                   +10.1 ps
R x 1.5, C x 1.15                     +5.4 (-7.4, +27.6)     112                 -70.7 ps
R x 2, C x 1.25                       -18.9 (-40.5, +2.8)    169                 -195.7 ps
R x 3, C x 1.3                        -71.3 (-150.3, +1.1)   199                 -423.6 ps
====================================  =====================  ==================  =================

Among the 203 failing endpoints the kit's values read 51.7 ps above the routed slack at the
median, 1.5 and 1.15 read 21.3 ps above, 2 and 1.25 read 37.0 ps below. By fanout, the
stage delay of the changed nets with 20 or more loads was 20.8 ps longer routed than estimated at
the median, and 0.9 ps for single-load nets. Part of the difference does not come from the
changed nets: the route also moves wires of unchanged nets around its markers, which no
estimate of the changed nets follows. Commit 45a8f46 makes the pass estimate with the signal wire
resistance times 1.5 and capacitance times 1.15, the smallest of the tried values whose median
over all endpoints stays within 10 ps of the routed slack. It invalidates both pass stamps; the
second pass, which had started on the old estimates, was stopped in its repair, whose first
round read closure_1 at -43.8 ps and repaired 204 nets to +11.4 ps on those estimates. The clock
step moved 16 more leaf buffers in that second pass.

Sign-off of closure_1
=====================

``closure_1`` is not the variant that is handed off (specification 7.8), but it is the first
routed database of the present RTL. Its GDS (the flow's ``do-gds``), its views (``make views
FLOW_VARIANT=closure_1``), the own checks and the full ``signoff run -D variant=closure_1 -j 4
--out build/signoff/r24_c1`` ran on it, 03:15 to 04:10 UTC, beside the second pass's repair.

The own checks pass: the floorplan after placement, tree and route (1,519 items each), the scan
shift (24 chains, 9,729 flops, 858 shift cycles), the four-state check and the fault-detection
bound.

The sign-off command gives SIGNOFF OPEN, 25 checks passing: among them DRC (0 violations beyond
the stock rules' 32,588 markers), LVS, routing (0 router violations), equivalence, gate-level
simulation (24 of 24), crossings, structure, IR drop (1.27%, 8.9 mV), power (95.5 mW at TT, 77.7
mW of it in the SRAMs), bench, coverage and mutants. Open, each under a row of
signoff/pending that still describes run r19:

- slack: setup at SS -43.8 ps on 205 of 20,270 endpoints (TNS -3.58 ns), B's pick grant
  ``grant_bank[2]`` into ``u_sched_b/u_bank/bank_column[23][3]``; hold at FF -1.3 ps on one
  endpoint (a scan input in A's bank rows); setup at TT +183.9 ps and at FF +271.3 ps.
- electrical: slew over 0.32 ns on 21 pins at SS (worst 0.368 ns in A's rank logic), 7 at TT and
  38 at FF.
- clocks: clock-pin slew at TT 63.6 ps against 60 ps on 2 of 9,729 pins, at
  ``u_ring/u_log_request_sync/first_stage``; port skew 38.8 ps.
- rebuilt: the committed abstract (abstract/base) is r13's views.
- record: area, endpoints, setup slack and cell counts differ from run r2's recording.

Placed cells 85,533, cell area 11,450 um2, utilization 62.4%, 794,801 um of wire over M2 to M7.
``make final-paths FLOW_VARIANT=closure_1 ECO_SIGNOFF=build/signoff/r24_c1`` gives the endpoint
groups on the sign-off run's SS parasitics: read eligibility +51.9 ps (A) and +54.0 ps (B), above
the 40 ps reserve; write eligibility +115.3 and +58.2 ps; pick grant +11.7 and +8.2 ps; bank state
-15.5 and -43.8 ps.

The layout picture of closure_1 is runs/r24_closure_1.png.

Trial of the scaled estimate
============================

A trial ran flow/route_eco.tcl of commit 45a8f46 alone (no detailed route) on r24's routed base
and its sign-off parasitics, into the scratch variant ``trial24``, 03:46 to about 04:35 UTC:

- The estimates took the signal wire RC 0.048473 and 0.19932 (1.5 and 1.15 times the kit's,
  FLW-1025). Repair reached +6.6 ps (kit's values in the first pass: +4.7 ps), the first
  legalization took it to -50.5 ps, and the rounds repaired to +10.2 ps and held it.
- Repair inserted 36 setup buffers and 22 hold buffers at first, then 67 slew and 86 hold buffers
  in round 1, and 21 hold buffers in round 2.
- In round 2's legalization 9 cells found no free site (DPL-0036); the stage freed the 736
  existing cells within 5 um of them, then, with one cell still unplaced, the 3,471 within 20 um.
  The changed nets went from 1,128 after round 1 to 1,428 (first pass: 800), all of which lose
  their wires.

The trial's database was not routed. More changed nets mean a longer repair route than the first
pass's 46 minutes, and a freed neighbourhood of 20 um moves cells that timing did not ask to move.
