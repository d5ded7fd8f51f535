==========================================================
Run p15: The test command on a clean checkout of 8807c38
==========================================================

Run p15 is ``.ci/run`` (``make ci``) in a clean clone of commit 8807c38, with an empty HOME and an
empty build folder, at a lower priority (nice 5) beside the middle passes of run r17's detailed
routing (12 threads). It passed in 1,881 s (31.4 minutes, 15:44:19 to 16:15:40 UTC), with the same
items and counts as run p14 (runs/p14_ci.rst): 1,519 floorplan checks, the probes, placement,
constrained, exceptions, sdc, design, bench, coverage and mutants (388 s), fault injection and the
four-state check. Its 3_place.odb is byte-identical to run r13's (md5
233a06dd42a082a71d26cf9ba28efe37).
