=====================================================================
Run r19: Second Routed Repair Pass on r18's Routed Result
=====================================================================

Run r19 is the routed repair's second pass (``make route-eco-pass FLOW_VARIANT=closure_a
ECO_VARIANT=closure2 ECO_SIGNOFF=build/signoff/r18``) on run r18's routed result (variant
``closure_a``), with the parasitics that r18's partial sign-off extracted from it. It first reads
why r18's route stalled and why three of r18's repairs did not take, and changes the stage at
those causes (commits 0723cd9, 25df6aa and 93dc31d, specification 7.8). The start database is not
one that ``make`` rebuilds as it stands: r18's ``5_route.odb`` had a one-off rename of 12 names
before its finish step (runs/r18_closure.rst). ``make route-eco`` now runs both passes from the
routed base; that chain has not run yet.

Causes read on r18
==================

The router's 1,775 markers
--------------------------

Of r18's 1,775 markers, 763 lie between a clock net and a supply rail on M1 or M2, on 283 clock
nets that all carry the clock tree's non-default rule (double spacing). Of the 335 clock nets with
that rule, 309 have other wires in r18's final database than in the routed base, although repair
changed the pins of none of them; 1,112 other nets were routed again as well (compare of the two
databases' wires, net by net).

The router's own check (``drt::check_drc``, which reads the database afresh) on r18's final
database, in the two areas where the route had reported most markers:

====================================  ==================  ==========================
Area                                  r18's route report  check_drc: r18 / base
====================================  ==================  ==========================
x 40 to 80 um, y 50 to 60 um (B)      365 (128 on rails)  50 / 46
x 60 to 80 um, y 100 to 110 um (A)    195 (85 on rails)   23 / 22
====================================  ==================  ==========================

(the base is r17's routed base, which its own route left at 0 markers; check_drc's 22 to 50
markers there are end-of-line and corner markers on M2 to M5 that the full route did not report,
and none are on the rails). The rail markers are not in the database that the route wrote. The
route's log shows why they could arise: after each DRT-1231 stop the route ran again in the same
process, and the second and third starts neither read the design again nor rebuilt the shape
query (the log has no DRT-0149/0150/0033 lines for them); they ran pin access and read the guides
on the router's design from the stopped start. A full-block check_drc needs more than the
machine's 47 GB and stopped; only the two areas were checked.

Change: the detailed route runs in a process of its own (``flow/route_eco_drt.tcl``), and after
a DRT-1231 stop the database is written and the route starts again in a new process.

Parasitics not found
--------------------

Clock tree synthesis names a gated clock's nets and buffers after the gate's escaped name, with
a backslash before each '/' (``clknet_0_u_sched_a\/u_decode\/d2_clock``); the sign-off extraction
writes them without it, and r18's repair found none of them in sign-off's files (1,000 STA-1650
warnings before the message limit). Those nets kept placement estimates, and r18's repair saw
hold at -2.3 ps before repair where sign-off measured -10.4 ps at FF on
``u_compare/record_a_first``. Renaming the database's objects did not help (OpenSTA kept the
names; STA-1648 and STA-1650 on the first start of this run). Change: repair reads copies of the
SPEF files with the 509 names restored (``scripts/spef_escape.py``); no STA-1648 or STA-1650
warning is left on r18's files, and the repair's first summary now equals sign-off's
(-114.5 ps setup, -10.4 ps hold).

Clock leaves put back by legalization
-------------------------------------

r18's clock step moved the shared registers' leaves 60 to 79 to their registers, but clock tree
synthesis had placed them in region B's group at the region's north-west edge, and legalization
keeps a grouped cell inside its fence: in r18's repaired database every one of them stands on its
old site (for example ``clkbuf_leaf_77_core_clk_shared_regs`` at (9.88, 74.52) um, 70 um south of
its 13 registers at y 142 to 146 um, which include ``u_compare/compare_count[17]``, sign-off's
worst clock pin at 112.0 ps). Change: a moved leaf and each copy of a split leaf take the group
of most of their registers, and the leaf's dummy loads move with it.

GRT-0703 in setup repair
------------------------

The first start of this run, with the repair inside an incremental global route as in r18,
stopped at setup repair's first move with GRT-0703 (three of five starts have now stopped so).
Change: repair runs without a global route; afterwards the router's pin access and a global route
with the flow's settings give every net its guides, as the flow's own global route stage does.

Repair
======

The second start (commit 93dc31d, 01:41 UTC) ran through. The stage's own summary, on sign-off's
parasitics for every net that kept its wires and placement estimates for the others, with the
read eligibility endpoints held to the period less 40 ps:

======================================  ==========  ==========  =====================
Step                                    Setup       Hold        Slew violations
======================================  ==========  ==========  =====================
Before (sign-off's parasitics)          -114.5 ps   -10.4 ps    93 pins
Clock leaves moved                      -114.5 ps   -0.0 ps     93 pins
Slew, setup and hold repaired           +10.7 ps    +5.5 ps     2 pins
Legalized, changed nets estimated       +7.3 ps     +5.5 ps     2 pins
Rounds 1 to 3 (slew, hold), legalized   +7.3 ps     +5.5 ps     2 pins
======================================  ==========  ==========  =====================

The clock step moved 21 leaf buffers (the shared registers' leaves 60 to 79, now with their
registers' group, and one copy of r18's split ring leaf) and their dummy loads (18 cells); it
split no leaf. The first legalization placed every cell without freeing any; the first round's
could not place one wire buffer (``u_ingress/wire11067``) and freed the 303 cells within 5 um of
it. The rounds ran three times without changing a figure, since slew repair leaves the same two
pins each time (the rounds end only when no slew violation is left). After the rounds the
endpoint groups stood at (under the 40 ps reserve for the read eligibility groups): read
eligibility A +30.4 ps and B +21.3 ps, write eligibility +90.1 and +100.5 ps, pick grant +21.4 and
+11.9 ps, bank state +11.1 and +18.1 ps. 413 nets lost their wires (r18: 974).

The repaired netlist (``5_eco_repaired.odb``) passes sign-off's gate-level simulation (24 of 24)
and equivalence (6 of 6, with scan_en at 0; ``make route-eco-logic ECO_VARIANT=closure2``).

Global and detailed route
=========================

The router's pin access (2 min 42 s) and the global route with the flow's settings gave the
changed nets their guides with no overflow. The detailed route ran in one process, started at
about 02:15 UTC and ended at 04:44 UTC (2 h 29 min, 12 threads, peak 34.3 GB), with no DRT-1231
stop and no violation left:

====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Pass  0      1      2      3      4      5      6      7      8
====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Left  7122   1173   934    140    72     53     49     49     0
====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Pass 0 took 17 minutes, passes 1 to 7 8 to 17 minutes each and pass 8 43 minutes. 775,922 um of
wire and 1,108,773 vias. The flow's finish stage and the GDS stream then ran (``make
route-eco-pass``, rc 0).

.. image:: r19_final.png
   :width: 350

*r19's final database with its signal wires (``flow/picture.tcl`` with PICTURE_ROUTES = 1,
reduced to 700 pixels wide with ImageMagick's convert).*

Sign-off
========

``make signoff-closure ECO_VARIANT=closure2 SIGNOFF_OUT=build/signoff/r19`` (views, own checks,
then the full ``signoff run``; working tree of commit 93dc31d with this record's documents
uncommitted) ran from 04:51 to 05:19 UTC: SIGNOFF FAIL, 25 checks pass; ``rebuilt`` fails;
``slack``, ``clocks``, ``electrical`` and ``record`` are open (signoff/pending, rewritten from
this run).

- Passed: routing (6 of 6), DRC (258 rules; markers only in the 17 rules that stock blocks break
  too, 34,009 of them; the deck ran on 45 of the die's 224 windows, the tool's sample), LVS (no
  short, 0 of 84,881 nets open), equivalence, structure, crossings, gate-level simulation (24 of
  24), IR drop (1.34% VDD, 0.95% VSS), power (95.3 mW at TT on the workload), placement, macros,
  grid, bench, coverage, mutants, corners, sdc, constrained, exceptions, design, size, goals,
  parasitics, lock.
- Hold: passes at every corner, worst +2.5 ps (r18: -10.4 ps at FF).
- Setup at SS: -55.0 ps on 428 of 20,102 endpoints (TNS -9.37 ns; r18: -114.5 ps on 614, r14:
  -142.7 ps on 345). The worst path runs from B's pick grant ``u_sched_b/u_pick/grant_bank[1]``
  through an INVx4 with fan-out 17, the buffers ``place6299`` (BUFx10), ``place6298`` (BUFx6f) and
  ``load_slew10787`` (BUFx16f, fan-out 49) into the bank state logic and ``wire10761`` (BUFx16f,
  fan-out 32) to ``u_sched_b/u_bank/bank_column[13][0]``: launch clock 0.412 ns, data arrival
  1.492 ns. The pass had estimated B's bank state group at +18.1 ps before routing. The ring's
  maximum-delay paths into A's RAA permission bits (``u_ring/params_ring[128]`` to
  ``u_sched_a/u_rank/raa_allowed[21]``) miss by 10.7 ps.
- Clocks: port skew passes (48.3 ps at SS against 55.6 ps); clock-pin slew at TT fails on 60 of
  9,645 pins (r18: 115), worst 119.2 ps at ``u_compare/compare_count[17]/CLK``. The shared
  registers' leaves are still on their old sites in region B: the clock step took them out of
  the group, but the region hook (``flow/regions.tcl``) put each back into region B at the next
  legalization, since its input buffer stands there. In a trial on r18's database that moved
  ``clkbuf_leaf_77_core_clk_shared_regs`` alone to its registers, legalization with the hook put
  it back on its old site in region B, and with the leaf listed as exempt it stayed at (4.16,
  143.10) um. Commit 6d23cd8 adds that list; no routed run has used it yet.
- Electrical: slew over 0.32 ns on 39 pins at SS (r18: 86), worst 0.410 ns at the inputs of
  ``scan_enable_buffer_245`` and ``246``; at FF 0.414 ns at ``u_ring/place6909/A``. By name
  (``max_slew.rpt`` at SS): 22 scan enable buffers' inputs, 12 ring pins (ten gate inputs and two
  placement buffers' inputs), two output buffers, and three pins in the comparator and B's issue
  stage. The repair's own count before routing was 2; whether these pins lie on nets that the
  pass changed and estimated was not read.
- Rebuilt: the committed abstract is r13's views; r19's differ in 608 to 695 Liberty entries. It
  is made again from the closure that is signed off.
- Record: setup slack, wire length (775,923 um), synthesized cells (81,150) and excepted
  endpoints (2,064) differ from run r2's recording.

The own checks (``scripts/own_checks.py --variant closure2``) pass: the floorplan checks at
placement, tree and route (1,519 each), the scan shift through 24 chains (9,645 flops, 830 shift
cycles), the four-state check and the fault bound.

Next
====

- ``make route-eco`` from the routed base runs both passes with every change of this record,
  the region hook's exempt list included; it takes about 35 minutes of repair and 2.5 hours of
  detailed routing a pass, so both passes and the sign-off need a session of their own, started
  early.
- The remaining setup paths are B's pick grant into the bank state logic through long buffered
  fan-outs, which the pass estimated about 70 ps faster than routed; the ring's paths into the
  RAA permission bits miss by 10.7 ps.
- The 39 slew pins (scan enable buffers' inputs, ring) are to be read.
