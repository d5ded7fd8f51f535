==========================================================
Run p23: The Test Command on a Clean Checkout of 3bfe016
==========================================================

Run p23 is ``.ci/run`` (``make ci``) in a clean clone of commit 3bfe016, with an empty HOME and an
empty build folder, at a lower priority (nice 5), beside run r21's clock tree and global routing.
It passed in about 44 minutes (06:57 to 07:41 UTC): design, bench (the 12 runs), coverage,
mutants (428 s, the two known survivors), fault injection, the four-state check with its read of
the whole image, the floorplan check on the wider core (1,519 items pass, starting utilization
55.6%, with no waiver left in the check), the probes of the own checks (seven, the start database
grown to 56.1% among them, which the check now fails), and the early sign-off (placement,
exceptions, constrained, sdc). Its placed database equals run r21's (3_5_place_dp.odb, sha1
beginning 72a8c2edad0459358d33).
