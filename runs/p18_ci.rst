==========================================================
Run p18: The test command on a clean checkout of 077c3c0
==========================================================

Run p18 is ``.ci/run`` (``make ci``) in a clean clone of commit 077c3c0, with an empty HOME and an
empty build folder, at a lower priority (nice 5), with no other run beside it. It passed in 1,396 s
(23.3 minutes, 05:37:15 to 06:00:31 UTC): placement, constrained, exceptions, sdc, design, bench,
coverage and mutants (227 s), the probes, fault injection and the four-state check pass. Its
3_place.odb is byte-identical to runs r13's, p15's and p16's (md5
233a06dd42a082a71d26cf9ba28efe37), so the region hook's exempt list (commit 6d23cd8), empty in
every flow stage, leaves placement unchanged. Commit 077c3c0 also carries signoff/pending
rewritten from run r19. A run p17 of the same command on commit 6d23cd8 was stopped seven minutes
in, in favour of p18.
