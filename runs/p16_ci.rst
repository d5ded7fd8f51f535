==========================================================
Run p16: The test command on a clean checkout of 25df6aa
==========================================================

Run p16 is ``.ci/run`` (``make ci``) in a clean clone of commit 25df6aa, with an empty HOME and an
empty build folder, at a lower priority (nice 5) beside the repair step of run r19 (one thread).
It passed in 1,281 s (21.4 minutes, 01:21:41 to 01:43:02 UTC): placement, constrained,
exceptions, sdc, design, bench, coverage and mutants (196 s), the probes, fault injection and the
four-state check pass. Its 3_place.odb is byte-identical to runs r13's and p15's (md5
233a06dd42a082a71d26cf9ba28efe37). Commit 25df6aa is the first with the two-pass routed repair in
flow/route_eco.mk and the guarded ``make signoff`` in the Makefile; the later commits of the session
change only flow/route_eco.tcl, which the test command does not run, and documents.
