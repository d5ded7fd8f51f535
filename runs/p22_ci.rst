==========================================================
Run p22: The Test Command on a Clean Checkout of eb53652
==========================================================

Run p22 is ``.ci/run`` (``make ci``) in a clean clone of commit eb53652, with an empty HOME and an
empty build folder, at a lower priority (nice 5), beside run r20's detailed routing on 12
threads. It passed in 61 minutes (23:24:52 to 00:25:52 UTC): design, bench (the 12 runs, ``ecc``
with its reads after ring resets), coverage, mutants (769 s, the two known survivors), fault
injection, the four-state check with its read of the whole image, the floorplan check (1,518
items pass, the starting utilization of 56.1% waived), the probes of the own checks (seven, the
new one growing the start database to 56.6% among them), and the early sign-off (placement,
exceptions, constrained, sdc). Its placed database equals run r20's (3_5_place_dp.odb, sha1
beginning 9164f2c11eb11ec561db).

Run p21, the same command on commit d3376b5, was stopped during placement once eb53652 had
changed the bench's cases; p22 holds both commits.
