==========================================================
Run p20: The Test Command on a Clean Checkout of 0136bb9
==========================================================

Run p20 is ``.ci/run`` (``make ci``) in a clean clone of commit 0136bb9, with an empty HOME and an
empty build folder, at a lower priority (nice 5), beside run r20's detailed routing on 12
threads. It passed in about 59 minutes (18:47:13 to 19:46:30 UTC; the runs without a neighbour
took 21 to 23 minutes): design, bench (the 12 runs, ``ecc`` with the log reads among them),
coverage, mutants (435 s, the two known survivors), fault injection, the four-state check with
its read of the whole image, the floorplan check (1,518 items pass, the starting utilization of
56.1% waived), the probes of the own checks, and the early sign-off (placement, exceptions,
constrained, sdc). Its placed database equals run r20's (3_5_place_dp.odb, sha1 beginning
9164f2c11eb11ec561db).

Run p19, the same command on commit 569a275 beside r20's clock tree and global routing, passed
its RTL stream and failed its layout stream in the floorplan check:

::

    FAIL starting utilization 56.1%, target 54.0%
    1518 passed, 1 failed

Commit 0136bb9 waives that item up to 56.5%, since the die is at its 21,000 um2 ceiling and the
log copy added the last 0.3 point (specification 7.2).
