=====================================================================
Run u1: The bench from random power-up states, and its probe
=====================================================================

Run u1 is the power-up check of commit b6e1d3b (``scripts/power_up_sim.py``) on the RTL of
commit ff4898a, its probe (``tests/own_checks/probe_rtl_checks.py``) and the same check on
revision 2's patched copy, run in the project's checkout on a 15-core machine at 4 jobs.

The fault
=========

With the reset assignment of ``write_mode`` in ``rtl/scheduler.sv`` removed, every check of the
test command passed. The bench runs start from zeros; A and B then hold the same value of the
register through every reset, since B takes A's inputs and reset two cycles later, and the
read and write service terms wait for the init sequence after reset, so no port differs. The
four-state check of the same copy passes too::

    four_state_sim: PASS, no control output unknown from core cycle 6 and ring edge 4 to core
    cycle 4000, ring_out known through a read of the whole image at the first ready ring edge
    (4000 core cycles, 222 ring edges, 6 beats offered, 6 issued, fault pair 01)

From a random power-up state each copy's ``write_mode`` holds its own value through the power-up
reset. Where the two differ at the release, A's and B's first signatures after reset differ,
and the fault pair rises against the reference model's trace. Run ``reset_edges`` alone from
seeds 1 to 64 (not part of the check) on that copy, with the model of commit b6e1d3b, fails 21 of
the 64, none of them on an assertion: a start also
shows nothing when the reset synchronizers' own random start lets the logic run a few cycles,
and update ``write_mode``, before reset takes hold.

The check
=========

The bench (``tb/sched_pair_tb.sv``) is built in Verilator with unique initial values; each of
the 12 bench runs of design.json runs from 8 random power-up states
(``+verilator+rand+reset+2``), each with its own seed (101 to 196). Present RTL, ``make
power-up``::

    power_up_sim: PASS, 12 bench runs, 8 random power-up states each, all pass (96 runs)

The same with 24 starts per run (seeds 101 to 388, a wider look that is not the check)::

    power_up_sim: PASS, 12 bench runs, 24 random power-up states each, all pass (288 runs)

Revision 2's copy, ``make rev2-power-up``::

    power_up_sim: PASS, 12 bench runs, 8 random power-up states each, all pass (96 runs)

The probe, ``make probe-rtl``, on the copy without the reset of ``write_mode``::

    PASS  lost reset of write_mode, power-up check: exit 1, found 'runs from random power-up states fail'
    RTL PROBES PASS

On a copy whose change leaves the RTL as it is, the same probe fails (the check exits 0 with
12 of 12 runs passing at one start each), as it must. The copy without the reset fails 17 of
the 96 runs: 3 of alloc and core_reset, 2 of drain, random and selftest,
1 of ecc, params, refresh, ring_reset and workload. The first::

    power_up_sim: FAIL, 17 of 96 runs from random power-up states fail; first: +test=random
    +upsets=tests/cases/random/upsets.txt seed 106: run random: 21910 mismatches, 0 protocol
    errors on A, 0 on B

The SRAM model's assertion
==========================

The check's first run, before commit b6e1d3b, failed one run of the present RTL (``reset_edges``,
seed 180) on the SRAM model's same-row collision assertion at edge 0::

    [0] %Error: fakeregfile_32x46.sv:41: Assertion failed in
    sched_pair_tb.dut.u_sched_a.u_payload.u_sram_read0.u_macro: fakeregfile_32x46: read and
    write of row 1 in the same edge

The bench's first core edge is at time 0, and the core reset, held low from power-up, reaches A's
registers at the fourth edge and B's at the sixth (two synchronizer stages, the delay stage and
B's two-cycle skew); before that the macro's enables and addresses come from registers that hold
their power-up values. The assertion now judges from the seventh rising edge. The fault list
drawn from the model is unchanged, and ``signoff run --only lock,design,bench,coverage,mutants``
passes on the change with the same two surviving mutants as before.

Not run
=======

The check runs on the RTL only. A register without reset that reaches neither the state
signature nor a compared output is not seen by it.

Run p28, the test command on a clean checkout of commit b6e1d3b (runs/runs.rst, row 53), ran the
check and its probe in its RTL stream with the same results::

    power_up_sim: PASS, 12 bench runs, 8 random power-up states each, all pass (96 runs)
    PASS  lost reset of write_mode, power-up check: exit 1, found 'runs from random power-up states fail'
    RTL PROBES PASS
