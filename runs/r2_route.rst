=====================================================
Run r2: Second full pass, with the fixes from run r1
=====================================================

Run r2 is the flow variant ``base`` built from commit 3622837 (RTL of commit 3049df0) by
``make route`` and ``make final`` on an empty build folder, then judged by ``signoff run
signoff/sched_pair.toml`` and ``scripts/own_checks.py``. It carries the fixes that run r1 called
for (runs/r1_route.rst):

- the payload macros' pin channels widened from 6.48 to 8.64 um, under soft placement blockages,
  with a soft strip of 4.32 um in front of each east stack's pins (``flow/floorplan.tcl``);
- a placement density of 0.60 in place of 0.66;
- the scan chains reordered by clock leaf after the tree, before timing repair
  (``flow/scan_restitch.tcl``, called from ``flow/clock_repair.tcl``);
- global routing without ``-allow_congestion`` and with repair at that stage again.

Placement and scan
==================

Synthesis gives 78,208 cells and 10,784 um2. Global placement diverged and fell back to its
snapshot at iteration 383, overflow 0.191 (GPL-0998, GPL-0999), as runs p1 and r1 did. After
timing-driven placement, resizing and scan:

::

    core             130.25 x 156.06 um (20327 um2)
    cells            74749 (taps excluded)
    cell area        10225 um2, macros 1226 um2
    utilization      56.3%
    flavours         LVT 27.7%, RVT 53.7%, SLVT 18.6%
    setup WNS        78.8 ps
    [INFO FLW-0945] 24 scan chains of 372 to 407 flops.
    [INFO FLW-0947] Legalization moved 15702 of 78376 cells: 5512.9 um in all, 452.1 um of it flops, 2.21 um at most.
    [INFO FLW-0948] Cell area 9451.5 um2 before scan and 10194.4 um2 after (+7.9%).

Run r1 had +50.1 ps and moved cells up to 21.49 um in legalization. The picture
(r2_place.png) shows the pin channels holding only taps, and the logic spread over the regions.

Clock tree
==========

::

    [INFO FLW-0963] Scan chains reordered by clock leaf: 5797 leaf changes before, 1499 after; 0 buffers removed.
    [INFO RSZ-0046] Found 6113 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7644 hold buffers.
    worst slack max 20.95
    worst slack min 17.54

Hold buffers fell from 10,753 (r1) to 7,644; 5,929 of them still stand on 5,051 QN-to-SI steps
(counted on ``4_cts.odb``), since with the flow's 20 ps hold margin even a step inside one leaf
is shorter than SI's hold time plus the margin. Cells after the tree: 84,313 (taps excluded;
r1 87,622).

``scripts/scan_shift_sim.py`` on the netlist written from the global-routed database, with the
reordered chain list: ``SCAN SHIFT PASS: 24 chains, 9515 flops, 830 shift cycles`` (4.5 min).

Insertion delay per region after the tree (``cts_clock.txt``, placement parasitics):

==================  =========  ===========  =========  ===========
core_clk insertion  slow mean  slow spread  fast mean  fast spread
==================  =========  ===========  =========  ===========
A                   390.4 ps   60.2 ps      231.3 ps   40.0 ps
B                   387.7 ps   74.8 ps      230.3 ps   47.6 ps
shared              412.8 ps   23.2 ps      248.7 ps   20.2 ps
ring_clk            201.6 ps   17.4 ps      112.9 ps   12.7 ps
==================  =========  ===========  =========  ===========

The payload macros' clocks arrive 6 to 59 ps before their region's mean at SS. The clock report
now counts the registers of the functional ports only (308 on core_clk, 44 on ring_clk); the
worst lies 38.7 ps after the core clock's mean at SS.

Global routing
==============

The route ended without overflow after four extra iterations, on 37% of the resources (r1: 261
edges, 42%):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              475429        265735           55.89%             0 /  0 /  0
    M3              672872        323031           48.01%             0 /  0 /  0
    M4              516574        240162           46.49%             0 /  0 /  0
    M5              505945         99534           19.67%             0 /  0 /  0
    M6              337330        117195           34.74%             0 /  0 /  0
    M7              340708          6922            2.03%             0 /  0 /  0
    Total          2848858       1052579           36.95%             0 /  0 /  0

The picture (r2_congestion.png) shows the pin channels under 50% and the peaks, 80 to 100%, in
the middle of each region where the pick logic lies. Repair on global-route parasitics took
setup from -36.9 to +3.6 ps (20 endpoints, six Vt swaps) and hold from -6.3 ps against the 20 ps
margin to above it. The stage took 29 minutes. Timing after repair (``grt_clock.txt``):

=============  ==========  ==========  =========  =========
Corner         Setup WNS   Setup TNS   Hold WNS   Hold TNS
=============  ==========  ==========  =========  =========
slow           +3.6 ps     0           +25.3 ps   0
fast           +341.3 ps   0           +9.0 ps    0
=============  ==========  ==========  =========  =========

==================  =========  ===========  =========  ===========
core_clk insertion  slow mean  slow spread  fast mean  fast spread
==================  =========  ===========  =========  ===========
A                   405.6 ps   81.1 ps      241.8 ps   42.7 ps
B                   403.4 ps   76.8 ps      241.4 ps   45.2 ps
shared              426.6 ps   28.0 ps      258.3 ps   24.9 ps
==================  =========  ===========  =========  ===========

B's spread is 76.8 ps where r1 had 300.6 ps. The worst setup path ends at a write-queue entry's
clock gate enable (``u_sched_a/u_write_queue/g_entry[8].u_entry_gate/u_cell/ENA``, +3.6 ps),
then the row-hit and ACT-candidate registers of the queues (+9 to +20 ps).

Detailed routing
================

Detailed routing started on 12 threads from that global route. Its first pass took 49 minutes
and ended with 51,600 violations, most of them on M2:

::

    [INFO DRT-0199]   Number of violations = 51600.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      2      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0    928      0    440      0     63      0     15      0
    EOL                  0      0   2840      0    923      0    625      0     68      0     10      0      1
    Metal Spacing      136      0   1412      0   2965      0   1288      0    217      0     64      0      7
    Recheck             25      0   5115      0   3817      0   1233      0    220      0     50      0      6
    Short                0      2   5210    237   1558     48   1291     43    199     12    139      7      3
    eolKeepOut           0      0  13989      0   3045      0   3002      0    309      0     33      0      3

Run r1, with its 261 overflowing edges, had 33,542 at 80% of the same pass. The second pass had
reached 20% after 15 minutes. M2 holds 28,568 of the violations; global routing had left M2 at
56% of its resources and M4 to M7 at 46%, 20%, 35% and 2%, with the stock adjustment of 0.25 on
every layer, so the lower layers carry the local wires and the pin access together.

Trial r3: lower-layer adjustments in global routing
---------------------------------------------------

Trial r3 repeated global routing from r2's tree (``4_cts.odb``, copied into variant ``r3``)
with ``flow/grt_layers.tcl`` as PRE_GLOBAL_ROUTE_TCL and adjustments of 0.5 on M2, 0.4 on M3,
0.3 on M4 and 0.15 on M5 to M7, in place of 0.25 everywhere, beside r2's second routing pass.
The route did not clear its overflow in 30 extra iterations, then dropped a clock net's
non-default rule and started another 30:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_sched_a/u_bank/g_row\[10\].row_clock

It was stopped there, 38 extra iterations in, and gave no database. Those adjustments take too
many of the lower layers' tracks for this placement; the hotspots of the pick logic need
tracks on M2 to M4 as well. The hook stays in the repository, unused by the flow.

r2's second routing pass, at 40% after 31 minutes with 40,638 violations, was stopped too, and
detailed routing was run again with DETAILED_ROUTE_END_ITERATION = 1, meant to stop after the
first pass so that a GDS and a full sign-off run would show every other miss. The first pass
repeated r2's exactly (51,600 violations, 12 threads), but the router went on into a second
pass: its end iteration counts from 0. At over an hour a pass, it would have left no time for
the sign-off run that the trial was for, and it was stopped. The Makefile's ROUTE_LAST_PASS now names the router's last
pass as it counts it.

Trial r4: cell padding
----------------------

Trial r4 placed r2's floorplan again with one site of padding on each side of every cell in
global and detailed placement (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and
CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1) and a density of 0.65, so that detailed routing would find
a free track beside each cell's M2 pins. Global placement ended as r2's did (fell back to
iteration 382, overflow 0.193; placement area with padding 12,819.9 um2). Detailed placement
then failed on the padding check:

::

    [INFO DPL-0312] Found 9 edge spacing violations and 0 padding violations.
    [WARNING DPL-0011] Padding check failed (10).
     u_refresh/g_copy\[0\].timer\[7\]$_SDFF_PP1_
     u_ring/_1426_
     u_sched_b/u_decode/_1812_
     u_sched_b/u_payload/_2011_
     u_skew/_296_
     ...
    [ERROR DPL-0033] detailed placement checks failed.

Seven of the ten cells are shared logic in the west strip, which holds the request registers,
the skew delay and the ring at a higher density than the regions, so padding there does not
fit. Padding in global placement alone, or padding only the scheduler cells, would avoid that.

Trial r5: milder lower-layer adjustments
----------------------------------------

Trial r5 repeated global routing from r2's tree with adjustments of 0.35 on M2 and 0.30 on M3
(0.25 on the others). It needed 15 extra iterations (r2: 4) and then ended without overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              397573        238663           60.03%             0 /  0 /  0
    M3              620629        327685           52.80%             0 /  0 /  0
    M4              516574        264110           51.13%             0 /  0 /  0
    M5              505945        126898           25.08%             0 /  0 /  0
    M6              337330        118311           35.07%             0 /  0 /  0
    M7              340708         12041            3.53%             0 /  0 /  0
    Total          2718759       1087708           40.01%             0 /  0 /  0

M2's demand fell by 10% (265,735 to 238,663) and M4's and M5's rose by 10% and 27%; the total
rose by 3%. Even these mild adjustments leave the route near its limit in the hotspots, so the
layers alone cannot take the M2 load off: the pick logic's wiring per unit area has to fall,
which is the placement's to do.

Trials r6, g2 and g6: padding in global placement only
------------------------------------------------------

Trial r6 placed r2's floorplan again with one site of padding on each side of every cell in
global placement only (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1, density 0.65), so that global
placement spreads the cells by their padded width and detailed placement keeps the gaps where it
can. It legalized (``FLW-0947 Legalization moved 16414 of 78436 cells ... 5.08 um at most``) and
ended at +59.0 ps with 74,808 cells (r2: +78.8 ps, 74,749).

To compare the two placements' routing demand without the tree, each placed database was routed
globally as it stands, with no repair (g2 from r2's, g6 from r6's):

======  ============  ==========  ==========  ==========  ===========  =================
Trial   M2 usage      M3 usage    M4 usage    Total       Wirelength   Extra iterations
======  ============  ==========  ==========  ==========  ===========  =================
g2      53.76%        42.84%      43.01%      33.45%      701,575 um   1
g6      54.16%        43.76%      43.32%      33.87%      708,919 um   1
======  ============  ==========  ==========  ==========  ===========  =================

Both end without overflow (pictures g2_congestion.png and g6_congestion.png). Padding in global placement gave 1% more wire and left the hotspots
where they were, and the channel between the regions took more demand; it does not help, and
r6's placement also lost 20 ps of slack.

The congestion picture of g2 shows the same hotspots as r2's after the tree, in the middle and
the east of each region, so they come from the placement of the logic and not from the hold
buffers. On r2's placed database, the cells within 8 um of each hotspot's centre belong to the
queues:

::

    A_middle (70,130) 1327 cells: u_sched_a/u_read_queue 1266, u_sched_a/u_pick 22
    A_east (109,127) 1377 cells: u_sched_a/u_write_queue 1315, u_sched_a/u_bank 30
    B_middle (72,30) 1462 cells: u_sched_b/u_read_queue 1453
    B_east (104,40) 1349 cells: u_sched_b/u_write_queue 773, u_sched_b/u_bank 540

That is 5.2 to 5.7 cells per um2, against 4.4 over a whole region: the queues' per-entry
candidate logic (row hit, ACT and PRE candidates, eligibility) is small, dense and richly
connected, and global placement packs it to the density target while its wiring needs more.
The next placement gives the queue modules' cells padding of their own before global placement,
so that their area, and not the whole region's, opens up.

First pass to GDS and the full sign-off run
===========================================

Detailed routing of r2's global route was run again with ``make final ROUTE_LAST_PASS=0``, so
that the router stopped after its first pass with its violations left, and the flow went on to
fill, the final report and the GDS. The pass repeated r2's exactly on 12 threads
(``[INFO DRT-0199] Number of violations = 51600.``); the stage took 70 minutes with pin access,
at a peak of 28 GB. The flow's final report gives a setup WNS of -10.69 ps (TNS -104.37 ps)
and 1,314 slew violations, where the global-route stage had none. The picture r2_final.png
shows the routed layout.

``signoff run signoff/sched_pair.toml --record -j 3`` on that GDS and database took 70 minutes
and ended ``SIGNOFF FAIL``: 22 checks passed, and routing, drc, lvs, slack, electrical and ir
failed. Its figures went to runs/signoff.csv. Each miss stands in signoff/pending:

==========  ==================================================================================
Check       Result
==========  ==================================================================================
routing     46,264 router markers in 40 rules (M2: 13,866 end-of-line keep-out, 5,124 shorts),
            7,203 traced shorts
drc         1,010 deck markers in 15 rules that stock blocks do not break (M4 spacing and bends)
lvs         2,493 shorts between nets
slack       setup in func at SS -10.7 ps on 20 of 19,842 endpoints; hold +1.9 ps at FF
electrical  slew up to 0.65 ns against 0.32 ns on 1,297 to 1,651 scan enable pins
ir          3.52% on VDD and 3.21% on VSS at B's first read macro, against 2%
==========  ==================================================================================

Function, logic, timing corners and parasitics, clocks, constraints, exceptions, power (94.6 mW)
and the throughput goal passed. Routing, drc and lvs follow from the unfinished route. The other
three have causes of their own:

- Slew: run r2's scan insertion left the buffer tree on scan_en to the flow's repair, which gave
  single BUFx24 drivers up to 122 scan enables spread over up to 50 x 40 um. On global-route
  parasitics they passed; extracted from the route, those nets reach 0.60 ns at SS. The scan
  insertion now ties each group of at most 24 flops of one region in one 12 x 12 um tile to a
  BUFx4 of its own and lets the repair buffer the 482 group buffers (``FLW-0953``).
- IR drop: the VDD and VSS voltage files put 3.1 to 3.5% in the 10 x 15 um beside the keep-out
  and at most 0.7% anywhere else. The keep-out cuts the M7 straps that cross it, and with a
  10.8 um pitch the nearest full straps stood 3 um east of B's first read macro, so its 1.5 mW
  came up through M6 alone. M7 now runs at a 5.4 um pitch (specification 7.4).
- Hold is met by 1.9 ps at FF with the flow's 20 ps hold margin, so the margin stays; the flow's
  own estimate after global routing was +9.0 ps.

Trial d1: search and repair on the first pass
---------------------------------------------

The router's second and third passes reroute every net (its search-and-repair strategy gives
them the rip-up mode ALL), which took over an hour a pass here. Started again on its own first
pass, the router takes every routed net as an initial route and runs those passes in its
incremental mode, which skips routed nets, and goes on with repair where markers remain. Trial
d1 ran ``detailed_route`` with the flow's arguments on r2's first-pass database in a session of
its own. Seven minutes into its first pass it stopped:

::

    [ERROR DRT-1231] Pin u_sched_b/u_pick/grant_write_entry\[3\]$_SDFF_PP0_/SI does not have access point

The pin had an access point in the first pass. Rerouting only the nets of such pins, one error
per 15-minute start, has no known end, so the restart was dropped and the flow keeps the stock
detailed routing.

Placement density in the regions
---------------------------------

Global placement reports the fenced regions far above the core's 54%:

::

    [INFO GPL-0015] Region area:                  8892.692 um^2
    [INFO GPL-0017] Fixed instances area:         2170.700 um^2
    [INFO GPL-0018] Movable instances area:       4776.199 um^2
    [INFO GPL-0019] Utilization:                    71.053 %

The schedulers hold 93% of the logic, and the strip and the channel, 12% of the core, hold the
rest at 29%. The placer therefore raises each region's target density from 0.60 to 0.72
(``GPL-0110``), so PLACE_DENSITY does not reach the regions at all. In r2 it then diverged
after its second timing-driven repair and fell back to iteration 383, at an overflow of 0.19
over the core and 0.23 in the regions, as p1, r1, r4 and r6 fell back at about 0.19:

::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  383 overflow: 0.191 HPWL: 433634152

Legalization packs that overflow where the logic is most connected, which is where the queue
hotspots and, after the first routing pass, most violations lie: the 13 um columns at x = 65 to
91 um hold 14,623 of the 40,753 markers that the report lists with a location, 1.8 times the share
of their area.
Four placement trials from r2's floorplan, judged by the peak cell density over 6 x 6
um tiles (first percentile) and by placed timing:

======  ====================================  ===========  =============  ============  ========
Trial   Global placement                      Converged    Cells per um2  Utilization   WNS (ps)
======  ====================================  ===========  =============  ============  ========
r2      timing-driven, step limit 1.05        no (0.19)    6.39           0.84          +78.8
t1      timing repair not kept (virtual)      yes, 424     5.64           0.79          -403.3
t2      not timing-driven                     yes, 424     n/a            n/a           n/a
t3      as r2, no fallback on divergence      no           n/a            n/a           n/a
t4      as r2, step limit 1.02                yes, 1,150   5.86           0.82          -91.7
======  ====================================  ===========  =============  ============  ========

t1 converged but kept none of the placer's buffering, and the reset fan-out from the skew delay
became a chain of ten buffers (-403.3 ps). t2 kept the synthesized buffers, so the regions
started at 76%; its scan insertion then stopped, since scan_out[0] was driven by a buffer and
not a tie cell (``FLW-0950``). t3 ran on past the divergence and stopped with ``GPL-0307``
(overflow low and rising, HPWL much worse), which suggests a smaller step limit. t4, with 1.02,
converged in 1,150 iterations and 274 s (r2: 279 s), cut the peak density by 8%, and placed at
-91.7 ps on one pick path (the next at -37.1 ps, TNS -630 ps), which repair after the tree has
to take back. Routed without a tree or repair, t1's placement needed 2.8% less wire than r2's
(681,863 um against 701,575, trial g2) at 56.1% on M2 against 53.8%. Run r7 takes t4's setting
with the scan enable groups and the M7 pitch (runs/r7_route.rst).

Worst paths of the full run
---------------------------

Setup in func at SS (``timing/func/SS/setup.rpt``), clock tree lines left out. A grant register
of B's pick fans out through two placement buffers to 70 loads and through a BUFx24 to 102, and
the AOI211 behind that net sees a 140 ps slew:

::

    Startpoint: u_sched_b/u_pick/grant_bank[2]$_SDFF_PP0_
    Endpoint: u_sched_b/u_bank/bank_pre[20][0]$_SDFF_PP0_
    Fanout       Cap      Slew     Delay      Time   Description
                        0.0193    0.0012    0.4098 ^ u_sched_b/u_pick/grant_bank[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    3.4053    0.0491    0.0785    0.4882 v u_sched_b/u_pick/grant_bank[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         8   25.5761    0.1106    0.0560    0.5442 ^ u_sched_b/u_pick/_2788_/Y (INVx4_ASAP7_75t_R)
        23   31.6326    0.0914    0.0850    0.6292 ^ u_sched_b/u_bank/place5148/Y (BUFx5_ASAP7_75t_L)
        70   58.7498    0.1359    0.0849    0.7141 ^ u_sched_b/u_bank/place5147/Y (BUFx6f_ASAP7_75t_L)
        12   22.0722    0.1301    0.1041    0.8182 ^ u_sched_b/u_bank/_09283_/Y (AND2x2_ASAP7_75t_SL)
        ...
         2   11.9310    0.0791    0.0590    1.1773 ^ u_sched_b/u_bank/place3305/Y (BUFx2_ASAP7_75t_L)
       102   88.9791    0.0273    0.0477    1.2250 ^ u_sched_b/u_bank/place3304/Y (BUFx24_ASAP7_75t_L)
         1    0.6186    0.1404    0.1890    1.4140 v u_sched_b/u_bank/_15272_/Y (AOI211x1_ASAP7_75t_SL)
         1    0.6434    0.0194    0.0447    1.4588 v u_sched_b/u_bank/_15273_/Y (OR3x1_ASAP7_75t_SL)
                                            1.4588   data arrival time
                        0.0160    0.0004    1.4710 ^ u_sched_b/u_bank/bank_pre[20][0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0350    1.4360   clock uncertainty
                                  0.0322    1.4682   clock reconvergence pessimism
                                 -0.0200    1.4481   library setup time
                                           -0.0107   slack (VIOLATED)

Hold in func at FF (``timing/func/FF/hold.rpt``): a scan input, whose budget follows the tree, to
the first flop of its chain:

::

    Startpoint: scan_in[20] (input port clocked by core_clk)
    Endpoint: u_skew/codeword_first[11]$_DFF_P_
                                  0.0000    0.2158 v input external delay
         1    0.8770    0.0069    0.0008    0.2166 v scan_in[20] (in)
         1    0.5165    0.0047    0.0119    0.2285 v hold13745/Y (BUFx2_ASAP7_75t_R)
         1   25.9778    0.0696    0.0221    0.2507 v scan_in_buffer_20/Y (BUFx2_ASAP7_75t_L)
                        0.1172    0.0313    0.2819 v u_skew/codeword_first[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                        0.0161    0.0036    0.2723 ^ u_skew/codeword_first[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2803   clock uncertainty
                                 -0.0003    0.2800   library hold time
                                            0.0019   slack (MET)
