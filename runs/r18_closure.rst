===================================================================
Run r18: Routed Repair with Split Clock Leaves on r17's Routed Base
===================================================================

Run r18 is the routed repair stage (``flow/route_eco.tcl``, ``flow/clock_eco.tcl``) on run r17's
routed base, which the build folder kept from the session before (every flow stage "kept" by its
content stamp), with the parasitics that ``signoff run --only parasitics`` extracted from it
again. It ran three times; only the third reached routing.

Tries
=====

===  ============================  ===========================================================
Try  Scripts                       End
===  ============================  ===========================================================
1    commit 01e4388 (make          stopped in the first post-legalization round: setup repair
     signoff, 19:41 UTC)           ended at its first move with GRT-0703 ("No segment was found
                                   in the routing that connects to the pin position")
2    commit c8b1040 (make          the incremental global route ended and restarted after each
     signoff, 20:11 UTC)           legalization; the first legalization's fallback then found
                                   no cell name (DPL-0035) in the run's log file, whose
                                   buffered output lagged behind, and stopped (FLW-0978)
3    c8b1040 with the rounds'      ran through to routing (variant ``closure_a``, below)
     setup repair and the restart
     taken out (``make route-eco
     ECO_VARIANT=closure_a`` in a
     separate worktree, 20:12 UTC)
===  ============================  ===========================================================

A fourth start, of commit f47e30f (messages captured with ``utl::teeString`` in place of the log
file), passed the first legalization's fallback and the first round's setup repair (+10.0 ps),
and stopped with GRT-0703 again at the second round's setup repair, after the second
legalization had taken setup back to -26.9 ps. Commit 085b161 therefore keeps the captured
messages and drops setup repair from the rounds; its route_eco.tcl differs from try 3's only in
how the legalizer's and the router's messages are read.

Repair (try 3)
==============

The stage's own summary, on sign-off's parasitics for every net that kept its wires and
placement estimates for the others, with the read eligibility endpoints held to the period less
40 ps (specification 7.5; the maximum delay is removed before the constraints are written):

======================================  ==========  ==========  =====================
Step                                    Setup       Hold        Slew violations
======================================  ==========  ==========  =====================
Before (sign-off's parasitics)          -85.9 ps    -2.3 ps     683 pins
Clock subtree re-placed, leaves moved   -85.9 ps    -18.0 ps    683 pins
Slew, setup and hold repaired           +10.1 ps    +5.0 ps     2 pins
Legalized, changed nets estimated       -10.2 ps    -8.5 ps     2 pins
Round 1 (slew, hold), legalized         -26.9 ps    +5.4 ps     1 pin
Rounds 2 and 3, legalized               -26.9 ps    +5.4 ps     1 pin
======================================  ==========  ==========  =====================

The clock step re-placed B's issue record subtree (root 77.3 um from its gate, 105 registers,
mean arrival 477.8 ps; re-placed with 4 delay buffers 406.9 ps against the region's 416.3 ps),
moved 25 leaf buffers to their registers (the shared registers' leaves 60 to 79 stood 22 to 80 um
away, with clock pins up to 72 ps at SS), and split three leaves whose registers spread over
87 to 123 um with clock pins up to 121 ps at SS (two of the ring's log clock leaves and one ring
register leaf, 8 copies). The first legalization could not place the moved ring register leaf
and freed 305 cells within 5 um of it; the first round's slew repair added three wire buffers
(wire11021, wire11031, wire11032, at the west edge) that the second legalization could not place,
and it freed 475 cells. The setup figure after legalization is that of the read eligibility
endpoint ``u_sched_b/u_rank/raa_allowed[13]`` under the 40 ps reserve. 974 nets lost their wires.

The repaired netlist (``5_eco_repaired.odb``) passes sign-off's gate-level simulation (24 of 24)
and equivalence (``signoff run --only gatesim,equiv -D stage=5_eco_repaired``).

Incremental routing
===================

974 nets lost their wires. Detailed routing stopped with DRT-1231 in its first pass (10 nets of
the named cells lost their wires) and again in its third (5 more), and started again from its
first pass each time. The cells that DRT-1231 named (``u_sched_b/u_bank/g_row[27].row_q[3]``,
``u_sched_a/u_write_queue/g_age_row[1].g_age[9].first_older``,
``u_sched_b/u_payload/read_payload[15]``) and every cell within 1 um of them stand where the
routed base put them, with the same cells, so the missing access points do not come from the
repair's placement. Violations after each pass of the last start:

====  =====  =====  =====  =====  =====  =====  =====  ===========
Pass  0      1      2      3      4      5      6      7 to 19
====  =====  =====  =====  =====  =====  =====  =====  ===========
Left  15564  3893   3419   1889   1830   1804   1797   1776 each
====  =====  =====  =====  =====  =====  =====  =====  ===========

From pass 7 on the route made almost no progress: passes 7 to 63 left 1,776 violations each, on
one worker, 2 to 7 minutes a pass, and pass 64, the router's last, ended at 00:01 UTC with 1,775:

=============  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Layer          M1   M2   V2  M3  V3  M4  V4  M5  V5  M6  V6  M7
=============  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Cut spacing    0    0    0   0   17  0   22  0   16  0   17  0
End of line    0    18   0   15  0   9   0   3   0   1   0   0
Metal spacing  365  665  0   83  0   20  0   12  0   5   0   1
Short          0    119  1   70  1   43  1   17  0   5   0   1
EOL keep-out   0    105  0   53  0   59  0   20  0   12  0   0
=============  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

(the table of pass 9; pass 64 differs by one marker). In r14 and r16 the one DRT-1231 stop came in
the first pass and the route then ran to no violation; here the second stop came after two whole
passes (its first pass then left 15,564 violations, against 13,789 in the start before). Which
wires the stopped route had written back to the database before the restart is not known. The
repaired database passes ``check_placement`` with every cell on the site grid.

The router's marker file (``5_eco_drc.rpt``), read with a short script: 864 of the markers'
sources are VDD or VSS, nearly all metal spacing on M1 (295) and M2 (468) between a clock net and
a supply rail, for example ``clknet_0_u_sched_a/u_decode/d1_clock`` and the queue entry clocks
(``g_entry[1].entry_clock``) against VDD; 56 marker sources are clock gate cells of the bank rows
and the queue entries. The markers gather in two areas of about 40 x 10 um, x 40 to 80 um at
y 50 to 60 um (region B, 290 markers) and x 60 to 80 um at y 100 to 110 um (region A, 195). Why the
repair's route reached those gated clock nets (a freed clock gate or buffer that legalization
moved, or a DRT-1231 clearance) is not read yet.

Finish and partial sign-off
===========================

The stage's finish step (``do-finish``) stopped in the final report with STA-1670: the SPEF that
it wrote named the split leaves' copies and nets with the leaf's escape backslash
(``clknet_split_1_clkbuf_2_2__f_u_ring\_log_clk``), which its reader rejects. Commit 60c702e
removes the backslash from those names. For this record only, the 12 names were renamed in the
variant's ``5_route.odb`` by a one-off script (no other change), the finish step ran again, and
sign-off ran the checks that need no GDS (``signoff run --only
parasitics,slack,clocks,electrical,gatesim,routing -D variant=closure_a``, folder
``build/signoff/r18``). DRC, LVS and the rest were not run. Figures:

- Gate-level simulation: 24 of 24 on the final netlist.
- Routing: passes (6 of 6), although the router left 1,775 markers; DRC was not run.
- Setup at SS: -114.5 ps on 614 of 20,102 endpoints (TNS -16.72 ns), worst from
  ``u_ring/params_ring[128]`` to ``u_sched_b/u_rank/raa_request``; the RAA permission bits
  ``u_sched_b/u_rank/raa_allowed[13]`` (-93.0 ps), B's pick grant to the write queue's hit
  (-102.4 ps) and A's bank select to ``bank_pre`` (-77.8 ps) follow. The repair's estimate for
  ``raa_allowed[13]`` was -26.9 ps under the 40 ps reserve, that is about +13 ps against the
  period: the routed, extracted wires of those long nets from the ring in the west strip to
  region B read about 100 ps slower than the estimates that repair used.
- Hold at FF: -10.4 ps on 4 endpoints, from ``u_sched_a/u_issue/issue_tid[28]`` to
  ``u_compare/record_a_first[99]`` (r16: -13.9 ps on the same kind of path).
- Clocks: port skew passes, 48.4 ps at SS against 55.6 ps (r17's base: 61.7 ps, failed, under B's
  issue record gate, which the clock step re-placed); clock-pin slew at TT fails on 115
  of 9,645 pins (r17's base: 136), worst 112.0 ps at ``u_compare/compare_count[17]/CLK`` (r16's
  worst pin as well).
- Electrical: slew over 0.32 ns on 86 pins at SS (r17's base: 683 before repair), worst 0.540 ns
  at ``u_compare/load_slew11009/A`` and 0.508 ns at ``output993/A``.
- Parasitics: pass.

.. image:: r18_final.png
   :width: 350

*r18's final database with its signal wires (``flow/picture.tcl`` with PICTURE_ROUTES = 1,
reduced to 700 pixels wide with ImageMagick's convert): region A north, region B south, the
comparator's channel between them, the shared strip along the west edge.*

``flow/clock_slew_report.tcl`` on this folder warned STA-1648 for escaped instance names such as
``clkbuf_4_12__f_u_sched_b/u_decode/d1_clock``: its SPEF reading does not find the instances
whose names hold an escaped slash, which explains why it counted fewer pins than sign-off on r17
(the pins under B's issue record gate). It is not fixed yet.

Gate-level question of run r16
==============================

Run r16's final netlist failed gate-level simulation at the SRAM model's same-row assertion,
while every repaired netlist since passes. The repair stage's own finish steps (filler placement
and ``global_connect``) and then the flow's finish stage (``do-finish``: density fill, final
report, ``6_final.odb``) were run on r17's repaired database (``5_eco_repaired.odb``, without
routing, in a scratch variant); sign-off's gate-level simulation passed on both results (24 of
24, ``-D stage=5_filled`` and ``-D stage=6_final``). Detailed routing changes no cell or
connection, so none of the stages after repair that could be run again explains r16's failure;
r16's own repaired netlist no longer exists (its build folder was lost), and the failure is not
reproduced.

Next
====

- Route again from r18's stalled database (variant ``closure_a`` under build/, with the one-off
  rename) with the wires of the nets at the markers destroyed, and find why the repair's route
  reached the gated clock nets, rather than repair again from the base.
- A second repair on r18's own extracted parasitics would see the routed delay of the nets that
  the first one changed, whose estimates read about 100 ps fast on the ring-to-B paths.
- On DRT-1231 the route starts again from its first pass; a stop late in the route costs its
  passes and, here, the convergence. Candidates: clear again the wires of every net that the
  repair changed before a restart, and look for pins without access points before the route
  (``pin_access``), so that their nets lose their wires before the first pass.
- Legalization frees 305 and 475 existing cells around the few cells that it cannot place, which
  adds their nets to the route; the cause of the unplaceable cells (a moved clock leaf of the
  ring, three wire buffers at the west edge) is not read yet.
