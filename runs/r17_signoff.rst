==============================================================
Run r17: make signoff from a Clean Checkout on a New Machine
==============================================================

Run r17 is ``make signoff`` in a new checkout of commit 6410b65 with an empty build folder, on a
new machine of the same kind (15 cores, 47 GB), started at 13:41:51 UTC. Every stage ran from
synthesis. The routed repair stage, which make reaches after the base route, takes the scripts
that are committed when it starts (commit 20ebe53 or later); this record says which.

Stages
======

Times are those of the flow's logs (8 threads to global routing, 12 for detailed routing):

===========================  ==========  ===========================================
Stage                        Ended       Took
===========================  ==========  ===========================================
Synthesis                    13:45:23    3.5 minutes
Floorplan                    13:46:59    1.6 minutes
Placement with scan          13:59:21    12.4 minutes, reports included
Clock tree                   14:10:44    11.4 minutes, reports included
Global routing               14:29:37    18.9 minutes
Detailed routing             running     started 14:29:37
===========================  ==========  ===========================================

The placed database is byte-identical to run r13's (md5 233a06dd42a082a71d26cf9ba28efe37), so the
flow repeats exactly at its fixed thread counts on the new machine.
