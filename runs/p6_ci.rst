=====================================================
Run p6: The test command on a clean checkout of 9c0b99f
=====================================================

Run p6 is ``.ci/run`` (``make ci``) in a clean clone of commit 9c0b99f with an empty HOME and an
empty build folder, beside run r2's detailed routing (at a lower priority). It took 2,926 s
(49 minutes) and passed:

::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 637 s
    FAULT INJECTION PASS
    four_state_sim: PASS, no control output unknown from core cycle 6 and ring edge 4 to core cycle 2600
    outline: core 130.25 x 156.06 um, aspect 1.198, utilization 54.3% at start and 56.3% placed
    threshold flavours: 24465 LVT, 40143 RVT, 13884 SLVT of 78492 cells (SLVT 17.7%)
    regions: channel (11.124 75.060 131.328 83.160), height 8.10 um; strip 10.04 um
    1516 passed, 0 failed
    PROBES PASS
    PASS  placement    2 of 2 items passed, 26 s
    PASS  exceptions   3 of 3 items passed, 138 s
    PASS  constrained  19 of 19 items passed, 138 s
    PASS  sdc          21 of 21 items passed, 139 s

Its placement has the same 74,749 cells (taps excluded) as run r2's, which was built from commit
3622837 with the same flow inputs up to placement: the placement with the soft pin-channel
blockages and density 0.60 rebuilds from the committed files. The cell count of
check_floorplan.py (78,492) includes the 3,743 taps that place_summary leaves out; the SLVT
share is 17.7% by that count and 18.6% without the taps.
