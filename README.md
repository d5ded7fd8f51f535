# sched_pair

sched_pair is the lockstep DDR5 sub-channel scheduler pair of one memory channel of a safety
compute SoC, in ASAP7 at 900 MHz. It takes SEC-DED protected requests from the fabric on a
128-bit valid/ready channel, schedules them in two identical instances that each hold 20 read
and 16 write entries with their payloads in six 32x46 two-port SRAMs, and drives two DFI 5.0
command buses at a 1:4 ratio. Instance B runs exactly two cycles behind A, and a duplicated
comparator raises a dual-rail fault pair to the safety island within one cycle of a divergent
command of B. Timing parameters and the error log sit in a register ring on its own 50 MHz clock.

<img src="runs/r26_closure.png" width="360" alt="Routed sched_pair, run r26">

*Run r26, the hand-off variant closure: region A north, region B south, the comparator in the
channel between them, the shared logic in the west strip, each scheduler's six SRAMs in two stacks,
and the keep-out at the south-west corner.*

## Targets and results

The layout figures come from run r26 (runs/r26_signoff.rst): `make signoff` from a clean
checkout of commit ae81adb on an empty build folder, through the base flow, both routed repair
passes and the full `signoff run` of the hand-off variant closure; the sign-off runs r26rec and
r26pass ran on the same database with the abstract and pending list of commit a6fe20d. Figures
are at SS with the 5% derates and the 10% macro derate unless stated. Every figure through the
SRAMs rests on their typical-only Liberty view with a 10% derate, and is an estimate.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup 35 ps | +9.4 ps in sign-off (B's pick grant valid into B's RAA request); +188.6 ps at TT, +275.9 ps at FF | run r26 |
| Hold, 8 ps uncertainty | slack >= 0 at SS, TT and FF | +5.7 ps, +8.4 ps and +5.1 ps in sign-off | run r26 |
| Eligibility reserve for the ECO | 40 ps, from the routed database | +79.7 ps (A) and +50.2 ps (B) on closure's extracted wires (`make final-paths`) | run r26 |
| Row-hit throughput per sub-channel | 28.8 GB/s for read row hits in three or more bank groups; writes are limited by t_ccd_l_wr to eight WR per t_ccd_l_wr cycles (25.6 GB/s at the reset values) | 28.803 GB/s (A and B); revision 2 at L = 63: 28.803 GB/s | bench runs workload and cap_workload |
| Placed cells | about 52,000; at most 104,000 | 85,746 placed; 74,271 logic cells synthesized, buffers aside (sign-off's counts) | run r26 |
| SLVT share | at most 25% | 18.6% of all cells of closure; 18.1% at placement | run r26, own floorplan check |
| Outline | about 1.2:1, 54% start; die at most 21,000 um2 | 132.432 x 158.486 um die (20,988.6 um2), core 131.33 x 156.06 um (1.188), 55.6% start, 62.5% routed | run r26, check_floorplan.py |
| Keep-out | 15 x 15 um south-west | placement and M1-M7 routing blockage, empty | check_floorplan.py |
| Region channel | at least 4 um, shared logic only | 5.40 um, no scheduler cell in it | check_floorplan.py |
| Layers | M1 to M7 | M2 to M7 signal, M7 top supply; 0 nets above M7 | run r26, sign-off |
| Global routing | no overflow | 0 overflowing edges, 47.6% of resources | run r26 |
| Detailed routing | no violation | 0 router violations on closure (the base route stops after pass 3 with 738, which the repair's routes clear); 798,875 um, 1,114,742 vias | run r26, sign-off |
| Clock tree | split below the trunk, SRAMs on the register tree | 0 cells drive both schedulers; port skew 38.9 ps against 55.6 ps at SS; clock-pin slew at most 50.1 ps at TT against 60 ps | run r26, sign-off |
| Fault detection | within 6 cycles of B's command | at most 1 cycle, 339 faults, none missed; revision 2: 368 faults with 29 in the cap's registers, none missed, 2 of the 29 latent | make fault-inject, make rev2-fault |
| Scan | full scan, chains within 10%, at most 700 | 24 chains of 402 to 421 flops; shift simulation passes on closure's netlist (9,729 flops, 858 shift cycles) | run r26, own checks |
| No unknown control output after reset | none | none from core cycle 6, both revisions | scripts/four_state_sim.py |
| Bench from random power-up states | every run passes | 96 of 96 (12 runs, 8 starts each); revision 2: 96 of 96; the probe's copy without the reset of `write_mode` fails 17 of 96 | run u1, scripts/power_up_sim.py |
| Logic checks | structure, crossings, equivalence, RTL | pass on closure's routed netlist; gate-level simulation passes (24 of 24) | run r26, sign-off |
| IR drop | 2% per rail at 1.5 mW per SRAM | 1.27% (8.9 mV) on VDD, 0.95% on VSS | run r26, sign-off |
| DRC and LVS | clean | no marker beyond a stock block's (32,727 in the stock rules); LVS passes (7 of 7) | run r26, sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner; worst slew 0.317 ns against 0.32 ns at SS | run r26, sign-off |
| Power on the workload | for information | 95.6 mW at TT, 77.7 mW of it in the SRAMs | run r26, sign-off |
| Line and branch coverage | 90% | 99.5% lines, 98.9% branches; revision 2: 99.5%, 99.0% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20; revision 2: 28 of 30, 20 of 20 | signoff mutants |

## Status

The base revision is signed off: `signoff run signoff/sched_pair.toml -D variant=closure` gives
SIGNOFF PASS on run r26's hand-off variant closure (run r26pass, after the recording run r26rec
renewed runs/signoff.csv), and every own check passes. Revision 2 is not signed off yet.

Closed: the specification, interface and integration notes; the design review table (R1 to R12,
S1 to S5, M1 to M4, V1, V2 and C1 to C15); the Murphi models; the reference model, with revision
2 behind a switch; the RTL at READ_DEPTH 20; the testbench; the fault-injection testbench; the
four-state check; the power-up check and its probe on a lost reset; the constraints of both
modes; the fixed outline; restart of the flow stages by the content of their inputs; the base
flow with scan, the clock tree, global and detailed routing and the routed repair in two passes;
revision 2's RTL patch, bench runs, fault injection and power-up check on a patched copy.

Open: revision 2's layout and sign-off. Its ECO on run r26's closure database (`make eco-cap`)
patched the netlist and repaired it to +0.6 ps on placement estimates, then stopped on the
placement check with 29 overlapping cells (DPL-0033): the shared registers' leaf clock buffers
stacked at the channel's south-west corner (runs/r26_signoff.rst), so
revision 2 has no routed database, and its own targets and sign-off (`make signoff-rev2`,
configuration signoff/sched_pair-eco.toml) have not run on the present RTL's layout. Release 1.0
is not done.

The RTL was frozen at commit 3049df0. Four changes followed, each with a report as its reason and
the bench's traces unchanged apart from the fourth: the registered one-hot bank select and the
registered RAA permission (commit 6c72a21), the registered RFM request (f828647), and the error
log's copy toward the ring (ff4898a), which mends a crossing whose read could return
`log_valid` 1 without its cause and cycle; bench run `ecc` gained the reads that show it.

Known weaknesses:

- The placed slack of the pick and bank paths moves by more than 100 ps between placements of one
  floorplan, and repair after the tree recovers it. Global placement falls back on the shared area
  in some runs, because the timing-driven repair's buffers join no region inside the placer.
- The extracted routed wires read 30 to 70 ps slower than global routing's estimate on the pick,
  bank and eligibility paths. Global routing's repair keeps a 30 ps margin for it, which the
  broadcast nets of the bank state can exceed, so the base route reads -67.1 ps before the
  routed repair.
- The routed repair's scales of changed nets at SS rest on the stage delays of one pass and on
  routed passes of one design; the kit's RC at FF reads below the extracted wires for most nets,
  not all (in run r25 the 10th percentile of one-load nets' extracted resistance was 0.73 of the
  estimate's).
  Repair's view inside one repair call estimates every net of a cell that it touches, and the
  detailed route moves wires of unchanged nets around its markers, which no estimate follows.
  The first pass of run r26 read 25.0 ps of setup and 6.2 ps of hold below its view once routed.
- The revision 2 ECO (flow/eco_cap.tcl) times the routed database on placement estimates with
  the kit's wire RC at both corners, not on sign-off's parasitics: on closure it reads +31.7 ps of
  setup and -15.7 ps of hold where sign-off reads +9.4 ps and +5.1 ps.
- The first pass's incremental detailed route stops with DRT-1231 on
  `u_sched_a/u_payload/_2105_/A`, a cell whose nets repair did not change, and routes clean after
  a restart in a new process. Where legalization finds no free site, it frees every existing cell
  within 20 um (3,460 in run r26), so that pass routes about 1,400 nets again.
- The clock step of the routed repair moves leaf buffers of the shared registers in each pass,
  since the tree leaves them 27 to 84 um from their registers.
- Two mutants survive: a write-queue count bit that only a decrement below zero would set, and a
  refresh tick line into B that the 2-of-3 vote masks by design. No mutant of the mutant run falls
  on the cap, and the 12 older cap faults on `cap_hit_stream` count a fault without effect as a
  pass (the 17 of `cap_fault_inject` list it as latent).
- The four-state check does not show a register that loses its reset, because Icarus takes an
  unknown if condition in the fault flags' registers as false. The power-up check sees such a
  register only where A's and B's copies leave reset with different values and the register
  reaches the state signature or a compared output (17 of 96 runs fail on the copy without the
  reset of `write_mode`).
- The SRAM model's same-row collision assertion judges from the seventh rising edge of the core
  clock, since a reset held low from power-up reaches B's registers at the sixth.
- A ring update, or the ring logic entering reset, at either of the first two ring edges after a
  core reset can load A and B differently; the ring master must avoid it (design review M4). The
  log copy's read lags the log by two to seven ring cycles (specification 5.5), and a read after a
  ring reset waits for the fifth ready edge (interface, section 7.3).
- The reference model does not log the payload-uncorrectable cause. A read can wait without limit
  behind a write stream that keeps the write queue above its low mark, in both revisions, which is
  left to the QoS policy.
- The placed cell count is 1.6 times the plan's estimate (specification, section 7.1).

## Use

The test command is `make ci` (what `.ci/run` calls). It runs `signoff run --only
lock,design,bench,coverage,mutants`, the fault-injection testbench, the four-state reset check,
the power-up check (`make power-up`) and its probe (`make probe-rtl`), the flow through placement
and scan with `scripts/check_floorplan.py`, the probes of the own checks
(`tests/own_checks/probe_checks.py`), and `signoff run --early` on the placed database. The
layout checks and the RTL checks run as two make runs side by side, and the command fails if
either fails. Run p30 (commit a6fe20d, the last commit that changed a file the command reads)
took 1,557 seconds.

`make signoff` rebuilds everything from a clean checkout through GDS, runs the routed repair on
sign-off's parasitics of the routed base, then the own checks (`scripts/own_checks.py`: floorplan
after placement, tree and routing, scan shift, four-state, power-up, fault-detection bound) and the
full `signoff run` on the repaired variant closure, then revision 2's ECO and its sign-off. Items
that are not met stand in signoff/pending; own checks use keys without a colon there.

| Target | Does |
|---|---|
| `make ci` | the CI checks above |
| `make synth`, `make floorplan`, `make place` | the flow stages, restartable from the stage that changed |
| `make cts`, `make grt` | clock tree and global routing at SS and FF |
| `make route`, `make final` | detailed routing, the final report, GDS and the routed picture; detailed routing stops after its pass ROUTE_LAST_PASS (3), counted from 0, with its violations left for the routed repair's route; ROUTE_LAST_PASS= lets it run to its end |
| `make route-eco` | the routed repair in two passes: the routed base on sign-off's parasitics (ECO_SIGNOFF) into closure_1, whose parasitics `signoff run --only parasitics` then extracts, and closure_1 on those into closure; each pass re-places far clock subtrees and leaves, repairs slew, setup and hold, routes the changed nets again (detailed route in a process of its own per start), fills and writes the final report, the second also the GDS; each kept by its content stamp (`make route-eco-stamp`) |
| `make route-eco-pass FLOW_VARIANT=A ECO_VARIANT=B ECO_SIGNOFF=DIR` | one pass of the routed repair from variant A into variant B on the parasitics in DIR |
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
| `CLOCK_SLEW_SIGNOFF=build/signoff/NAME openroad -no_splash -exit flow/clock_slew_report.tcl` | the register clock pins over 60 ps at TT in a sign-off run's folder, grouped by driver; it counts fewer pins than sign-off, since its SPEF reading misses instances whose names hold an escaped slash (STA-1648) |
| `make route-eco-logic` | gate-level simulation and equivalence on the repaired netlist that a pass saves before its route (ECO_VARIANT) |


The flow stages restart by the content of their inputs, not by file dates. When a stage ends
well, its target writes a stamp (`build/flow/stamps/VARIANT/STAGE.json`) with a hash of each
input: the RTL and constraints it reads, the settings of flow/config.mk and of the make command
line that it reads, its hook scripts and the files they source, the previous stage's results,
and for synthesis the Yosys and OpenROAD versions. Before a stage runs, the first stage whose
stamp is missing or differs loses its results and those of every later stage. A new checkout with
`build/` kept therefore resumes at the first stage whose inputs changed. `make flow-stamps` shows
what the next run keeps, and `make route-eco-stamp` whether the routed repair's last pass would
run (`scripts/eco_stamp.py`).

Tools: the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13, Python 3.11 with
numpy and pycosat (`python3 -m pip install -r requirements.txt` before `make signoff`, for the
revision 2 ECO patch only), and rumur (Debian package) for the protocol models. The build folder `build/` may be a link to a scratch disk.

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
| abstract/ | the committed LEF and Liberty abstract of the base revision, generated from run r26's closure by `make views` and `make abstract FLOW_VARIANT=closure VIEWS_ABSTRACT=abstract/base` |
| runs/ | the run table and the record of each run that decided something |
