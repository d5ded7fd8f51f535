=========================================================
Run p12: The test command on a clean checkout of 751b30e
=========================================================

Run p12 is ``.ci/run`` (``make ci``) in a clean clone of commit 751b30e, with an empty HOME and an
empty build folder, at a lower priority (nice 5) beside the detailed routing of run r15. Commit
751b30e runs the layout stream (flow to placement with scan, the own checks' probes, the early
sign-off) and the RTL stream (function, fault injection, four-state check) as two make runs side
by side. The run took 1,350 s (22.5 minutes) and passed; the RTL stream had ended while the
layout stream was still placing:

::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 21 s
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 227 s
    FAULT INJECTION PASS
    four_state_sim: PASS, no control output unknown from core cycle 6 and ring edge 4 to core cycle 2600
    outline: die 132.432 x 158.486 um (20988.6 um2), core 130.25 x 156.06 um, aspect 1.198, utilization 55.8% at start and 58.3% placed
    threshold flavours: 25751 LVT, 41867 RVT, 14969 SLVT of 82587 cells (SLVT 18.1%)
    1519 passed, 0 failed
    PROBES PASS
    PASS  placement    2 of 2 items passed, 13 s
    PASS  constrained  19 of 19 items passed, 82 s
    PASS  sdc          21 of 21 items passed, 82 s
    PASS  exceptions   3 of 3 items passed, 82 s
    layout stream exit 0, RTL stream exit 0

Its 3_place.odb is byte-identical to run r13's (md5 233a06dd42a082a71d26cf9ba28efe37). Run p11,
the same command on commit 510ad47, which ran both streams under ``make -j 2``, failed in the
flow's floorplan step: the flow's makefile asked for ``2_1_floorplan.sdc`` before the floorplan
had written it. Run p10 (serial, commit d9371c1) took 1,927 s beside a route. The lock check is
not applicable in a clone without the lock's folder.
