=====================================================
Run r1: First full pass to GDS and the full sign-off
=====================================================

Run r1 is the flow variant ``base`` built from commit c5e104f (RTL of commit 3049df0) by
``make final``, then judged by ``signoff run signoff/sched_pair.toml`` and
``scripts/own_checks.py``. It is the first run through scan, the clock tree, routing and GDS. It
was made to find and list every miss, and it does not close.

Placement and scan
==================

Synthesis gives 76,748 cells. Placement on the designed floorplan (core 130.25 x 156.06 um,
aspect 1.198, 54.3% at start) ends at +50.1 ps of setup slack at SS with ideal clocks, and
``flow/scan_insert.tcl`` then swaps 9,515 flops for their SDFH twins and stitches 24 chains of
372 to 407 flops:

::

    [INFO FLW-0945] 24 scan chains of 372 to 407 flops.
    [INFO FLW-0946] 0 grouped standard cells lie outside their region.
    [INFO FLW-0947] Legalization moved 16235 of 78566 cells: 9055.0 um in all, 526.1 um of it flops, 21.49 um at most.
    [INFO FLW-0948] Cell area 9468.8 um2 before scan and 10211.8 um2 after (+7.8%).

``scripts/scan_shift_sim.py`` on the placed netlist: ``SCAN SHIFT PASS: 24 chains, 9515 flops,
830 shift cycles`` (147 s). ``scripts/check_floorplan.py`` on the placed database: 1,516 passed,
0 failed, SLVT 17.6% of 78,682 cells.

The worst placed paths run from the quasi-static parameter shadows (``u_params/params``) to the
read queue's per-entry ACT and PRE candidates, +50.1 ps; run p4 had +111.1 ps on the same paths
before scan. The scan muxes and the new synthesis take the difference.

Clock tree
==========

The region trunks keep the schedulers apart (``core_clk split at clknet_0_core_clk PASS, 0 cells
drive registers of both schedulers``). Insertion delay per region after the tree, with placement
parasitics and wires estimated on M5 (``cts_clock.txt``):

==================  =========  ===========  =========  ===========
core_clk insertion  slow mean  slow spread  fast mean  fast spread
==================  =========  ===========  =========  ===========
A                   385.2 ps   68.7 ps      228.2 ps   40.6 ps
B                   388.9 ps   83.8 ps      230.1 ps   54.3 ps
shared              405.8 ps   26.5 ps      244.0 ps   15.7 ps
ring_clk            210.8 ps   22.0 ps      118.0 ps   13.2 ps
==================  =========  ===========  =========  ===========

Each payload macro hangs on its own BUFx4, on the tap of its trunk chosen by measured arrival
(three passes); the macros' clocks arrive 18 to 59 ps before their region's mean at SS, against a
target of 40 ps, where run c1 had them 20 to 76 ps late.

Hold repair after the tree started at -68.3 ps (TNS -20.8 ns, 7,213 endpoints, with the 20 ps
margin) and inserted 10,753 hold buffers (+6.6% of cell area). 9,287 of them, on 6,288 paths, sit
between a flop's QN and the next flop's SI: the chains are stitched in placement order before the
tree exists, so neighbours in a chain often hang on leaves up to 80 ps apart. After repair the
slack is +12.5 ps setup at SS and +17.5 ps hold at FF; the block has 87,622 cells, taps excluded.

Global routing
==============

The first global route ended in GRT-0116 after 30 extra iterations:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              473898        272998           57.61%             1 /  0 / 16
    M3              672686        350559           52.11%             0 /  2 / 36
    M4              515718        277591           53.83%             3 /  0 / 45
    M5              504543        144912           28.72%             1 /  3 / 19
    M6              337330        132402           39.25%             2 /  1 / 121
    M7              340708         29991            8.80%             0 /  2 / 24
    Total          2844883       1208453           42.48%             7 /  8 / 261

Every overflowing edge lies in or beside B's payload macro pin channels (x 16 to 35 um, y 1 to
53 um), on the SRAM data nets and the buffers around them. The block as a whole uses 42% of its
routing.

The stage was repeated three more times to reach detailed routing:

- With ``-allow_congestion`` in GLOBAL_ROUTE_ARGS, the first route ended as before with 261
  edges, and the incremental reroute after repair_design then ran for more than 25 minutes
  without a line of output; it was stopped.
- With SKIP_INCREMENTAL_REPAIR = 1, the stage failed again in GRT-0116, in the incremental
  reroute around power recovery, which the flow's script calls without GLOBAL_ROUTE_ARGS.
  ``flow/grt_setup.tcl`` then wrapped global_route so that every call allows congestion.
- That attempt failed in EST-0005: the incremental reroute, ended with congestion, left no routes
  for the parasitics estimate. With repair skipped and no power recovery nothing changes
  between the two incremental calls, so the wrapper now leaves them out.

The repair made after the tree therefore stands unchanged into detailed routing. The fifth
attempt, with antenna repair skipped as well (the kit has no antenna rules, and that pass after a
congested route also left no routes), ended with its database after 27 minutes, of which pin
access took 11 and the route 13.

Timing on global-route parasitics (``grt_clock.txt``), before any repair at this stage:

=============  ==========  ==========  =========  =========
Corner         Setup WNS   Setup TNS   Hold WNS   Hold TNS
=============  ==========  ==========  =========  =========
slow           -308.3 ps   -29.9 ns    -194.9 ps  -9.9 ns
fast           +145.5 ps   0           -144.0 ps  -7.6 ns
=============  ==========  ==========  =========  =========

==================  =========  ===========  =========  ===========
core_clk insertion  slow mean  slow spread  fast mean  fast spread
==================  =========  ===========  =========  ===========
A                   401.1 ps   92.0 ps      239.2 ps   51.5 ps
B                   411.9 ps   300.6 ps     245.5 ps   225.4 ps
shared              421.2 ps   24.7 ps      254.8 ps   21.7 ps
==================  =========  ===========  =========  ===========

B's spread is the cause of both misses. Its registers' clock reaches up to 664.7 ps at SS; the
worst hold paths end at ``u_sched_b/u_payload/read_payload[*]``, whose gated read clock
(``u_sched_b/u_payload/read_clock``) runs through the congested pin channels, where the router
dropped its non-default rule (GRT-0273). The macros' clocks lie 82 ps before to 94 ps after their
region's mean at SS.

The picture r1_congestion.png shows why: routing use is 80 to 100% over nearly all of the logic,
most of all west of the middle and around the macro stacks, while the east edge and the strip
stay under 50%. The placement density of 0.66 packs the logic westward, toward the macros and the
ports, and the 10,753 hold buffers and 9,515 scan muxes come on top.

Detailed routing and GDS
========================

Detailed routing started on 12 threads from that global route. Its first pass reported:

::

    Completing 70% with 24581 violations.
        elapsed time = 00:37:28, memory = 23304.75 (MB).
    Completing 80% with 33542 violations.
        elapsed time = 00:42:00, memory = 25571.99 (MB).

The run was stopped there. With some 40,000 violations after the first pass, the repair passes
would take hours, and the routed timing would carry the -308 ps and -195 ps of the global route
in any case. Run r1 therefore has no routed database and no GDS, and no full sign-off run was
made on it; the next run starts from the placement fixes below.

Sign-off
========

No full run. What was judged:

Before the layout was finished, ``signoff run --only`` judged the logic on the scanned
placement and on the synthesized netlist. structure passes with the 68 DFI outputs that the
command encoding holds constant listed; crossings passes with the two resets, the throttle and
handshake synchronizers, the qualified update stages and log fields; equiv and gatesim pass. rtl
first failed on 12 registers of ``u_bank.bank_act``, which synthesis had folded into two wide
memory words with other names; with the timers a packed array (commit 3049df0) rtl and equiv
pass on the synthesized netlist, 320 of 30,280 compare points resting on random cycles.

Fixes for the next run
======================

- Stitch the chains after the tree, leaf by leaf, so that neighbours in a chain share a clock
  leaf: most of the 9,287 SI hold buffers would go, and with them much of the congestion.
- Soft placement blockages over the payload macro pin channels, so the placer leaves their
  tracks to the SRAM nets, and a lower placement density, so the logic spreads east into the
  tracks that r1 left unused.
- Route the clock trunks and the payload read and write clocks with their non-default rule on
  the upper layers, so a congested channel cannot stretch them.
- With the overflow gone, take -allow_congestion and SKIP_INCREMENTAL_REPAIR out again, so that
  setup and hold are repaired on global-route parasitics before detailed routing.
