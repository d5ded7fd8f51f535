#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_up_sim.py      Bench runs of the RTL from random power-up states
# ----------------------------------------------------------------------------
# Builds the testbench (tb/sched_pair_tb.sv) in Verilator with every variable
# left without an initial value drawn at random, and runs each bench run of
# design.json from several random power-up states, each with its own seed. A
# run passes when its last line is BENCH PASS with no BENCH FAIL.
#
# The check is aimed at a register that reset does not reach. Scheduler A and
# scheduler B take the same inputs and the same reset two cycles apart, so a
# register without reset keeps the same value in both copies for as long as
# they started equal; a bench run from zeros cannot tell it from a reset one.
# From a random power-up state each copy of such a register takes its own
# value, and where the register feeds the state signature or a compared
# output, the first compares after reset differ and the fault pair rises,
# which the bench compares with the reference model's. A start shows nothing
# when both copies hold the same value at the release of reset: when they
# drew the same value, or when the reset synchronizers' own random start let
# the logic run a few cycles before reset took hold. Each start has its own
# seed, so the 8 starts of each of the 12 runs are 96 different states.

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

BENCH_MODELS = ["rtl/models/fakeregfile_32x46.sv", "tests/models/ICGx1_ASAP7_75t_R.v"]
FIRST_SEED = 101


def verdict(passed, text):
    print("power_up_sim: %s, %s" % ("PASS" if passed else "FAIL", text))
    sys.exit(0 if passed else 1)


def last_lines(text, count=5):
    lines = [line for line in text.strip().splitlines() if line.strip()]
    return " | ".join(lines[-count:]) if lines else "no output"


def main():
    parser = argparse.ArgumentParser(description="Bench runs of sched_pair from random power-up states")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/ (a copy under build/)")
    parser.add_argument("--build", default="build/power_up")
    parser.add_argument("--starts", type=int, default=8, help="random power-up states per bench run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds per bench run")
    arguments = parser.parse_args()
    if arguments.starts < 1:
        verdict(False, "--starts must be at least 1")

    # Sources and runs
    try:
        with open("design.json") as f:
            design = json.load(f)
        runs = design["bench"]["plusargs"]
        period_ns = design["clocks"][0]["period_ns"]
        bench_files = design["bench"]["files"]
        top = design["bench"]["top"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        verdict(False, "design.json cannot be read: %s" % error)
    if not runs:
        verdict(False, "design.json names no bench run")
    rtl = arguments.rtl.rstrip("/")

    def stand_in(path):
        return rtl + path[3:] if path.startswith("rtl/") else path

    sources = [stand_in(path) for path in BENCH_MODELS + design["files"]] + bench_files
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        verdict(False, "missing source %s" % missing[0])
    if shutil.which("verilator") is None:
        verdict(False, "verilator not found")

    # Build: unique initial values, drawn at run time by +verilator+rand+reset+2
    build = os.path.abspath(arguments.build)
    if os.path.isdir(build):
        shutil.rmtree(build)
    os.makedirs(build)
    binary = os.path.join(build, "obj", "bench")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(arguments.jobs), "--Mdir", os.path.join(build, "obj"),
               "--top-module", top, "-o", "bench", "-I" + rtl, "-Itb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(build, "build.log"), "w") as f:
        f.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(binary):
        verdict(False, "Verilator cannot build the bench (exit %d): %s"
                % (result.returncode, last_lines(result.stdout + result.stderr)))

    # Runs: each start has its own seed, so no two starts share a power-up state
    jobs = []
    for index, plusargs in enumerate(runs):
        for start in range(arguments.starts):
            seed = FIRST_SEED + index * arguments.starts + start
            jobs.append((plusargs, seed))

    def simulate(job):
        plusargs, seed = job
        command = [binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % seed] + \
            plusargs.split() + ["+period_ns=%s" % period_ns]
        name = "%s seed %d" % (plusargs, seed)
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return name, False, "timed out after %d s" % arguments.timeout, command
        log = done.stdout + done.stderr
        lines = [line.strip() for line in log.splitlines() if line.strip()]
        bench_lines = [line for line in lines if line.startswith("BENCH")]
        passed = (done.returncode == 0 and bench_lines == ["BENCH PASS"]
                  and any(line.startswith("run ") for line in lines))
        reports = [line for line in lines if line.startswith("run ")]
        summary = reports[-1] if reports else last_lines(log, 2)
        return name, passed, summary, command

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(simulate, jobs))

    with open(os.path.join(build, "runs.log"), "w") as f:
        for name, passed, summary, command in outcomes:
            f.write("%s  %s: %s\n  %s\n" % ("PASS" if passed else "FAIL", name, summary, " ".join(command)))
    failed = [outcome for outcome in outcomes if not outcome[1]]
    if failed:
        name, _, summary, _ = failed[0]
        verdict(False, "%d of %d runs from random power-up states fail (%s); first: %s: %s"
                % (len(failed), len(outcomes), arguments.build + "/runs.log", name, summary))
    verdict(True, "%d bench runs, %d random power-up states each, all pass (%d runs)"
            % (len(runs), arguments.starts, len(outcomes)))


if __name__ == "__main__":
    main()
