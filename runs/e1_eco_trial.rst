=========================================================
Run e1: Cap ECO Trial on the Global-Route Database of r13
=========================================================

The revision 2 ECO (flow/eco_cap.tcl with scripts/eco_cap_patch.py) was run on a copy of run r13's
global-route database, with ``ECO_START=5_1_grt.odb`` on 3 threads, from commit 68281d0. The
revision 2 netlist is the patched copy's synthesis with the base settings. Equivalence and frozen
were judged by ``signoff run --only equiv,frozen`` with a trial configuration that names this
database, since the ECO's own configuration names the routed base.

Equivalence
===========

The first trials of the patch left parity registers undecided in sign-off's equivalence check.
The check matches the two netlists by their inner nodes, and the patch had kept the start's parity
trees where revision 2's synthesis had only reshaped them, or had folded the new terms into the
old tree by one XOR gate. Two parity trees of one function but different shapes share no inner
node, so the proof gives up on them:

=====================================================  ==========  ==========================
Patch                                                  Registers   Equivalence
                                                       patched
=====================================================  ==========  ==========================
Parity folds on (commit ba49b64)                       132         70 undecided
Parity folds off                                       132         58 undecided
Reshaped parity cones copied, macro inputs included    214         1 undecided (a corrected
                                                                   payload bit behind them)
Reshaped parity cones of registers copied              202         pass
=====================================================  ==========  ==========================

The undecided registers were the 32 signature bits and 3 of the 8 decode syndrome bits of each
scheduler. The patch now takes revision 2's whole cone for a register whose cone is a parity of six
or more leaves and whose structure changed, and removes the start gates that then drive nothing.
The macro inputs (the payload check bits) keep their start logic, which the proof matches.

ECO stage
=========

The figures of the stage are given below from its log and its slack reports, which use placement
estimates of the wires. The design's worst setup stays at the start's -3.3 ps.

::

    [INFO FLW-1003] ECO PATCH: 72 new flops, 202 registers patched (70 of them unchanged parity cones), 8853 gates added, 7628 gates removed, 6069 nets reused
    [INFO FLW-1024] Repair pass 1 ends legalized at -73.8 ps worst setup.
    [INFO FLW-1024] Repair pass 2 ends legalized at -3.3 ps worst setup.
    [INFO FLW-1013] 21 existing cells moved, of at most 300.
    [INFO FLW-1019] ECO written as .../rev2_grt2/5_1_grt.odb in 2622 s.

==========================  ==========  ==========
Endpoints                   Start       After ECO
==========================  ==========  ==========
A read eligibility          +39.9 ps    +0.0 ps
B read eligibility          +44.9 ps    +0.2 ps
A pick grant                +33.8 ps    +7.4 ps
B pick grant                +23.1 ps    +8.9 ps
A bank state                +40.4 ps    +16.9 ps
B bank state                +28.4 ps    +28.4 ps
Worst setup                 -3.3 ps     -3.3 ps
Worst hold                  -12.2 ps    -12.0 ps
==========================  ==========  ==========

The cap's term takes about 40 ps of the read eligibility paths, which is the reserve that
specification 7.5 keeps for it, and repair stops at 0 ps because the stage repairs with no setup
margin. Sign-off's frozen check passed (7 of 7 items, with the five patched modules excepted) and
its equivalence check passed (6 of 6 items):

::

    PASS  frozen       7 of 7 items passed, 54 s
            note: placement: frozen.except allows 7649 changes
            note: clock_tree: frozen.except allows 72 changes
    PASS  equiv        6 of 6 items passed, 168 s

Not run
=======

The trial database has no detailed routes, so the incremental routing of the stage, its finish
and every layout and timing check of sign-off were not run on it. The shift simulation of the
trial's netlist (written from its database) with the patched chain list passed:

::

    SCAN SHIFT PASS: 24 chains, 9717 flops, 844 shift cycles
