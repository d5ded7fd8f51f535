============================================
Run r13: Corridor West of the Stacks Blocked
============================================

Run r13 was built with ``make grt`` from commit bc3a98e, which adds a soft placement blockage over
the corridor between the strip and each scheduler's west macro stack (specification 7.3), because
run r12's global routing left most of its overflow over A's west stack and that corridor
(runs/r12_route.rst). Synthesis was kept by its stamp; the floorplan and every later stage ran
again. Global routing was then repeated from r13's clock tree with the upper layers' adjustments
of commit cfa500f.

Placement
=========

Global placement converged. With the corridors blocked, the regions' target densities rose to
0.70 and 0.69 in the timing-driven iterations (r12: 0.62 and 0.61). The placed design has 78,844
cells (taps excluded) and a legalized wire length of 587,907 um after scan (r12: 619,893 um; r11,
whose global placement fell back to an overflow of 0.195: 510,140 um). It misses setup by
119.9 ps (TNS -21.9 ns) on B's bank state; the picture is runs/r13_place.png.

==================================  ==============  ==============  ==============
Endpoints                           r11             r12             r13
==================================  ==============  ==============  ==============
A read eligibility                  +88.4 ps        +69.0 ps        +47.8 ps
B read eligibility                  +90.9 ps        +59.7 ps        +84.2 ps
A pick grant                        +109.2 ps       +96.2 ps        +72.6 ps
B pick grant                        +134.2 ps       +38.8 ps        +39.4 ps
A bank state                        +150.5 ps       -71.1 ps        -32.3 ps
B bank state                        +145.5 ps       -57.5 ps        -119.9 ps
==================================  ==============  ==============  ==============

Clock tree
==========

Repair after the tree cleared 783 failing endpoints: setup +1.2 ps at SS, hold +11.1 ps at FF,
3,196 hold buffers (1,068 on scan inputs, 2,059 on functional inputs, 69 on macro inputs), 84,557
cells.

Global routing
==============

With the stock 0.25 on M4 to M7, global routing ended its 30 extra iterations with 4 edges left
and stopped the stage:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              620629        398670           64.24%             0 /  1 /  1
    M5              505945        231142           45.69%             0 /  1 /  1
    M6              337330        148923           44.15%             1 /  0 /  1
    M7              300481         55649           18.52%             0 /  1 /  1
    Total          2678261       1406790           52.53%             1 /  3 /  4
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 14%
    [ERROR GRT-0116] Global routing finished with congestion.

The overflowing edges had fallen from 643 at iteration 5 to 58, 24, 14 and 3 at iterations 10 to
30, none of them over the stacks. The upper layers were at most half used, so commit cfa500f
reserves 0.20 on M4 and 0.15 on M5 to M7 (M2 and M3 keep 0.35 and 0.30). Repeated from r13's
clock tree, global routing then cleared its overflow in 9 extra iterations:

::

    M2              397302        253718           63.86%             0 /  0 /  0
    M3              620629        358510           57.77%             0 /  0 /  0
    M4              521477        298577           57.26%             0 /  0 /  0
    M5              564245        196812           34.88%             0 /  0 /  0
    M6              383635        168327           43.88%             0 /  0 /  0
    M7              342612         47922           13.99%             0 /  0 /  0
    Total          2829900       1323866           46.78%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 925283 um

Repair on the global-route parasitics took setup from -128.5 ps (570 endpoints, the worst in the
comparator's log cycle and B's bank timers) to +0.5 ps, and added 373 hold buffers (3,569 in all:
1,191 on scan inputs, 2,309 on functional inputs, 69 on macro inputs); hold is +13.0 ps at FF, and
the design has 88,224 cells. The endpoint groups after repair (grt_paths.txt):

==================================  ==============  ==============
Endpoints                           r11             r13
==================================  ==============  ==============
A read eligibility                  +12.2 ps        +50.7 ps
B read eligibility                  +8.5 ps         +39.3 ps
A write eligibility                 +43.1 ps        +98.2 ps
B write eligibility                 +47.1 ps        +117.7 ps
A pick grant                        +34.0 ps        +1.0 ps
B pick grant                        +67.0 ps        +3.9 ps
A bank state                        +44.6 ps        +2.7 ps
B bank state                        +66.2 ps        +4.0 ps
==================================  ==============  ==============

With the RFM request on a flop, the read eligibility holds +50.7 and +39.3 ps, at the 40 ps
reserve within 0.7 ps, on estimated wires; the pick and bank paths now set the worst slack. The
wire length is 11% above r11's (836,797 um), as the placement's is, and M2 stands at 64%, so the
first detailed-routing pass is where this floorplan is judged next.

Detailed routing
================

``make final`` (12 threads) started from this database at 11:50 UTC. The first pass took
28.8 minutes (r7: 47.6) and ended with 44,460 violations, 24,329 of them on M2:

::

    [INFO DRT-0199]   Number of violations = 44460.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    737      0    537      0    106      0     24      0
    EOL                  0      0   2498      0    696      0    459      0     49      0     11      0      1
    Metal Spacing      155      0   1077      0   2876      0   1282      0    320      0     87      0     46
    Recheck             18      0   4570      0   3074      0   1024      0    262      0     29      0      3
    Short                0      1   3569    164   1202     35   1328     56    414     19    218      1     10
    eolKeepOut           0      0  12615      0   2279      0   2270      0    279      0     54      0      3
    [INFO DRT-0267] cpu time = 05:09:21, elapsed time = 00:28:48, memory = 25291.54 (MB), peak = 27781.53 (MB)

That is as many as r7's first pass (44,613, 26,173 on M2) on a placement whose regions are 10
points less dense, so the first pass's count follows the wire length and the pin access on M2
more than the regions' density. M2 end-of-line keep-out is still the largest class (12,615). The
second pass took 42.5 minutes and ended with 11,067, a quarter of the first pass's count (r2's
second pass still had 40,638 at 40% of its way):

::

    [INFO DRT-0199]   Number of violations = 11067.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    345      0    154      0     10      0      3
    EOL                  0    694      0    214      0    240      0     27      0      3      0
    Metal Spacing       86    244      0   1565      0    449      0     53      0     10      0
    Recheck              7    153      0    111      0     14      0      1      0      0      0
    Short                0    648     22    443      4    384      8     35      0     11      0
    eolKeepOut           0   3141      0    704      0   1125      0    141      0     18      0
    [INFO DRT-0267] cpu time = 07:59:59, elapsed time = 00:42:33, memory = 27512.77 (MB), peak = 31222.21 (MB)

The router went on. The session ended in its tenth pass (the second of the guide-tile passes),
so no routed database was written; the log of that run gives the count after each pass:

======  ==========  ==========
Pass    Violations  Minutes
======  ==========  ==========
0       44,460      28.8
1       11,067      42.5
2       10,254      39.9
3        1,086      23.4
4          384      14.7
5          184      15.9
6          105      14.0
7           20       9.5
8            5      17.3
======  ==========  ==========

Passes 0 to 8 took 206 minutes on 12 threads, with a peak of 31.2 GB. The next session routed the
same database again with the same thread count, and passes 0 to 8 repeated these counts exactly.
Passes 9 and 10 (guide tiles) left the same 5 violations, four M3 and one M4 metal spacing, and
the stubborn-tile pass 11 cleared them in 24.8 minutes:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:24:10, elapsed time = 00:24:50, memory = 27817.65 (MB), peak = 32162.57 (MB)
    Total wire length = 771422 um.
    [INFO DRT-0267] cpu time = 32:41:16, elapsed time = 03:50:17, memory = 27817.70 (MB), peak = 32162.57 (MB)

Detailed routing took 3 hours 50 minutes in all, and antenna checking found no violation. Fill,
the final report and the GDS followed in 10 minutes. The final report gives 62% utilization
(12,610 um2 of cells without fill).

Timing on the routed wires
==========================

The routed database is slower than the global-route estimate. The endpoint groups below were
reported by flow/final_paths.tcl at SS with the sign-off constraints (constraints/func.sdc) on the
extracted parasitics of the flow's final report (6_final.spef, OpenRCX with the platform's rules):

====================  ===================  ===================
Endpoints             Global route         Routed, extracted
====================  ===================  ===================
A read eligibility    +50.7 ps             +22.4 ps
B read eligibility    +39.3 ps             +20.0 ps
A write eligibility   +98.2 ps             +67.7 ps
B write eligibility   +117.7 ps            +84.5 ps
A pick grant          +1.0 ps              -25.8 ps
B pick grant          +3.9 ps              -32.1 ps
A bank state          +2.7 ps              -64.3 ps
B bank state          +4.0 ps              -69.5 ps
Worst setup           +0.5 ps              -85.9 ps
Worst hold            +13.0 ps             +13.9 ps
====================  ===================  ===================

The detailed routes are shorter than the global route's guides (771,422 um against 925k), so the
loss comes from the resistance and coupling of the extracted wires, which the platform's wire
estimate of global routing leaves out. The worst path of the flow's final report is a ring to core
crossing under its 1.111 ns maximum delay, from ``u_ring/params_ring[129]`` through A's parameter
shadow to ``u_sched_a/u_rank/raa_allowed[17]`` (-75.3 ps). The routed repair stage (make
route-eco) takes this database on.

Stage times
===========

On 8 threads: floorplan 1 min 29 s, placement 15 min 33 s (global placement 4 min 57 s), clock
tree 15 min 18 s, global routing 16 min 1 s for the attempt that stopped and 23 min 10 s for the
one that routed (pin access, 9 extra iterations, repair and reports).

Sign-off
========

The full ``signoff run`` on the routed database (working tree of commit 6c8166c, 20 minutes on 8
jobs) ended in SIGNOFF FAIL. Routing, DRC and LVS fail only on their stale rows of the pending
list, which the run asks to remove, so they pass on their own. The verdicts and the misses:

::

    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  crossings    8 of 8 items passed, 158 s
    OPEN  electrical   7 of 13 items passed, 290 s
    OPEN  slack        33 of 36 items passed, 294 s
    FAIL  lvs          7 of 8 items passed, 364 s
    PASS  equiv        6 of 6 items passed, 476 s
    FAIL  clocks       13 of 16 items passed, 787 s
    PASS  rtl          7 of 7 items passed, 860 s
    PASS  ir           2 of 2 items passed, 941 s
    FAIL  routing      6 of 7 items passed, 993 s
    FAIL  gatesim      22 of 24 items passed, 1017 s
    FAIL  drc          3 of 4 items passed, 1064 s
    OPEN  record       12 of 16 items passed, 0 s
            fail setup/func/SS: -0.085888 ns (at least 0), u_sched_b/u_pick/grant_bank[0]$_SDFF_PP0_/QN to u_sched_b/u_rank/raa_request$_SDFF_PP0_/D; 775 of 20102 endpoints miss, by 20.99 ns in all
            fail hold/func/FF: -0.00235 ns (at least 0), u_sched_a/u_issue/issue_tid[14]$_SDFF_PP0_/QN to u_compare/record_a_first[85]$_DFF_P_/D; 1 of 20095 endpoints miss, by 0.00235 ns in all
            fail slew/func/SS: 675 pins over; worst u_ring/_1010_/B 0.4283 ns (at most 0.32)
            fail port_skew/func/SS/core_clk: 0.061652 ns (at most 0.05555), u_sched_b/u_issue/issue_wbptr[4]$_SDFF_PP0_/CLK at 0.4561, mean 0.3945; 33 of 348 port registers over
            fail slew/func/TT: 143.45 ps (at most 60), u_sched_b/u_issue/issue_tid[34]$_SDFF_PP0_/CLK; 136 of 9645 pins over

Gate-level simulation failed only in the random run with upsets, at the synthesized and the
final netlist alike: no upset took place, because the SRAM model looked for its instance as
``...u_sched_a.u_payload.u_sram_read0.u_macro`` while sign-off's flat copy of the netlist names it
``\u_u_sched_a.u_payload.u_sram_read0.u_macro``. The model now accepts that name and the flow's
slash-joined one (commit d9371c1). With the fix, sign-off's gate-level simulation alone was run
again on this database and passed (24 of 24 items, 297 s), and the own checks passed
(``make own-checks``: floorplan at placement, tree and routing, scan shift through 24 chains of
9,645 flops in 830 cycles, four-state, fault bound).

Both clock misses lie on one gated clock, ``u_sched_b/u_issue/record_clock``, which clocks B's
issue record registers. Its ICGx1 stands at (47.3, 73.2) um, while the tree's root
and leaf buffers of that clock were legalized at the west edge of region B (x = 6.48 um), 77 um
from the gate and up to 40 um from the 13 registers of the worst leaf. These long wires are the
likely cause of the 143 ps of slew at TT and of the registers' late arrival. The buffers belong to
region B's group already in the clock-tree database (4_cts.odb), so the region hooks do not move
them. The tree stage's log gives the clock's 105 sinks over 23 x 73 um of region B and an average
sink wire of 75.6 um:

::

    [INFO CTS-0023]  Original sink region: [(29095, 1220), (52477, 74379)].
    [INFO CTS-0101]  Average sink wire length 75.64 um

The record registers lie between the region's south edge and the channel, so one gated tree of depth 2
spans most of the region's height, and its buffers were then legalized at the region's edge. Why
the legalizer put them there is not yet known.

The rebuilt check erred because no abstract was committed yet; abstract/base now holds the views
of this database.
