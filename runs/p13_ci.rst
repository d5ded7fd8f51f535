==========================================================
Run p13: The test command on a clean checkout of 8ae68ad
==========================================================

Run p13 is ``.ci/run`` (``make ci``) in a clean clone of commit 8ae68ad, with an empty HOME and an
empty build folder, at a lower priority (nice 5) beside the last detailed routing passes of run
r16. It passed in about 21.5 minutes (07:49 to 08:10 UTC). Its 3_place.odb is byte-identical to
run r13's (md5 233a06dd42a082a71d26cf9ba28efe37), so the routed repair's changes of commits
154a25f and 8ae68ad leave the placement alone. The log was lost with the build folder's machine;
only the verdict, the time and the checksum were written down while it ran.
