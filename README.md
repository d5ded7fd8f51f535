# sched_pair

sched_pair is the lockstep DDR5 sub-channel scheduler pair of one memory channel of a safety
compute SoC, in ASAP7 at 900 MHz. It takes SEC-DED protected requests from the fabric on a
128-bit valid/ready channel, schedules them in two identical instances that each hold 20 read
and 16 write entries with their payloads in six 32x46 two-port SRAMs, and drives two DFI 5.0
command buses at a 1:4 ratio. Instance B runs exactly two cycles behind A, and a duplicated
comparator raises a dual-rail fault pair to the safety island within one cycle of a divergent
command of B. Timing parameters and the error log sit in a register ring on its own 50 MHz clock.

<img src="runs/r13_place.png" width="360" alt="Placed sched_pair, run r13">

*Run r13 placed: region A north, region B south, the comparator in the channel between them, the
shared logic in the west strip, each scheduler's six SRAMs in two stacks with the pin channel
between them and the blocked corridor west of them, and the keep-out at the south-west corner.*

## Targets and results

Figures come from the runs named in the last column, all at SS with the 5% derates and the 10%
macro derate unless stated. The RTL changed at commit ff4898a: the error log now reaches the
register ring by a two-phase handshake (specification 5.5). Every layout figure of runs r13 to r19
is of the RTL before that change (commit f828647 with its later flow commits) and is kept in the
table only as the last routed result of that RTL. Run r21 (runs/r21_route.rst) is the flow of the
new RTL from the floorplan on commit 3bfe016, with the core widened to 0.54 um from the west and
east die edges so that the starting utilization is 55.6%: placement, clock tree and global
routing without overflow (setup -11.1 ps, hold +9.8 ps at that stage), then detailed routing,
which stopped after its pass 3 (ROUTE_LAST_PASS) with 1,041 violations left to the routed repair's
route, 795,794 um of wire, and setup -97.9 ps at SS in the finish report before repair. Run r22
(runs/r22_closure.rst), the routed repair's first pass on r21, stopped in its detailed route
(DRT-1231 in pass 2, then stopped by hand in the restart) and wrote no database. Run r23 is the
flow again from the clock tree on r21's placement, with every clock net on the default routing
rules (commit 439d4fe), since the routes' last markers gathered on the bank rows' double-spaced
gated clocks. Run r24 (runs/r24_route.rst, commit 299f06a) is r23 with global routing's repair
to a 30 ps setup margin and 20% below the slew and capacitance limits: its groups read +24.9 ps or
more after that stage, its base route took 56.5 minutes to pass 3 (738 violations left), and the
routed repair's first pass (variant closure_1) routed clean; the full `signoff run` on closure_1
is SIGNOFF OPEN with 25 checks passing (DRC, LVS, routing, equivalence and gate-level simulation
among them) and setup -43.8 ps at SS, hold -1.3 ps at FF, 21 slew pins, 2 clock pins and the
abstract open. Run r25 (runs/r25_closure.rst, commit db2682a) ran both repair passes on r24's
base with commit 45a8f46's scaled estimate and the full `signoff run` on the hand-off variant
closure: SIGNOFF OPEN with 25 checks passing, setup -67.9 ps at SS, hold -0.4 ps at FF, one slew
pin, 14 clock pins at TT, the abstract and the recorded figures open. Its second pass had read
+10.9 ps before its route: threshold voltage swaps on loads of four long nets of B's bank state
path had put those nets on placement estimates. Commit 9ac0ccc changes the pass (swaps keep their
wires, the sign-off wires are read again after repair, long changed nets take a larger scale);
a third pass from that commit on closure (trial t25, not the flow's hand-off) routed to +3.1 ps
setup at SS and +0.5 ps hold at FF with no slew pin over the limit in the sign-off command's
timing checks, with 12 clock pins over 60 ps at TT. Run r20, the same RTL on the narrower core, never finished detailed routing. Run
r13 (commit bc3a98e with the global-route settings of cfa500f) was the first run routed to its
end; r14 to r19 are routed repairs of it, and r19's full `signoff run` is SIGNOFF FAIL with 25
checks passing (DRC, LVS, routing, hold, port skew and gate-level simulation among them),
`rebuilt` failing on the committed abstract of r13, and setup, slew and clock-pin slew open
(runs/r19_closure.rst). No run of the present RTL is signed off; t25 is not the hand-off
variant, and its figures below are marked so. Run p28 is the test command on a clean checkout
of commit b6e1d3b (runs/runs.rst, row 53), which added the power-up check (run u1,
runs/u1_power_up.rst); later commits change only the README, doc/ and runs/.
Every figure through the SRAMs rests on their typical-only Liberty view with a 10% derate, and
is an estimate.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup 35 ps | sign-off -67.9 ps on closure, 191 of 20,270 endpoints (TNS -2.75 ns), B's pick grant into the bank state logic (r24's closure_1: -43.8 ps); trial t25 (a third pass of commit 9ac0ccc, not the hand-off): +3.1 ps in sign-off's slack check | runs r25, t25; open |
| Hold at FF, 8 ps uncertainty | slack >= 0 | sign-off -0.4 ps on one endpoint of closure (`u_compare/record_a_first[146]`); t25: +0.5 ps in sign-off's slack check; 3,196 hold buffers after the tree, 1,068 of them on scan inputs (r7: 7,590, 5,929) | runs r25, t25, r14; open |
| Eligibility reserve for the ECO | 40 ps, from the routed database | +51.8 ps (A) and +54.4 ps (B) on closure's extracted wires with the sign-off constraints (`make final-paths`); the cap's term takes about 40 ps (run e1) | runs r25, e1; open until the signed-off variant shows it |
| Row-hit throughput per sub-channel | 28.8 GB/s for read row hits in three or more bank groups; writes are limited by t_ccd_l_wr to eight WR per t_ccd_l_wr cycles (25.6 GB/s at the reset values) | 28.803 GB/s (A and B); revision 2 at L = 63: 28.803 GB/s | bench runs workload and cap_workload |
| Placed cells | about 52,000; at most 104,000 | 85,635 in closure (sign-off's count); 74,271 logic cells synthesized (sign-off's count, buffers aside) | run r25 |
| SLVT share | at most 25% | 18.1% of all cells placed | run r21, check_floorplan.py |
| Outline | about 1.2:1, 54% start; die at most 21,000 um2 | 132.432 x 158.486 um die (20,988.6 um2), core 131.33 x 156.06 um (1.188), 55.6% start | run r21, check_floorplan.py |
| Keep-out | 15 x 15 um south-west | placement and M1-M7 routing blockage, empty | run p8, check_floorplan.py |
| Region channel | at least 4 um, shared logic only | 5.40 um, no scheduler cell in it | run p8, check_floorplan.py |
| Layers | M1 to M7 | M2 to M7 signal, M7 top supply | flow/config.mk |
| Global routing | no overflow | 0 overflowing edges after 11 extra iterations, 47.6% of resources (r13: 0 after 9; r11: 0 after 29; r12: 643 edges left) | runs r23 and r24, r13, r11, r12 |
| Detailed routing | no violation | base stopped after pass 3 with 738 (41,230 after pass 0); closure_1's route 0 in its third start (two DRT-1231 stops, 1,397 nets changed), closure's 0 in one start (205 nets); 797,546 um; sign-off's routing check passes on closure | runs r24, r25 |
| Clock tree | split below the trunk, SRAMs on the register tree | 0 cells drive both schedulers; port skew 39.6 ps against 55.6 ps at SS on closure | runs r23, r25 |
| Fault detection | within 6 cycles of B's command | at most 1 cycle, 339 faults, none missed; revision 2: 368 faults with 29 in the cap's registers, none missed, 2 of the 29 latent | make fault-inject, make rev2-fault |
| Scan | full scan, chains within 10%, at most 700 | 24 chains of 402 to 421 flops; shift simulation passes on closure's netlist (9,729 flops, 858 shift cycles) | runs r20, r25, own checks |
| No unknown control output after reset | none | none from core cycle 6, both revisions | scripts/four_state_sim.py |
| Bench from random power-up states | every run passes | 96 of 96 (12 runs, 8 starts each); revision 2: 96 of 96; the probe's copy without the reset of `write_mode` fails 17 of 96 | run u1, scripts/power_up_sim.py |
| Logic checks | structure, crossings, equivalence, RTL | pass on closure's routed netlist; gate-level simulation passes (24 of 24) | run r25, sign-off |
| IR drop | 2% per rail at 1.5 mW per SRAM | 1.27% (8.9 mV) on closure | run r25, sign-off |
| DRC and LVS | clean | closure: no marker beyond a stock block's (32,801 in the stock rules); LVS passes (7 of 7) | run r25, sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | closure: slew 0.326 ns against 0.32 ns on one pin at SS, none at TT and FF; clock-pin slew up to 104.0 ps against 60 ps at TT on 14 pins; t25: no slew pin over the limit, 12 clock pins up to 109.9 ps at TT | runs r25, t25; open |
| Power on the workload | for information | 95.5 mW at TT on closure, 77.7 mW of it in the SRAMs | run r25, sign-off |
| Line and branch coverage | 90% | 99.5% lines, 98.9% branches; revision 2: 99.5%, 99.0% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20; revision 2: 28 of 30, 20 of 20 | signoff mutants |

## Status

RTL freeze: the RTL was frozen at commit 3049df0. Three changes followed, each with a path report
as its reason and the bench's traces unchanged: the registered one-hot bank select (commit
6c72a21, r7's worst sign-off path to a bank row clock gate), the registered RAA permission
(6c72a21) and the registered RFM request (f828647, r11's worst global-route path into the read
eligibility). The fourth, the error log's copy toward the ring (ff4898a), mends a crossing whose
read could return ``log_valid`` 1 without its cause and cycle; bench run ``ecc`` gained the reads
that show it, and every other trace is unchanged.

Closed: the specification, interface and integration notes; the design review table (R1 to R12,
S1 to S5, the models' findings M1 to M4, the mutant row V1, the lost-reset row V2, and C1 to C15 from the review of the
read starvation cap's section against the requirements); the Murphi models, with the cap's runs;
the reference model, with revision 2 behind a switch; the RTL at READ_DEPTH 20; the testbench,
whose random run flips every bit of every payload macro once and two bits of four words in both
schedulers; the fault-injection testbench; the four-state check; the power-up check (every bench run from
8 random power-up states) and its probe on a lost reset; the constraints of both modes;
the fixed outline; restart of the flow stages by the content of their inputs (`make
flow-stamps`); the flow through placement with scan, the clock tree, global routing and detailed
routing to its end for the RTL before commit ff4898a (run r13: routing, DRC and LVS pass in
sign-off); the hand-off views of the
base variant (`make views`) and the committed abstract in abstract/base, which sign-off's rebuilt
check compares with the views of r13; revision 2's RTL patch, bench runs and fault injection on a
patched copy (`make rev2-bench`, `make rev2-fault`), which pass, with the run `cap_fault_inject`
(two reads of one address that differ in the tid); and the revision 2 ECO stage on a global-route
database (run e1: 72 flops and 8,853 gates added, 7,628 removed, 21 existing cells moved,
sign-off's equivalence and frozen checks pass).

Open: the signed-off layout of the present RTL, in both revisions. Run r25 (runs/r25_closure.rst)
ran both routed repair passes on r24's base and the full sign-off of closure, which leaves setup
-67.9 ps at SS on 191 endpoints, hold -0.4 ps at FF on one, one slew pin at SS, 14 clock pins over
60 ps at TT, the abstract (still r13's) and the recorded figures open (signoff/pending holds
these rows). Commit 9ac0ccc changes the routed repair, which invalidates both passes' stamps;
its view held within 6.9 ps in a routed third pass on closure (trial t25), where the sign-off
command's slack and electrical items all pass (setup +3.1 ps at SS, hold +0.5 ps at FF, no slew
pin over 0.32 ns) and the clock-pin slew at TT stays open (109.9 ps on 12 pins, worst
`u_ingress/valid_a`), but no pass of the flow from the base has run with it. The clock-pin slew
at TT has no fix yet. Next: `make signoff-base
SIGNOFF_OUT=build/signoff/rNN` (both passes, views and the full sign-off of closure), then `make
abstract`, signoff/pending from that run, and revision 2's ECO and sign-off (`make
signoff-rev2`), which have not run on the present RTL's routed layout. Revision 2's ECO ran as a
trial on r21's global-route database, where the revision 2 configuration's crossings and
structure pass (run r22); gate-level simulation and equivalence did not run on it. With `build/`
kept to r24's routed base, the first pass took about 2 hours in r25 (repair 46 minutes, route 55
minutes in three starts, finish 10), the second about 50 minutes and the full sign-off 35
minutes; `make signoff` resumes at the first stage whose stamp does not match. Release 1.0 is not done, and the design is not signed off.

Known weaknesses: the placed slack of the pick and bank paths moves by more than 100 ps between
placements (r11 +88.4 ps, r12 -134.3 ps, r13 -119.9 ps on the same floorplan), and repair after
the tree recovers it. Global routing of this floorplan needed 29 extra iterations in r11 and did
not converge in r12, where the cells of the corridor west of each scheduler's stacks crossed the
stacks on M6 alone; r13 blocks that corridor. Global placement falls back on the shared area in
some runs, because the timing-driven repair's buffers join no region inside the placer; with that
repair reverted it converges but places 332 ps short (trial t7). Two mutants survive (a
write-queue count bit that only a decrement below zero would set, and a refresh tick line into B
that the 2-of-3 vote masks by design). The four-state check does not show a register that loses its
reset: on the copy without the reset of `write_mode` it passes (run u1), since, as read from the
RTL, the unknown value reaches the signature compare and the fault flags' if statements take the
unknown condition as false. The power-up check sees such a register only where A's and B's copies
leave reset with different values and the register reaches the state signature or a compared
output; a start in which both hold the same value shows nothing, and neither does one in which
the reset synchronizers' random start lets the logic run a few cycles before reset takes hold
(the copy without the reset of `write_mode` fails 17 of the 96 runs). The SRAM model's
same-row collision assertion judges from the seventh rising edge of the core clock, since a
reset held low from power-up reaches B's registers at the sixth; a collision in the first six
edges is not flagged. A ring update, or the ring logic entering reset, at either of the first two ring edges after a
core reset can load A and B differently; the ring master must avoid it (design review M4). The reference
model does not log the payload-uncorrectable cause. No mutant of the mutant run fell on the cap,
and the 12 older cap faults on `cap_hit_stream` still count a fault without effect as a pass
(the 17 of `cap_fault_inject` list it as latent). The extracted routed wires of r13 are 30 to 70 ps slower than global routing's estimate on the
pick, bank and eligibility paths, so global routing's slack overstates what routing keeps; global
routing's repair keeps a 30 ps margin for it since r24, a margin that the broadcast nets of the
bank state may still exceed. The routed repair's estimates of the nets that it changes read
low against their routed wires, most of all on nets of many loads (the extracted resistance of
closure_1's nets of 40 or more loads is 2.41 times the estimate's at the median, and 3.62 times on
one net of 93 loads); the scales of commit 9ac0ccc (1.5 and 1.15, and 2 and 1.25 from ten loads)
rest on the stage delays of one pass (r24's first) and on one routed trial (t25), and repair's
own view inside one repair call still estimates every net of a cell that it touches. The route
also moves wires of unchanged nets around its markers, which no estimate follows. The incremental detailed route of the routed repair
starts with thousands of violations around the repaired nets (9,094 after its first pass in
r24); it can stop with DRT-1231 on a pin of a cell whose nets repair did not change (in pass 2 in
r22 and r24, twice in r25's first pass), and the stage then clears those cells' nets and routes again in a new process,
which in r24 routed clean after pass 8. The clock step of the routed repair moves leaf buffers
of the shared registers that the tree left 27 to 84 um from their registers in each pass (21 in
r24's first pass, 16 more in each later pass of r24, r25 and t25), since the tree places them so.
The clock-pin slew at TT over 60 ps (14 pins in r25) is not repaired by the routed repair. In
the first repair pass a legalization that finds no free site for a few cells falls back on
freeing every existing cell within 20 um of them (3,542 in r25), so that pass changes and routes
again 1,397 nets against the second pass's 205. Slew repair in the routed repair's rounds leaves the same two pins each round,
so the rounds run three times without effect. Repair leaves some new buffers of the shared
logic's long nets (comparator, skew monitor, ring) inside a region, and legalization then moves
them up to 86 um to the channel or the strip, where the shared area is full (run r22). The
revision 2 ECO stopped once after its repair on a cell handle kept from before repair, cause not
found; it now looks the cells up by name. The base route stops after pass 3 with its last
violations (738 in r24), and the routed repair's route clears them with its own (r24's first
pass). `make signoff` skips the sign-off of the routed
repair when `make route-eco` fails, and revision 2 when the repair's database is missing. A read can wait without limit behind a write stream that keeps the write queue above its
low mark, in both revisions, which is left to the QoS policy. The placed cell count is 1.5 times
the plan's estimate (doc/specification.rst, section 7.1). The log copy's read lags the log by two
to seven ring cycles (specification 5.5), so a read right after the fault pair rises can find the
log empty; after a ring reset the first three ready ring edges can capture the log as it stood
within two ring cycles of the fall of ``ring_ready``, so a read after a ring reset waits for the
fifth ready edge (interface, section 7.3). The bench run ``ecc`` reads at the first ready edge after a one-edge ring reset that
falls on a take edge, and at the first and fourth ready edges after a ring reset of 20 ring cycles;
the hand mutant of the take without its ``ring_ready`` gate fails it (8 ``ring_out``
mismatches).

## Use

The test command is `make ci` (what `.ci/run` calls). It runs `signoff run --only
lock,design,bench,coverage,mutants`, the fault-injection testbench, the four-state reset check,
the power-up check (`make power-up`: the bench in Verilator, each run from 8 random power-up
states) and its probe (`make probe-rtl`: a copy of the RTL without the reset of the scheduler's
`write_mode`, which the check must reject), the flow through placement and scan with `scripts/check_floorplan.py`, the probes of the own
checks (`tests/own_checks/probe_checks.py`), and `signoff run --early` on the placed database.
The layout checks and the RTL checks run as two make runs side by side; the RTL stream's log
(build/ci-rtl.log) is printed after the layout stream's, and the command fails if either fails.

`make signoff` rebuilds everything from a clean checkout through GDS, runs the routed repair on
sign-off's parasitics of the routed base, then the project's own checks (`scripts/own_checks.py`:
floorplan after placement, tree and routing, scan shift, four-state, power-up, fault-detection bound) and
the full `signoff run` on the repaired variant closure. Items that are not met stand in
signoff/pending; own checks use keys without a colon there.

| Target | Does |
|---|---|
| `make ci` | the CI checks above |
| `make synth`, `make floorplan`, `make place` | the flow stages, restartable from the stage that changed |
| `make cts`, `make grt` | clock tree and global routing at SS and FF |
| `make route`, `make final` | detailed routing, the final report, GDS and the routed picture; detailed routing stops after its pass ROUTE_LAST_PASS (3), counted from 0, with its violations left for the routed repair's route; ROUTE_LAST_PASS= lets it run to its end |
| `make route-eco` | the routed repair in two passes: the routed base on sign-off's parasitics (ECO_SIGNOFF) into closure_1, whose parasitics `signoff run --only parasitics` then extracts, and closure_1 on those into closure; each pass re-places far clock subtrees and leaves, repairs slew, setup and hold, routes the changed nets again (detailed route in a process of its own per start), fills and writes the final report, the second also the GDS; each kept by its content stamp (`make route-eco-stamp`) |
| `make route-eco-pass FLOW_VARIANT=A ECO_VARIANT=B ECO_SIGNOFF=DIR` | one pass of the routed repair from variant A into variant B on the parasitics in DIR (run r19: closure_a into closure2) |
| `make views`, `make abstract` | the hand-off views of a variant (GDS, netlist, LEF, SPEF, Liberty at SS, TT and FF, SDC of each mode) and the copy of its LEF and Liberty for committing |
| `make flow-stamps`, `make flow-adopt` | what the next flow run keeps and reruns; stamps for an older build |
| `make rev2`, `make rev2-bench`, `make rev2-fault` | revision 2's patched copy (eco/cap.patch, eco/tests.patch, eco/fault.patch), its function sign-off with the cap runs, and its fault injection |
| `make eco-cap`, `make eco-cap-checks`, `make eco-cap-signoff` | the revision 2 ECO on the closure variant's final database (ECO_CAP_BASE and ECO_CAP_START name another variant and stage for a trial), its own targets (new flops on existing leaves and chains, scan shift) and its sign-off from the patched copy |
| `make final-paths` | the endpoint groups of a routed variant on its sign-off run's SS parasitics |
| `make signoff` | everything from a clean checkout for both revisions: `signoff-base` (flow, sign-off's parasitics of the routed base, the routed repair, then `signoff-closure`: views, own checks and full sign-off of closure), then `signoff-rev2` (ECO, its own targets, its sign-off) |
| `make own-checks` | the own checks on the built database |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make fault-inject` | the fault-injection testbench |
| `make cases` | regenerates the bench cases from the reference model |
| `python3 scripts/four_state_sim.py` | the four-state reset check in Icarus |
| `make power-up`, `make probe-rtl`, `make rev2-power-up` | the bench from random power-up states, its probe on a lost reset, and the same check on revision 2's copy |
| `python3 scripts/scan_shift_sim.py --netlist N --chains C` | the shift simulation through every chain of a scan netlist and its chain list |
| `CLOCK_SLEW_SIGNOFF=build/signoff/NAME openroad -no_splash -exit flow/clock_slew_report.tcl` | the register clock pins over 60 ps at TT in a sign-off run's folder, grouped by driver (counts fewer pins than sign-off: its SPEF reading does not find instances whose names hold an escaped slash, STA-1648, such as the buffers under B's issue record gate) |
| `make route-eco-logic` | gate-level simulation and equivalence on the repaired netlist that a pass saves before its route (ECO_VARIANT) |

What each stage cost in runs r13 and r14 (15-core machine, 8 threads to global routing, 12 for
detailed routing): synthesis 4.5 minutes, floorplan 1.5, placement with scan 15.5 (7.8 of them
in detailed placement), clock tree 15.3, global routing 23.2, detailed routing 3 hours 56 minutes
(33 GB), fill, GDS and final report 8; sign-off's extraction 5; the routed repair 15 minutes of
repair and 1 hour 57 minutes of incremental detailed routing (35 GB), then 6 minutes of finish;
views 10; the full sign-off 20 to 25 minutes at -j 8. The base revision alone is therefore about
8 hours from a clean checkout, and the two detailed routes are three quarters of it. The clean
checkout of commit 6410b65 on a new machine (run r17) took 3.5 minutes for synthesis, 1.6 for
the floorplan, 12.4 for placement with its reports, 11.4 for the clock tree, 18.9 for global
routing, 3 hours 1 minute for detailed routing (peak 32.1 GB), 8 minutes for fill, report and
GDS, 2.7 for sign-off's extraction and 12 for the routed repair up to its incremental route.

The flow stages restart by the content of their inputs, not by file dates. When a stage ends
well, its target writes a stamp (`build/flow/stamps/VARIANT/STAGE.json`) with a hash of each
input: the RTL and constraints it reads, the settings of flow/config.mk and of the make command
line that it reads, its hook scripts and the files they source, the previous stage's results,
and for synthesis the Yosys and OpenROAD versions. Before a stage runs, the first stage whose
stamp is missing or differs loses its results and those of every later stage, and the results
kept are dated after their inputs so that make agrees. A new checkout with `build/` kept
therefore resumes at the first stage whose inputs changed, and a setting change reruns from the
stage that reads it. `make flow-stamps` shows what the next run keeps and the first input that
changed. `make flow-adopt` stamps results built before stamps existed, on the caller's word that
the present inputs built them. The routed repair (`make route-eco`) is kept in the same way by
`scripts/eco_stamp.py`, whose stamp holds its scripts, its settings and the base variant's
routed results; `make route-eco-stamp` shows whether it would run.

Tools: the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13, Python 3.11 with
numpy and pycosat (pip packages, for the revision 2 ECO patch only), and rumur (Debian package)
for the protocol models. The build folder `build/` may be a link to a scratch disk.

## Layout

| Folder | Holds |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | the RTL, one module per file, and the project's model of the SRAM macro |
| model/ | the Python reference model and the Murphi protocol models |
| tb/, tests/ | the testbench, its cases and generator, the fault-injection testbench |
| constraints/ | func.sdc and shift.sdc for sign-off, flow.sdc and flow_tree.sdc for the flow, views.sdc for the Liberty views |
| flow/ | the OpenROAD flow settings and floorplan, grid and region hooks |
| scripts/ | the floorplan, four-state, power-up and scan shift checks, the own-check runner, the flow stamps and the hold buffer count |
| eco/ | revision 2: the RTL, bench and fault patches and the cap case generator |
| signoff/ | the sign-off configurations of both revisions, the locked limits and the pending list |
| abstract/ | the committed LEF and Liberty abstract of the base revision, generated by `make views` and `make abstract` |
| runs/ | the run table and the record of each run that decided something |
