==============================================================
Run r17: make signoff from a Clean Checkout on a New Machine
==============================================================

Run r17 is ``make signoff`` in a new checkout of commit 6410b65 with an empty build folder, on a
new machine of the same kind (15 cores, 47 GB), started at 13:41:51 UTC. Every stage ran from
synthesis. The routed repair stage, which make reaches after the base route, took the scripts
that were committed when it started, those of commit 8807c38.

Stages
======

Times are those of the flow's logs (8 threads to global routing, 12 for detailed routing):

===========================  ==========  ===========================================
Stage                        Ended       Took
===========================  ==========  ===========================================
Synthesis                    13:45:23    3.5 minutes
Floorplan                    13:46:59    1.6 minutes
Placement with scan          13:59:21    12.4 minutes, reports included
Clock tree                   14:10:44    11.4 minutes, reports included
Global routing               14:29:37    18.9 minutes
Detailed routing             17:31:15    3 hours 1 minute (peak 32.1 GB)
Fill, final report, GDS      17:39       8 minutes
Sign-off's extraction        17:42       161 s (``signoff run --only parasitics``)
Routed repair, to routing    17:54       12 minutes
Incremental routing          stopped     18:18, in its first pass (see below)
===========================  ==========  ===========================================

The placed database is byte-identical to run r13's (md5 233a06dd42a082a71d26cf9ba28efe37), so the
flow repeats exactly at its fixed thread counts on the new machine. Detailed routing repeated
r13's counts pass by pass (44,460 after pass 0, 11,067, 10,254, 1,086, 384, 184, 105, 20, then 5
through the guide-tile passes 8 to 10, and none after the stubborn-tile pass 11), 49 minutes faster
than r13 on this machine. The flow's final report gives r13's figures again: setup -85.89 ps on
775 endpoints (TNS -20.99 ns) on the flow's own extraction, no hold violation.

Routed repair
=============

The routed repair of commit 8807c38 (placement estimates for the nets without extracted wires,
sign-off's parasitics for the rest) ran on the routed base with the extraction above. Its
summary, worst setup under the read eligibility reserve:

=======================================  ==========  ==========  ===========
Step                                     Setup       Hold        Slew pins
=======================================  ==========  ==========  ===========
Read (r17 base, as extracted)            -85.9 ps    -2.3 ps     683
Clock subtree re-placed, 26 leaves       -85.9 ps    -18.0 ps    683
Slew, setup and hold repaired            +10.1 ps    +5.0 ps     2
Legalized, changed nets estimated        -10.2 ps    -4.5 ps     2
Slew and hold repaired again             -10.2 ps    +5.4 ps     1
Legalized again, changed nets estimated  -26.9 ps    +5.4 ps     1
=======================================  ==========  ==========  ===========

Slew repair inserted 74 buffers on 69 nets, hold repair 54 buffers, the second round 132 buffers
on 105 nets and 11 hold buffers. The second legalization could not place four new cells with
every other cell locked (DPL-0036); the stage freed the 478 existing cells within 5 um of them
and legalized again. After it the read eligibility groups stood at +26.4 ps (A) and +15.9 ps (B)
under the reserve, about +66 ps and +56 ps against the period; the pick groups at +10.1 and
+10.3 ps, the bank groups at +11.8 and +11.3 ps. The -26.9 ps lies outside the named groups, on
a path that the second legalization moved and that no setup repair followed; commit 778e6c8
repeats the round with setup repair until it holds. 973 nets lost their wires.

The gate-level simulation and equivalence on the repaired netlist (``make route-eco-logic``, on
``5_eco_repaired.odb``) ran while the incremental route ran, and both pass: 24 of 24 runs, every
start, and equivalence with scan_en at 0. On the clock tree's database, the repair steps of
commit 154a25f (r16's) were run one after another with the database saved after each; the
gate-level simulation passes on the one before the clock step, the one after hold repair (all
steps of the first round) and the one after the second slew repair with its legalization, and
both checks pass on the whole stage of commit 20ebe53 run to its routing. The saves after the
clock step, slew repair and setup repair alone were not simulated. Run r16's failing final
netlist therefore did not come from the repair steps as such, as far as these runs show; what lies between the repaired netlist and the final
one (incremental routing with its DRT-1231 restarts, fill, supply connection and the finish
stage) is where to look, with r17's own final netlist once it exists.

The stop
========

The incremental detailed route had started at 17:55 (4,769 violations at 40% of its first pass)
when a command meant to stop the trial of the repair stage on the clock tree's database also
matched this run's repair session and stopped it at 18:18. ``make signoff`` went on to the views,
which failed for lack of the closure's GDS, and was then stopped. The routed repair could not
have ended inside this session in any case (about two to three hours of incremental routing,
then finish, views and the full sign-off), and the session ends all runs when it stops. The next
session resumes ``make signoff`` on the kept build folder: every flow stage of the base variant
is kept by its stamp, and the routed repair runs again from its start, with commit 778e6c8.

Clock-pin slew of the routed base
=================================

``signoff run --only clocks -D variant=base`` on r17's routed base (r13's database) is OPEN: 136 of
9,645 flop clock pins over 60 ps at TT, worst 143.45 ps at
``u_sched_b/u_issue/issue_tid[34]/CLK`` below B's issue record gate, and port skew 61.7 ps against
55.6 ps, both as r13. ``flow/clock_slew_report.tcl`` on that run's folder groups the pins over the
limit by their driver (it counts 108 flop pins, not 136: it does not see the pins under B's issue
record gate that sign-off names worst, which the repair stage re-places, and that difference is
not explained). All 108 hang below ten leaf buffers of the shared registers (``clkbuf_leaf_63`` to
``_78``), up to 79.2 ps, whose inputs stand at 21 to 25 ps: each drives 11 to 14 registers spread
over a column of the west strip 4 to 12 um wide and 40 to 80 um tall, from a place at the
column's south end. The slew comes from the length of the leaf nets, not from the leaves' inputs.
Moving a leaf to its registers' mean place (commit 5e59d52) halves the longest branch but
stretches the net above, which feeds all of these leaves from the strip's south part; in run r16
the count rose from r14's 88 to 135. Splitting each such leaf into copies that each drive the
registers within about 20 um is the fix that the data point to; it is not written yet.
