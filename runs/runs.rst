=====================================
sched_pair Run Table
=====================================

Each run that decided something is listed below with a record of its own. Figures are at the
SS corner with the 5% derates, the 10% macro derate and the 35 ps setup uncertainty. Hold,
overflow and DRC are given once a run reaches the stage that measures them. Placement runs use
ideal clocks and placement parasitics. The SRAM Liberty is a typical view only, so every timing
figure through the macros is an estimate.

===  ==========  ==========  ==========  ========  =======  ======  ========  ====  ======  ==========
Run  RTL commit  READ_DEPTH  Stage       WNS (ps)  TNS      Hold    Overflow  DRC   Cells   Area (um2)
===  ==========  ==========  ==========  ========  =======  ======  ========  ====  ======  ==========
s1   none (1)    32          synthesis   n/a       n/a      n/a     n/a       n/a   89,791  12,104
p1   none (1)    32          placement   +41.6     0        n/a     n/a       n/a   n/a     n/a
p2   77f241f     20          placement   +95.5     0        n/a     n/a       n/a   73,136  10,551
p3   77f241f     20          placement   +116.8    0        n/a     n/a       n/a   73,175  10,546
p4   fc3ab2c     20          placement   +111.1    0        n/a     n/a       n/a   73,157  10,544
c1   77f241f     20          CTS         +46.0     0        +15.8   n/a       n/a   n/a     n/a
c1   77f241f     20          GRT         -43.9     -216.4   -26.2   0         n/a   n/a     n/a
r1   3049df0     20          placement   +50.1     0        n/a     n/a       n/a   74,939  11,468
p5   3049df0     20          placement   +85.6     0        n/a     n/a       n/a   74,762  11,452
r1   3049df0     20          CTS         +12.5     0        +17.5   n/a       n/a   87,622  n/a
r1   3049df0     20          GRT         -308.3    -29899   -194.9  261       n/a   n/a     n/a
r1   3049df0     20          DRT (2)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r2   3049df0     20          placement   +78.8     0        n/a     n/a       n/a   74,749  11,451
r2   3049df0     20          CTS         +21.0     0        +17.5   n/a       n/a   84,313  n/a
r2   3049df0     20          GRT         +3.6      0        +9.0    0         n/a   84,701  n/a
r2   3049df0     20          DRT (3)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r3   3049df0     20          GRT (4)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r4   3049df0     20          place (5)   n/a       n/a      n/a     n/a       n/a   n/a     n/a
r5   3049df0     20          GRT         +2.6      0        +19.7   0         n/a   n/a     n/a
r6   3049df0     20          placement   +59.0     0        n/a     n/a       n/a   74,808  11,455
r2   3049df0     20          final (6)   -10.7     -104.4   +1.9    n/a       (7)   n/a     11,177
d1   3049df0     20          DRT (8)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
t1   3049df0     20          placement   -403.3    -263771  n/a     n/a       n/a   73,748  11,598
t4   3049df0     20          placement   -91.7     -629.8   n/a     n/a       n/a   75,011  11,446
r7   3049df0     20          placement   -91.7     -629.8   n/a     n/a       n/a   75,011  11,446
r7   3049df0     20          CTS         +0.9      0        +18.5   n/a       n/a   84,544  n/a
r7   3049df0     20          GRT         +0.9      0        +17.8   0         n/a   84,699  n/a
r7   3049df0     20          final (9)   -75.5     -5638    +7.9    n/a       (10)  n/a     n/a
r11  6c72a21     20          placement   +88.4     0        n/a     n/a       n/a   76,736  11,637
t7   6c72a21     20          place(11)   -331.9    -402044  n/a     n/a       n/a   75,149  11,757
r11  6c72a21     20          CTS         +51.5     0        +11.6   n/a       n/a   82,448  n/a
r11  6c72a21     20          GRT         +8.5      0        +13.0   0         n/a   85,739  n/a
r11  6c72a21     20          DRT (12)    n/a       n/a      n/a     n/a       n/a   n/a     n/a
r12  f828647     20          placement   -134.3    -14778   n/a     n/a       n/a   79,426  11,913
r12  f828647     20          CTS         +0.3      0        +11.5   n/a       n/a   85,153  n/a
r12  f828647     20          GRT (13)    n/a       n/a      n/a     643       n/a   n/a     n/a
r13  f828647     20          placement   -119.9    -21939   n/a     n/a       n/a   78,844  11,860
r13  f828647     20          CTS         +1.2      0        +11.1   n/a       n/a   84,557  n/a
r13  f828647     20          GRT (14)    n/a       n/a      n/a     4         n/a   n/a     n/a
r13  f828647     20          GRT         +0.5      0        +13.0   0         n/a   88,224  n/a
r13  f828647     20          DRT (15)    n/a       n/a      n/a     n/a       0     n/a     n/a
r13  f828647     20          final (16)  -85.9     -20988   -2.4    n/a       0     84,481  12,500
p10  f828647     20          placement   n/a       n/a      n/a     n/a       n/a   n/a     n/a
e1   f828647     20          ECO (17)    -3.3      n/a      -12.0   n/a       n/a   n/a     n/a
r14  f828647     20          repair(18)  -142.7    -10540   +1.6    n/a       0     84,572  12,514
p11  f828647     20          CI (19)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
p12  f828647     20          CI (20)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r15  f828647     20          repair(21)  n/a       n/a      n/a     n/a       n/a   n/a     n/a
p13  f828647     20          CI (22)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r16  f828647     20          repair(23)  -103.1    -11110   -13.9   n/a       0     n/a     n/a
p14  f828647     20          CI (24)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
p15  f828647     20          CI (25)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r17  f828647     20          final (26)  -85.9     -20986   n/a     n/a       0     n/a     n/a
r18  f828647     20          repair(27)  n/a       n/a      n/a     n/a       1776  n/a     n/a
p16  f828647     20          CI (28)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r19  f828647     20          repair(29)  -55.0     -9370    +2.5    0         0     81,150  n/a
p18  f828647     20          CI (30)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r20  ff4898a     20          placement   -64.4     -13410   n/a     n/a       n/a   79,189  n/a
r20  ff4898a     20          CTS         -26.4     -30.2    +10.6   n/a       n/a   n/a     n/a
r20  ff4898a     20          GRT (31)    -3.5      -3.5     +12.7   0         n/a   n/a     n/a
p19  ff4898a     20          CI (32)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
p20  ff4898a     20          CI (33)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r20  ff4898a     20          DRT (35)    n/a       n/a      n/a     n/a       86    n/a     n/a
p22  eb53652     20          CI (34)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r21  ff4898a     20          placement   -124.5    -2797    n/a     n/a       n/a   79,425  n/a
r21  ff4898a     20          CTS         +0.8      0        +10.5   n/a       n/a   n/a     n/a
r21  ff4898a     20          GRT (36)    -11.1     -17.1    +9.8    0         n/a   n/a     n/a
p23  3bfe016     20          CI (37)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r21  ff4898a     20          DRT (38)    -97.9     -20088   n/a     n/a       1041  n/a     n/a
p24  328c885     20          CI (39)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r22  ff4898a     20          repair(40)  n/a       n/a      n/a     n/a       n/a   n/a     n/a
r23  ff4898a     20          CTS (41)    +0.8      0        +10.5   n/a       n/a   n/a     n/a
p25  439d4fe     20          CI (42)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r23  ff4898a     20          GRT (43)    -51.2     -3856    -18.9   0         n/a   n/a     n/a
r24  ff4898a     20          GRT (44)    -6.4      -24      +0.1    0         n/a   n/a     n/a
r24  ff4898a     20          DRT (45)    -67.1     -6688    -15.3   n/a       738   n/a     n/a
r24  ff4898a     20          repair(46)  -43.8     -3584    -1.3    n/a       0     85,533  12,676
p26  d3e0a6a     20          CI (47)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r25  ff4898a     20          repair(48)  -65.3     -3358    -2.9    n/a       0     n/a     n/a
r25  ff4898a     20          repair(49)  -67.9     -2746    -0.4    n/a       0     85,635  12,691
p27  aad6375     20          CI (50)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
t25  ff4898a     20          repair(51)  +3.1      0        +0.5    n/a       0     n/a     n/a
u1   ff4898a     20          RTL (52)    n/a       n/a      n/a     n/a       n/a   n/a     n/a
p28  b6e1d3b     20          CI (53)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
p29  ae81adb     20          CI (54)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
r26  ff4898a     20          CTS (55)    +0.8      0        +10.5   n/a       n/a   n/a     n/a
r26  ff4898a     20          GRT (55)    -6.4      -24      +0.1    0         n/a   n/a     n/a
r26  ff4898a     20          DRT (55)    -67.1     -6688    -15.3   n/a       738   n/a     n/a
r26  ff4898a     20          repair(56)  -14.6     -15      -1.2    n/a       0     n/a     n/a
r26  ff4898a     20          repair(57)  +9.4      0        +5.1    n/a       0     85,746  12,710
p30  a6fe20d     20          CI (58)     n/a       n/a      n/a     n/a       n/a   n/a     n/a
===  ==========  ==========  ==========  ========  =======  ======  ========  ====  ======  ==========

(1) The scheduler core was still being written when s1 and p1 ran. Their figures show the size
at a depth of 32 and cannot be rebuilt from a commit.

(2) Stopped at 80% of the first detailed-routing pass with 33,542 violations (runs/r1_route.rst).

(3) 51,600 violations after the first detailed-routing pass; stopped in the second pass at 40%
with 40,638 (runs/r2_route.rst).

(4) Global routing from r2's tree with adjustments of 0.5, 0.4 and 0.3 on M2 to M4; stopped with
overflow after 38 extra iterations. r5 is the same with 0.35 and 0.30 on M2 and M3.

(5) One site of padding on every cell; detailed placement failed (DPL-0033) on ten cells. r6
pads in global placement only. Trials r3 to r6 are recorded in r2_route.rst.

(6) Detailed routing stopped after its first pass (51,600 violations), then fill, GDS and the
full sign-off run (SIGNOFF FAIL: routing, drc, lvs, slack, electrical, ir). Figures are
sign-off's, with extracted parasitics.

(7) 46,264 router markers and 1,010 deck markers that stock blocks do not have.

(8) Search and repair restarted on r2's first pass; stopped in its first pass with DRT-1231.
Trials t1 to t4 change global placement (t2 and t3 stopped in placement); all are recorded in
r2_route.rst.

(9) Run r7: detailed routing stopped after its first pass (44,613 violations), then fill, GDS
and the flow's final report on both corners; WNS and TNS are that report's (runs/r7_route.rst).

(10) Not yet judged by sign-off's checker or deck.

(11) Trial t7: r11's floorplan with the timing-driven repair of global placement reverted
(``GPL_KEEP_OVERFLOW = 0``); placement converged but missed setup, so it was not taken.

(12) Run r11, built from commit 5d31197 with the outline, areas, pin fronts and hold margin of
specification 7.2, 7.3 and 7.7: detailed routing was stopped 10% into its first pass once global
routing had shown the read eligibility at +8.5 ps, short of the 40 ps reserve. Run r12 carries the
RTL change that followed.

(13) Run r12: global routing was stopped after 50 extra iterations with 643 overflowing edges,
most over A's west stack and the corridor west of it (runs/r12_route.rst).

(14) Run r13 (commit bc3a98e, corridor west of the stacks blocked): global routing with the stock
0.25 on M4 to M7 stopped with 4 edges left; repeated from the same tree with commit cfa500f's
upper-layer adjustments, it routed without overflow (next row).

(15) Detailed routing of r13 to its end: 44,460 violations after the first pass (r7: 44,613) and
none after pass 11, 3 hours 50 minutes on 12 threads (runs/r13_route.rst).

(16) Fill, GDS and the full sign-off run on r13's routed database (SIGNOFF FAIL: gatesim, clocks,
rebuilt and the stale rows of routing, drc and lvs; open: slack, electrical, record). Gatesim
passed when run again with the SRAM model of commit d9371c1. Figures are
sign-off's. DRC counts markers beyond a stock block's. p10 is the test command on commit d9371c1,
whose placement equals r13's (runs/p10_ci.rst).

(17) Trial e1: the revision 2 ECO on a copy of r13's global-route database, with placement
estimates of the wires; equivalence and frozen pass (runs/e1_eco_trial.rst).

(18) Run r14: the routed repair (``make route-eco``, commit 44762fb) on r13's database with
sign-off's parasitics of r13, incremental routing to no violation after pass 10, and the full
sign-off run on the variant closure (SIGNOFF OPEN: slack, clocks, electrical, record; DRC, LVS,
routing and gatesim pass). Figures are sign-off's (runs/r14_closure.rst).

(19) Run p11: the test command on a clean checkout of commit 510ad47 failed in the flow's
floorplan step, since ``make ci`` then ran under ``make -j 2`` and the flow's makefile is not
safe in parallel; commit 751b30e runs the two streams as separate serial make runs.

(20) Run p12: the test command on a clean checkout of commit 751b30e, both streams side by side,
passed in 1,350 s; its placement equals r13's (runs/p12_ci.rst).

(21) Run r15: the routed repair of commit 5e59d52 on r13's database; cut off in its tenth detailed
routing pass when its session ended, with no result (runs/r16_closure.rst).

(22) Run p13: the test command on a clean checkout of commit 8ae68ad passed in about 21.5 minutes
beside the detailed routing of r16; its placement equals r13's (runs/p13_ci.rst).

(23) Run r16: the routed repair of commit 154a25f (leaf moves, dont-use list, read eligibility
reserve) on r13's database, routed to no violation, and the full sign-off on the variant closure
(SIGNOFF FAIL: gatesim; open: slack, clocks, electrical, record). Figures are sign-off's
(runs/r16_closure.rst); cells and area were not written down before the build folder was lost.

(24) Run p14: the test command on a clean checkout of commit 20ebe53 passed in 2,017 s beside the
detailed routing of r17; its placement equals r13's (runs/p14_ci.rst).

(25) Run p15: the test command on a clean checkout of commit 8807c38 passed in 1,881 s beside the
detailed routing of r17; its placement equals r13's (runs/p15_ci.rst).

(26) Run r17: ``make signoff`` from a clean checkout of commit 6410b65 on a new machine. Placement,
clock tree, global and detailed routing repeated r13 exactly (detailed routing 3 hours 1 minute,
0 violations after pass 11); WNS and TNS are the flow's final report. Its routed repair (commit
8807c38) was stopped in its incremental route (runs/r17_signoff.rst).

(27) Run r18: the routed repair (commit c8b1040 with the rounds' setup repair and the restart of
the incremental global route taken out) on r17's kept routed base, with split clock leaves. Its
incremental route stopped twice with DRT-1231 and stalled at 1,776 violations from its eighth
pass after the second restart; the DRC column is the router's count, not sign-off's
(runs/r18_closure.rst).

(28) Run p16: the test command on a clean checkout of commit 25df6aa, 21.4 minutes beside r19's
repair, pass (runs/p16_ci.rst).

(29) Run r19: the routed repair's second pass (commit 93dc31d) on r18's routed result, in a full
sign-off (SIGNOFF FAIL: rebuilt; open: slack, clocks, electrical, record). Detailed routing ran
to no violation after pass 8 in 2 h 29 min; DRC passes in sign-off (on the tool's sample of 45
of 224 windows). Cells are sign-off's synthesized count; the overflow is the
changed nets' global route (runs/r19_closure.rst).

(30) Run p18: the test command on a clean checkout of commit 077c3c0, 23.3 minutes, pass; its
placement is byte-identical to r13's (runs/p18_ci.rst).

(31) Run r20: the flow from synthesis on an empty build folder with the log copy of commit
ff4898a (RTL) and the scan chain plan of commit 569a275; global routing without overflow at the
first try; detailed routing reached pass 3 (11,008 violations after pass 2, r13: 10,254) before the
session ended (runs/r20_route.rst).

(32) Run p19: the test command on a clean checkout of commit 569a275. The RTL stream passed; the
layout stream failed in the floorplan check (starting utilization 56.1% against 54% within 2
points), which commit 0136bb9 waives up to 56.5%. Its placement is byte-identical to r20's.

(33) Run p20: the test command on a clean checkout of commit 0136bb9, about 59 minutes beside
r20's detailed routing, pass; its placement equals r20's (runs/p20_ci.rst).

(34) Run p22: the test command on a clean checkout of commit eb53652 (the bench's reads after ring
resets, the floorplan waiver's probe), 61 minutes beside r20's detailed routing, pass; its
placement equals r20's (runs/p22_ci.rst). Run p21 on d3376b5 was stopped in placement.

(35) r20's detailed routing run again from its kept global-route database (12 threads): 86
violations after pass 8 (r13: 5), 73 in pass 9 when the session ended and stopped it; the first
attempt was stopped in pass 3. Neither wrote a routed database (runs/r20_route.rst).

(36) Run r21: the flow from the floorplan on commit 3bfe016, with the core 0.54 um from the west
and east die edges (starting utilization 55.6%, r20: 56.1%); 13 extra global-route iterations
(runs/r21_route.rst).

(37) Run p23: the test command on a clean checkout of commit 3bfe016, about 44 minutes beside
r21's clock tree and global routing, pass; its placement equals r21's (runs/p23_ci.rst).

(38) r21's detailed routing, stopped after pass 3 by ROUTE_LAST_PASS with 1,041 violations left
for the routed repair; slack from the finish stage's report on the flow's own extraction, before
repair (runs/r21_route.rst).

(39) Run p24: the test command (``.ci/run``, empty HOME, nice 5) on a clean checkout of commit
328c885 (the base route's cap of pass 3), about 54 minutes beside r21's finish stage, pass; its
placed database's sha1 begins 72a8c2edad0459358d33 (r21's: 72a8c2edad0459358d33).

(40) Run r22: the routed repair's first pass on r21's routed base (``make signoff-base``, commit
9b7bca7, then ``make route-eco`` on 87706db). Its repair left -43.6 ps setup and +5.2 ps hold on
placement estimates for the 1,436 changed nets; its detailed route stopped with DRT-1231 in pass 2
(pass 0: 17,127 violations, pass 1: 3,530) and was stopped by hand in the restart's pass 0, since
it could not end within the session. No routed database (runs/r22_closure.rst).

(41) Run r23: the flow from the clock tree on r21's placement, with every clock net on the
default routing rules (commit 439d4fe; r21: 334 clock nets with a double-spacing rule). The tree's
cells, its repair and its clock report equal r21's.

(42) Run p25: the test command (``.ci/run``, empty HOME, nice 5) on a clean checkout of commit
439d4fe (the clock tree's routing rule), about 50 minutes beside r23's clock tree and global
routing, pass; its placed database's sha1 begins 72a8c2edad0459358d33 (r21's and r23's:
72a8c2edad0459358d33).

(43) r23's global route (commit 439d4fe): 0 overflow after 11 extra iterations (r21: 13), 47.61%
of resources (r21: 48.55%), 948,468 um (r21: 957,305 um); the flow's report after its repair
gives setup -51.2 ps at B's bank state (r21: -11.1 ps) and hold -18.9 ps at FF on
``u_sched_b/u_payload/u_sram_read2`` (r21: +9.8 ps on the same macro's other clock pin), with 75
violator lines in the report against r21's 40; the repair added 12 hold buffers. The stage's
setup repair had ended at +0.2 ps on its estimates with no margin; the detailed placement and
incremental global route after it took B's bank state to -51.2 ps (runs/r24_route.rst).

(44) Run r24's global route (commit 299f06a): repair on global-route parasitics to a 30 ps setup
margin and 20% below the slew and capacitance limits, on r23's placement, tree and global route;
the groups after the stage's last incremental route are all at +24.9 ps or more
(runs/r24_route.rst).

(45) r24's detailed route, stopped after pass 3 with 738 violations (r21: 1,041), in 56.5 minutes
on 14 threads (r21: 3 hours 5 minutes); the timing figures are the flow's finish report at SS
(its own extraction, which equals sign-off's here: -67.1 ps in both).

(46) r24's first routed repair pass (variant closure_1, flow/route_eco.tcl of commit 2210b66):
800 nets changed, detailed route clean after pass 8 of its second start (the first stopped on
DRT-1231); figures of its full sign-off run (SIGNOFF OPEN, 25 checks pass, DRC and LVS among
them). Its second pass was stopped in its repair after commit 45a8f46 changed the estimate of the
changed nets (runs/r24_route.rst).

(47) Run p26: the test command (``.ci/run``, empty HOME, nice 5) on a clean checkout of commit
d3e0a6a, about 45 minutes beside r24's repair trial, pass; its placed database's sha1 begins
72a8c2edad0459358d33 (r21's, r23's and r24's).

(48) Run r25's first routed repair pass (variant closure_1, commit db2682a, flow/route_eco.tcl of
commit 45a8f46) on r24's routed base: 1,397 nets changed, route clean in its third start (two
DRT-1231 stops); figures on its sign-off parasitics (runs/r25_closure.rst).

(49) r25's second pass (variant closure): repair read +10.9 ps on its estimates before routing;
figures of its full sign-off run (SIGNOFF OPEN, 25 checks pass, DRC and LVS among them), hold at
FF. The estimate of four long nets whose loads repair had swapped caused the difference; commit
9ac0ccc changes the pass (runs/r25_closure.rst).

(50) Run p27: the test command (``.ci/run``, empty HOME, nice 5) on a clean checkout of commit
aad6375 (signoff/pending of run r25), 2,933 seconds beside r25's repair trials, pass.

(51) Trial t25: a third routed repair pass from commit 9ac0ccc on r25's closure and its sign-off
parasitics (scratch variant t25, not the hand-off); 120 nets changed, route clean in one start;
figures of the sign-off command's slack check (parasitics, slack, electrical and clocks only; the
flow's finish report: +3.1 ps, hold +0.2 ps) (runs/r25_closure.rst).

(52) Run u1: the power-up check of commit b6e1d3b (every bench run from 8 random power-up
states, 96 runs) passes on the present RTL and on revision 2's copy; its probe's copy without
the reset of ``write_mode`` fails 17 of the 96 (runs/u1_power_up.rst).

(53) Run p28: the test command (``.ci/run``, empty HOME, nice 5) on a clean checkout of commit
b6e1d3b with an empty build folder, 1,476 seconds, pass; its RTL stream runs the power-up check
(96 of 96) and its probe (runs/u1_power_up.rst).

(54) Run p29: the test command (``.ci/run``, empty HOME, nice 5) on a clean checkout of commit
ae81adb with an empty build folder, 1,560 seconds, pass, beside run r26's placement and tree.

(55) Run r26: ``make signoff`` from commit ae81adb on an empty build folder. The base flow repeats
run r24's figures exactly (runs/r26_signoff.rst).

(56) r26's first routed repair pass (variant closure_1, commit ae81adb: slow corner's estimates
scaled, fast corner's on the kit's RC): +10.4 ps and hold +5.0 ps in its view before routing,
1,403 nets routed again in two starts; figures on sign-off's parasitics.

(57) r26's second pass (variant closure, the hand-off): 105 nets routed again in one start; the
full sign-off's figures (setup at SS, hold at FF; at SS +5.7 ps, at TT +8.4 ps). With the
abstract remade and the figures recorded, the full sign-off run r26pass gives SIGNOFF PASS
(runs/r26_signoff.rst).

(58) Run p30: the test command (``.ci/run``, empty HOME, nice 5) on a clean checkout of commit
a6fe20d (the abstract and pending list from run r26), 1,557 seconds, pass.

Area is standard cells plus the twelve macros (1,226 um2). Hold is the worst of SS and FF. The
records are s1_p1_depth32.rst, p2_slvt.rst, p3_place.rst, p4_place.rst, q1_scan.rst (scan trial on a copy of
p3) c1_cts_grt.rst (clock tree and global route trial on an earlier p3 placement), r1_route.rst
(the first full pass, with scan, built from commit c5e104f), r2_route.rst (the second
full pass, built from commit 3622837, with trial r3), p5_ci.rst (the test command on a
clean checkout of commit 6c4a7a4), p6_ci.rst (the same on commit 9c0b99f), p7_ci.rst (the same
on commit 5edd130), p8_ci.rst (the same on commit 1c3105a), r7_route.rst (the third full pass, built from commit d785238) and r11_route.rst (the fourth,
built from commit 5d31197, with trial t7) r12_route.rst (built from commit f828647), r13_route.rst (built
from commits bc3a98e and cfa500f, routed to its end), p10_ci.rst (the test command on a clean
checkout of commit d9371c1, with run p9 on 5089a68), e1_eco_trial.rst (the revision 2 ECO on a
copy of r13's global-route database) r14_closure.rst (the first routed repair of r13), p12_ci.rst (the test command on a clean
checkout of commit 751b30e, with run p11 on 510ad47), r16_closure.rst (the second routed repair
of r13, with run r15) p13_ci.rst (the test command on a clean checkout of commit 8ae68ad), p14_ci.rst and p15_ci.rst (the same on
commits 20ebe53 and 8807c38) r17_signoff.rst (``make signoff`` from a clean checkout on a new machine), r18_closure.rst
(the routed repair with split clock leaves on r17's kept base), p16_ci.rst (the test command on
commit 25df6aa) r19_closure.rst (the second repair pass on r18's result, with its full sign-off),
p18_ci.rst (the test command on commit 077c3c0), r20_route.rst (the flow from synthesis with the
log copy), p20_ci.rst (the test command on commit 0136bb9), p22_ci.rst (the same on commit
eb53652), r21_route.rst (the flow from the floorplan with the wider core), p23_ci.rst (the test
command on commit 3bfe016) and r22_closure.rst (the routed repair of r21, stopped in its route,
with the revision 2 ECO trial on r21's global-route database) and r24_route.rst (global routing
with repair margins, the base route, the first routed repair pass and its sign-off) and
r25_closure.rst (both routed repair passes on r24's base with the scaled estimate, the full
sign-off of closure, and trials of commit 9ac0ccc's repair), u1_power_up.rst (the bench from
random power-up states and its probe, with run p28) and r26_signoff.rst (``make signoff`` from a
clean checkout, with run p29).
