=====================================================
Run p5: The test command on a clean checkout
=====================================================

Run p5 is ``.ci/run`` (``make ci``) in a clean clone of commit 6c4a7a4 with an empty HOME and an
empty build folder, beside run r1's detailed routing for its first 40 minutes. It took 51
minutes and passed:

::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAULT INJECTION PASS
    four_state_sim: PASS, no control output unknown from core cycle 6 and ring edge 4 to core cycle 2600
    1516 passed, 0 failed                         (check_floorplan.py on the placed database)
    PROBES PASS                                   (five bad inputs, each rejected)
    PASS  placement, constrained, exceptions, sdc (signoff --early on the placed database)

Its placement with scan:

::

    core             130.25 x 156.06 um (20327 um2)
    cells            74762 (taps excluded)
    cell area        10226 um2, macros 1226 um2
    flavours         LVT 27.7%, RVT 53.7%, SLVT 18.6%
    setup WNS        85.6 ps
    [INFO FLW-0947] Legalization moved 16070 of 78391 cells: 8098.1 um in all, 544.2 um of it flops, 20.03 um at most.

Synthesis and the floorplan equal run r1's (the same database hashes up to pin placement), but
global placement differs from the first step that times the design (3_3_place_gp). Between the
two, func.sdc gave the ring chain's scan ports 0.555 ns outside in place of 10 ns; the ports are
not connected before scan insertion, and whether that change or something else moves the
timing-driven placement was not found. Run r1's placement (+50.1 ps) therefore cannot be rebuilt
from the current commit; a rebuild gives this one.
