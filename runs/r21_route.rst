===================================================
Run r21: the Flow from the Floorplan with Wider Core
===================================================

Run r21 is ``make final`` from commit 3bfe016 on the build folder of run r20. Synthesis was kept
by its stamp (the RTL is that of commit ff4898a, with the error log's copy toward the ring), and
every stage from the floorplan ran again, because the core outline changed.

The floorplan change
====================

Run r20's start database held 11,399 um2 of cells and macros on a core of 20,326.5 um2, a
starting utilization of 56.1%, 0.1 point beyond the 2 points that ``scripts/check_floorplan.py``
allows around the specification's 54%. The check passed it by a waiver up to 56.5%. The die
cannot grow (20,988.6 um2 against the specification's 21,000 um2), so the core now reaches to
0.54 um of the west and east die edges instead of 1.08 um. Those edges carry M4 pins 0.084 um
deep, and the core grid uses no M4. The north and south edges, whose pins are on M5, the layer of
the vertical straps, keep 1.08 um. The waiver is removed from the check.

The floorplan stage's own lines:

::

    [INFO IFP-0101] Core BBox: (  0.540  1.080 ) ( 131.868 157.140 ) um
    [INFO IFP-0102] Core area:                        20495.048 um2
    [INFO IFP-0104] Effective utilization:                0.555

The strip, channel and regions are derived from the core (``flow/geometry.tcl``), so the strip
moved 0.54 um west, and both regions and the channel are 1.08 um wider. The macro stacks keep
their x, since they are placed from the keep-out, which is fixed to the die. Of the signal pins,
only the seven ring pins moved (0.48 um west), since they stand over the strip, and the M7
supply straps moved 0.54 um west with the core.

==========================  ===========  ===========
Figure                      r20          r21
==========================  ===========  ===========
Core (um)                   130.248 x    131.328 x
                            156.06       156.06
Starting utilization        56.1%        55.6%
Rows of region A (um2)      8,494        8,575
Rows of region B (um2)      8,509        8,584
Corridor west of stacks     9.94 um      10.48 um
==========================  ===========  ===========

Placement
=========

Placement converged with 79,425 cells (taps excluded, r20: 79,189), 58.2% placed utilization
and SLVT at 18.1% of 83,168 cells. ``check_floorplan.py`` on ``3_place.odb``: 1,519 passed, 0
failed. Setup on placement parasitics is -124.5 ps (TNS -2.80 ns; r20: -64.4 ps, -13.4 ns), worst
in the read queues' row-hit registers of both schedulers (``u_sched_b/u_read_queue/hit[7]``),
which the flow's groups do not cover; every group is positive (bank state +2.6 ps in A and
+10.0 ps in B, pick grant +67.1 and +32.1 ps).

.. image:: r21_place.png
   :width: 350

*r21's placement (``flow/picture.tcl``, reduced to 700 pixels wide with ImageMagick's convert).*

Clock tree
==========

The tree again separates the schedulers below its first split (0 cells drive both). Repair after
the tree left setup at +0.8 ps at SS and hold at +10.5 ps at FF, with 2,760 hold buffers (r20:
-26.4 ps, +10.6 ps, 3,015). The spread of register clock latency at SS is 79.5 ps in A, 49.1 ps
in B and 37.1 ps in the shared logic (``cts_clock.txt``).

Global routing
==============

Global routing needed 13 of its 30 extra iterations (r13: 9). After iteration 10, five
edges still overflowed by one or two tracks, all horizontal, at x 36.5 to 37.1 um and y 46.7 to
53.6 um, on the east edge of B's write-queue stack, where the region's logic meets the macros'
pins. It ended without overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              396121        258144           65.17%             0 /  0 /  0
    M3              620739        366086           58.98%             0 /  0 /  0
    M4              521638        308510           59.14%             0 /  0 /  0
    Total          2829303       1373580           48.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 957305 um

That is 48.6% of the resources and 957,305 um (r20: 47.2%, 933,722 um), the longer wire being
the wider core's. Repair on the global-route parasitics inserted 199 buffers for slew and
capacitance, 31 for setup and 345 for hold. The stage's report gives setup -11.1 ps (TNS -17.1
ps), from B's ``u_pick/grant_bank[1]`` to ``u_rank/raa_request``, the start point of r19's
worst sign-off path, and hold +9.8 ps. The flow's endpoint groups (``grt_paths.txt``):

===================  =========  =========
Group                A (ps)     B (ps)
===================  =========  =========
Read eligibility     +19.6      +63.5
Write eligibility    +37.2      +82.4
Pick grant           +1.6       +0.2
Bank state           -1.5       +1.4
===================  =========  =========

``signoff run --only crossings,structure -D stage=5_1_grt`` on the global-route database passes
(crossings 8 of 8, 129 s), with the reasons of commit 43f715b, and so does ``signoff run --only
gatesim -D stage=5_1_grt`` (24 of 24: the 12 bench runs on the synthesized and on the
global-route netlist, 1,141 s on one thread beside detailed routing).

.. image:: r21_congestion.png
   :width: 350

*Routing resource usage after global routing (the stage's congestion picture, reduced to 700
pixels wide). The channel and the middle of both regions run at 80 to 100%; the strip north of
the keep-out, the corridors and the east edge stay under 60%.*

Detailed routing and finish
===========================

Detailed routing started at 07:56 UTC on 14 threads, with its last pass set to 3
(``ROUTE_LAST_PASS``, commit 7376648), and ended at 11:00 UTC (3 h 5 min, peak 34.4 GB). Pin
access took 8 minutes. Violations after each pass:

======  ==========  ==========  ==========================
Pass    Violations  Minutes     r20 (violations, minutes)
======  ==========  ==========  ==========================
0       47,023      31.8        43,201, 47.0
1       12,317      54.7        11,713, 64.3
2       10,367      50.7        11,008, 56.4
3        1,041      41.6         1,044, 38.6
======  ==========  ==========  ==========================

The route has 795,794 um of wire and 1,115,226 vias. Of the 1,041 markers left, 386 lie at x 40 to
60 um, y 50 to 60 um (B's bank state rows, about 10 um west of r20's cluster) and 196 at x 60 to
80 um, y 100 to 110 um (A's); 348 involve a clock net. The kinds are end-of-line keep-out (359),
metal spacing (308) and shorts (198). The routed repair's detailed route is to clear them
(specification 7.8); that has not run yet.

The finish stage (fill, the flow's own extraction and final report, GDS) ended at about 11:35
UTC. Its report gives setup -97.9 ps (TNS -20.1 ns) at SS before any routed repair (r13 before
repair: -85.9 ps).

.. image:: r21_final.png
   :width: 350

*r21's final database with its signal wires (``flow/picture.tcl`` with PICTURE_ROUTES = 1,
reduced to 700 pixels wide).*

Not run on r21: sign-off's extraction, the routed repair, the views, the own checks after
routing and the full sign-off.
