====================================================================
Run r7: Converged global placement, scan enable groups, M7 at 5.4 um
====================================================================

Run r7 is the flow variant ``base`` built from commit d785238 (RTL of commit 3049df0) by
``make grt`` and ``make final ROUTE_LAST_PASS=0``, on r2's synthesis and first floorplan steps.
It carries the three fixes that run r2's full sign-off run called for (runs/r2_route.rst):

- a global placement step limit of 1.02 (MAX_PLACE_STEP_COEF) in place of 1.05, so that the
  placer converges in the regions instead of falling back to an overflow of 0.19;
- the scan enables tied in groups of at most 24 flops of one region and one 12 x 12 um tile to
  a BUFx4 each (``flow/scan_insert.tcl``);
- M7 straps at a 5.4 um pitch in place of 10.8 um (``flow/pdn.tcl``).

Placement and scan
==================

Global placement finished both regions at iterations 1,141 and 1,150, as trial t4 did, and the
placement equals t4's (75,011 cells, taps excluded). Run p7, the test command on a clean checkout
of commit 5edd130, gives the same placement.

::

    [INFO GPL-1016] Region 'group_a' placement finished at iteration 1141
    [INFO GPL-1016] Region 'group_b' placement finished at iteration 1150
    [INFO FLW-0953] 482 scan enable buffers, at most 24 flops each.
    [INFO FLW-0947] Legalization moved 13236 of 78251 cells: 4232.0 um in all, 371.8 um of it flops, 2.21 um at most.
    [INFO FLW-0948] Cell area 9439.2 um2 before scan and 10189.7 um2 after (+8.0%).

Over 6 x 6 um tiles, the first percentile of cell density fell from r2's 6.39 to 5.86 cells per
um2 and from 0.84 to 0.82 of the area. The placed setup WNS is -91.7 ps (TNS -629.8 ps), on
``u_sched_a/u_pick/grant_index[4]``; the next endpoints, queue row hits, miss by 37 ps and less.
r2 placed at +78.8 ps.

Clock tree and global routing
=============================

==============================  ==============  ==============
Figure                          r2              r7
==============================  ==============  ==============
Leaf changes along the chains   5,797 to 1,499  6,041 to 1,536
Hold buffers after the tree     7,644           7,590
Cells after the tree            84,313          84,544
Setup WNS after the tree, SS    +21.0 ps        +0.9 ps
Hold WNS after the tree, FF     +17.5 ps        +18.5 ps
Cells after global routing      84,701          84,699
Extra iterations to clear       4               7
Resource usage                  36.95%          41.62%
M2, M3, M4 usage                56%, 48%, 46%   57%, 54%, 47%
Setup WNS after repair, SS      +3.6 ps         +0.9 ps
Hold WNS after repair, FF       +9.0 ps         +17.8 ps
==============================  ==============  ==============

With the built tree and its repair (25 resizes, 19 of them to a lower threshold, and 4 buffers),
the placed -91.7 ps became +0.9 ps. The global route ends without overflow, on 11% more demand
than r2's; M7 lost 12% of its resources to the denser straps and carries 6.6% of its tracks. The
congestion picture (r7_congestion.png, beside r2_congestion.png) shows the middle of each region
below r2's peaks and the demand spread more evenly over the regions; the strip's end at the
channel, where core_clk enters and the shared logic sits, is dense in both. B's second write
macro is clocked 84.6 ps before its region's mean at SS (r2: at most 59 ps before).

First routing pass and the final report
=======================================

As in r2's full pass, detailed routing stopped after its first pass (``make final
ROUTE_LAST_PASS=0``, 12 threads), and the flow went on to fill, the final report and the GDS:

::

    [INFO DRT-0199]   Number of violations = 44613.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    642      0    327      0     73      0     16      0
    EOL                  0      0   2769      0    786      0    417      0     29      0      7      0      0
    Metal Spacing      133      0   1285      0   2870      0    919      0    189      0     66      0     15
    Recheck             14      0   4302      0   3085      0    943      0    170      0     22      0      2
    Short                0      1   4557    181   1377     48    903     26    184     10    136      1      6
    eolKeepOut           0      0  13260      0   2659      0   1999      0    156      0     27      0      0
    [INFO DRT-0267] cpu time = 08:54:35, elapsed time = 00:47:35, memory = 24303.73 (MB), peak = 26947.53 (MB)

==================================  ==============  ==============
Figure                              r2              r7
==================================  ==============  ==============
Violations after the first pass     51,600          44,613
of them on M2                       28,568          26,173
Time of the first pass              49 to 58 min    47.6 min
Setup WNS, flow's final report      -10.69 ps       -75.52 ps
Setup TNS, flow's final report      -104.37 ps      -5,637.65 ps
Slew violations, final report       1,314           420
==================================  ==============  ==============

The converged placement took 13.5% of the violations off the first pass and 8% off M2, so
detailed routing still needs its later passes. Timing on the first pass's wires is worse: the
worst path runs from A's pick grant (``u_sched_a/u_pick/grant_bank[4]``) through four
placement buffers of A's bank to a row clock gate's enable, with wire delays of 47 and 91 ps and
slews up to 306 ps, since the pick and bank logic now lie further apart. The global-route
estimate for the same design was +0.9 ps, so part of the loss is the first pass's detours, which
later passes shorten. The picture r7_final.png shows the routed layout.

Full sign-off run
=================

``signoff run signoff/sched_pair.toml -j 14`` on r7's GDS and database took 38 minutes and ended
``SIGNOFF FAIL``: 22 checks passed, routing, drc, lvs, slack and electrical are open under
signoff/pending (rewritten from this run), and ir and record failed.

==========  ================================================  ===================================
Check       r2                                                r7
==========  ================================================  ===================================
routing     46,264 markers, 7,203 traced shorts               34,345 markers, 6,184 traced shorts
drc         1,010 markers in 15 rules                         698 markers in 16 rules
lvs         2,493 shorts                                      2,577 shorts
slack       setup -10.7 ps (20 endpoints), hold +1.9 ps       setup -75.5 ps (351), hold +7.9 ps
electrical  1,314 scan enable pins at SS, up to 0.65 ns       420 data pins at SS, up to 0.42 ns
ir          3.52% VDD, 3.21% VSS                              1.34% VDD, 0.95% VSS
power       94.6 mW                                           94.8 mW
==========  ================================================  ===================================

The IR drop is met: the worst point moved to B's second write macro (1.34%, 9.4 mV), and the ir
check failed only because its pending row had nothing left to cover, so the row is gone. No scan
enable pin breaks the slew limit any more; the 420 pins left at SS are data inputs, 258 of them in
the banks, on the longer nets of the wider placement. The record check failed because setup slack
and wire length moved from r2's recording; the figures are recorded again with the first run
whose routing is finished, and the item stands in signoff/pending until then.

``scripts/own_checks.py`` on r7's databases passed every check: the floorplan checks after
placement, tree and routing (1,516 items each), the scan shift simulation on the final netlist
(``SCAN SHIFT PASS: 24 chains, 9515 flops, 830 shift cycles``), the four-state check and the
fault-detection bound.
