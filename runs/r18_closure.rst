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

From pass 7 on the route made no progress: every pass to pass 19 (23:45 UTC) left the same 1,776
violations with the same table by layer, on one worker, 2 to 7 minutes a pass:

=============  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Layer          M1   M2   V2  M3  V3  M4  V4  M5  V5  M6  V6  M7
=============  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Cut spacing    0    0    0   0   17  0   22  0   16  0   17  0
End of line    0    18   0   15  0   9   0   3   0   1   0   0
Metal spacing  365  665  0   83  0   20  0   12  0   5   0   1
Short          0    119  1   70  1   43  1   17  0   5   0   1
EOL keep-out   0    105  0   53  0   59  0   20  0   12  0   0
=============  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

In r14 and r16 the one DRT-1231 stop came in the first pass and the route then ran to no
violation; here the second stop came after two whole passes (its first pass then left 15,564
violations, against 13,789 in the start before). Which wires the stopped route had written back
to the database before the restart is not known. The repaired database passes ``check_placement`` with every
cell on the site grid, so the markers do not come from the legalization. Where the markers lie
is not read yet: the router writes them (``5_eco_drc.rpt``) only when it ends, after pass 64 at
this rate.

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

- Read the markers when the route ends (``5_eco_drc.rpt`` of the base variant's reports in the
  worktree's run), and route again from the stalled database with the wires of the nets at the
  markers destroyed, rather than repair again.
- On DRT-1231 the route starts again from its first pass; a stop late in the route costs its
  passes and, here, the convergence. Candidates: clear again the wires of every net that the
  repair changed before a restart, and look for pins without access points before the route
  (``pin_access``), so that their nets lose their wires before the first pass.
- Legalization frees 305 and 475 existing cells around the few cells that it cannot place, which
  adds their nets to the route; the cause of the unplaceable cells (a moved clock leaf of the
  ring, three wire buffers at the west edge) is not read yet.
