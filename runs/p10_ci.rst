========================================================
Run p10: The test command on a clean checkout of d9371c1
========================================================

Run p10 is ``.ci/run`` (``make ci``) in a clean clone of commit d9371c1, with an empty HOME and an
empty build folder, at a lower priority (nice 10) beside the routed repair of run r13. Commit
d9371c1 carries the SRAM model's fix for upsets in sign-off's gate-level netlist, which the
bench, the fault injection and the four-state check all read. The run took 1,927 s (32 minutes)
and passed:

::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 354 s
    FAULT INJECTION PASS
    four_state_sim: PASS, no control output unknown from core cycle 6 and ring edge 4 to core cycle 2600
    outline: die 132.432 x 158.486 um (20988.6 um2), core 130.25 x 156.06 um, aspect 1.198, utilization 55.8% at start and 58.3% placed
    threshold flavours: 25751 LVT, 41867 RVT, 14969 SLVT of 82587 cells (SLVT 18.1%)
    1519 passed, 0 failed
    PROBES PASS
    PASS  placement    2 of 2 items passed, 11 s
    PASS  constrained  19 of 19 items passed, 74 s
    PASS  sdc          21 of 21 items passed, 74 s
    PASS  exceptions   3 of 3 items passed, 74 s

Its 3_place.odb is byte-identical to run r13's (md5 233a06dd42a082a71d26cf9ba28efe37), so r13's
placement rebuilds from the committed files. Run p9, the same command on commit 5089a68 (the
Makefile's targets for both revisions), took 2,066 s (34 minutes) and passed with the same
results. The lock check is not applicable in a clone without the lock's folder.
