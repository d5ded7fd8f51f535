=====================================================================
Run r26: The Hand-off Layout from a Clean Checkout, and its Sign-off
=====================================================================

Run r26 is ``make signoff SIGNOFF_OUT=build/signoff/r26`` from commit ae81adb on an empty build
folder, 10:00 to 14:17 UTC for the base revision, followed by revision 2's steps. Stages up to
global routing ran on 8 threads, the detailed routes and the finish stages on 14 (12 for the
routed repair's finish), the sign-off run at ``-j 8``; CI run p29 ran beside the placement and the
clock tree.

Cause and fix
=============

Run r25's hand-off variant closure read setup -67.9 ps at SS and hold -0.4 ps at FF in sign-off.
Its second repair pass had estimated +10.9 ps: threshold voltage swaps on loads of four long nets
of B's bank state path had put those nets on placement estimates. Commit 9ac0ccc keeps the wires
of a cell whose threshold voltage alone changes, reads the sign-off wires again after repair and
after each legalization, and scales the estimates of long changed nets more. Commit ae81adb puts
that scale on the slow corner only. At the fast corner the scaled estimate read a changed net
slower than its route, so hold repair saw it optimistic: trial t25 repaired hold to +5.2 ps and
routed to +0.5 ps. The fast corner now keeps the kit's wire RC, which reads below the extracted
wires for most nets.

Base flow
=========

The base flow repeats run r24's figures exactly (same RTL, settings and thread counts): the tree
at +0.8 ps setup and +10.5 ps hold, global routing with 0 overflow and -6.4 ps (B's bank state
group +24.9 ps), the base route stopped after pass 3 with 738 violations, and the finish report
at -67.1 ps (TNS -6.69 ns) and hold -15.2 ps. It took 1 hour 38 minutes to GDS:

===================  =======  ============================================
Stage                Minutes  Note
===================  =======  ============================================
Synthesis            4
Floorplan            2
Placement with scan  15
Clock tree           14
Global routing       27
Detailed routing     27       41,230, 10,259, 8,954, 738 violations
Finish and GDS       9
===================  =======  ============================================

Routed repair
=============

The passes' own view before routing, and the sign-off command's extraction of the routed result:

======================================  =================  =================
Figure                                  closure_1          closure
======================================  =================  =================
Start on sign-off's parasitics          -67.1 ps, -15.2    -14.6 ps, -1.2
Rounds                                  3                  1
Nets changed and routed again           1,403              105
View before routing (setup, hold)       +10.4 ps, +5.0     +10.2 ps, +5.1
Routed, on sign-off's parasitics        -14.6 ps, -1.2     +9.4 ps, +5.1
Detailed route                          2 starts, 27 min   1 start, 11 min
Repair and global route                 51 min             21 min
======================================  =================  =================

Slack is setup at SS and hold at FF, in ps. The first pass read 25.0 ps of setup and 6.2 ps of
hold below its view once routed (r25's first pass: 75.5 ps of setup). The second pass changed
105 nets and its route kept its view's setup within 0.8 ps and its hold exactly. The first pass's
route stopped once with DRT-1231 on ``u_sched_a/u_payload/_2105_/A`` (as in r24 and r25), lost
that cell's three nets' wires and routed clean in its second start. Its legalization found no
free site in round 2 for 13 cells, then 2, and freed 800 and then 3,460 existing cells within 5
and 20 um. Right after the first legalization its hold read -43.0 ps on the changed nets'
estimates, and the rounds repaired it.

Full sign-off of closure
========================

``make signoff`` ran the views, the own checks (all pass: floorplan after placement, tree and
routing, scan shift of 24 chains and 9,729 flops, four-state, power-up, fault-detection bound) and
``signoff run signoff/sched_pair.toml -D variant=closure -j 8 --out build/signoff/r26``. The run
gave SIGNOFF FAIL with 25 checks passing. Every timing and electrical item passed, and slack,
electrical and clocks failed only because signoff/pending still held their rows from run r25
("nothing fails under the pending row"). The committed abstract (``rebuilt``) and the recorded
figures (``record``) stayed open:

=========================  ==================================  ==================================
Item                       r25 closure                         r26 closure
=========================  ==================================  ==================================
Setup, SS                  -67.9 ps (191 endpoints)            +9.4 ps
Setup, TT and FF           +168.8 ps, +272.8 ps                +188.6 ps, +275.9 ps
Hold, SS, TT, FF           +7.3 ps, +8.1 ps, -0.4 ps           +5.7 ps, +8.4 ps, +5.1 ps
Slew, worst pin            0.326 ns at SS (1 pin over)         0.317 ns at SS (none over)
Clock-pin slew, TT         104.0 ps (14 pins over 60 ps)       50.1 ps (none over)
Port skew, SS              39.6 ps                             38.9 ps
IR drop                    1.27%                               1.27% (8.9 mV)
Power at TT                95.5 mW                             95.6 mW
Placed cells, utilization  85,635, 62.5%                       85,746, 62.5%
Wire                       797,546 um                          798,875 um
=========================  ==================================  ==================================

The worst setup path is B's pick grant valid into B's RAA request (``u_sched_b/u_pick/grant_valid``
to ``u_sched_b/u_rank/raa_request``). The worst hold at FF is A's decode stage
(``u_sched_a/u_decode/d1_data[124]`` to ``d2_wbptr[13]``). DRC has no marker beyond the 32,727 of
the stock rules, LVS, routing (0 violations), equivalence, gate-level simulation (24 of 24),
crossings, structure, bench, coverage and mutants pass. ``make final-paths FLOW_VARIANT=closure
ECO_SIGNOFF=build/signoff/r26`` gives the read eligibility endpoints +79.7 ps (A) and +50.2 ps
(B) of setup slack on the sign-off wires, above the 40 ps reserve.

After the run, ``make abstract FLOW_VARIANT=closure VIEWS_ABSTRACT=abstract/base`` renewed the
committed abstract from r26's views, signoff/pending lost every row, and ``signoff run
signoff/sched_pair.toml -D variant=closure -j 6 --record --out build/signoff/r26rec`` renewed
runs/signoff.csv. That run gave SIGNOFF PASS with 29 checks passing and the record written, not
compared. The same run without ``--record`` (``--out build/signoff/r26pass``) then gave SIGNOFF
PASS with 30 checks passing, the record among them.

Revision 2
==========

``make signoff`` went on to revision 2 and stopped in ``make eco-cap``: the ECO patch
(``scripts/eco_cap_patch.py``) imports pycosat, which the new machine lacked
(``ModuleNotFoundError``). requirements.txt now names the patch's packages. With pycosat
installed, ``make signoff-rev2`` ran again from 14:21 UTC. The ECO patched the closure database (72 new
flops, 8,930 cells added and 7,714 removed), and its three repair passes on placement estimates
ended legalized at -29.6, -17.2 and +0.6 ps of setup. The check after the passes then stopped
the stage at 15:02 UTC:

.. code-block:: text

   [INFO FLW-1024] Repair pass 3 ends legalized at +0.6 ps worst setup.
   [WARNING DPL-0005] Overlap check failed (29).
   [WARNING DPL-0011] Padding check failed (29).
   [ERROR DPL-0033] detailed placement checks failed.

The check names no cell. With commit 7f0925c the stage keeps the database when the check
fails, and ``make eco-cap`` ran again (15:04 to 15:43 UTC) to the same stop. ``check_placement
-verbose`` on that database names the cells: the twelve leaf buffers
``clkbuf_leaf_63_core_clk_shared_regs`` to ``clkbuf_leaf_74_core_clk_shared_regs`` all stand at
(5.94, 76.68) um, the south-west corner of the channel, on ``clkbuf_1_0__f_core_clk_shared``. The
other cells of the 29 were not examined. These are the leaves of the shared registers
that the routed repair's clock step moves out of region B's group, and that it keeps out of the
region hook only within its own session (``::group_exempt``). As read from the names and places,
not yet traced in the script, the region hook in the ECO's session moves them to the nearest
shared point while they are locked, so legalization leaves them stacked. Revision 2 has no routed
database and no sign-off on r26.

The ECO also times the routed closure on placement estimates with the kit's wire RC: its view
before the patch read +31.7 ps of setup and -15.7 ps of hold, where sign-off reads +9.4 ps and
+5.1 ps, so its changed nets can read faster than their routes in the same way as the routed
repair's did before commit 9ac0ccc.

Not checked
===========

The share of the hold gain that comes from the fast corner's kit RC (commit ae81adb) against
commit 9ac0ccc's changes was not measured by a separate run. The clock-pin slew at TT passes
although the routed repair has no step aimed at it; which change took the pin
``u_ingress/valid_a`` from 104.0 ps to below 50.1 ps was not traced. The layout picture is
runs/r26_closure.png.
