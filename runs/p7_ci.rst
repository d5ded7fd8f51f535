=====================================================
Run p7: The test command on a clean checkout of 5edd130
=====================================================

Run p7 is ``.ci/run`` (``make ci``) in a clean clone of commit 5edd130, which carries run r7's
settings (global placement step limit 1.02, scan enable buffers by tile, M7 at 5.4 um), with an
empty HOME and an empty build folder, beside run r7's clock tree and global routing. It took
3,071 s (51 minutes) and passed:

::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 310 s
    FAULT INJECTION PASS
    four_state_sim: PASS, no control output unknown from core cycle 6 and ring edge 4 to core cycle 2600
    outline: core 130.25 x 156.06 um, aspect 1.198, utilization 54.3% at start and 56.3% placed
    threshold flavours: 24335 LVT, 40534 RVT, 13885 SLVT of 78754 cells (SLVT 17.6%)
    regions: channel (11.124 75.060 131.328 83.160), height 8.10 um; strip 10.04 um
    1516 passed, 0 failed
    PROBES PASS
    PASS  placement    2 of 2 items passed, 19 s
    PASS  exceptions   3 of 3 items passed, 132 s
    PASS  constrained  19 of 19 items passed, 132 s
    PASS  sdc          21 of 21 items passed, 133 s

Its placement has 75,011 cells (taps excluded) and a placed setup WNS of -91.7 ps, as trial t4's
and run r7's, so r7's placement rebuilds from the committed files.
