==========================================================
Run p14: The test command on a clean checkout of 20ebe53
==========================================================

Run p14 is ``.ci/run`` (``make ci``) in a clean clone of commit 20ebe53, with an empty HOME and an
empty build folder, at a lower priority (nice 5) beside the second and third detailed routing
passes of run r17 (12 threads) and a gate-level simulation on three. It passed in 2,017 s
(33.6 minutes, 15:07:19 to 15:40:56 UTC); the machine was fully loaded throughout, so the time
says little about the command alone (p12: 22.5 minutes beside a route's tail):

::

    1519 passed, 0 failed
    PROBES PASS
    PASS  placement    2 of 2 items passed, 14 s
    PASS  constrained  19 of 19 items passed, 87 s
    PASS  exceptions   3 of 3 items passed, 88 s
    PASS  sdc          21 of 21 items passed, 88 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 414 s
    FAULT INJECTION PASS
    four_state_sim: PASS, no control output unknown from core cycle 6 and ring edge 4 to core cycle 2600
    layout stream exit 0, RTL stream exit 0

Its 3_place.odb is byte-identical to run r13's (md5 233a06dd42a082a71d26cf9ba28efe37). The lock
check is not applicable in a clone without the lock's folder.
