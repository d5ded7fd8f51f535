#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state_sim.py      Icarus four-state check of outputs after reset
# ----------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys

BENCH = "tests/four_state/four_state_tb.sv"
MODELS = ["rtl/models/fakeregfile_32x46.sv", "tests/models/ICGx1_ASAP7_75t_R.v"]

# Icarus reports sensitivity to whole vectors as "sorry", which changes no result
HARMLESS = "constant selects in always_* processes are not fully supported"


def verdict(passed, text):
    print("four_state_sim: %s, %s" % ("PASS" if passed else "FAIL", text))
    sys.exit(0 if passed else 1)


def first_problem(log):
    problems = [line.strip() for line in log.splitlines()
                if ("error" in line or "sorry" in line) and HARMLESS not in line]
    if not problems:
        return log.strip().splitlines()[-1] if log.strip() else "no message"
    if len(problems) == 1:
        return problems[0]
    return "%s (and %d more)" % (problems[0], len(problems) - 1)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of sched_pair after reset")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/ (a copy under build/)")
    parser.add_argument("--build", default="build/four_state")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    # Sources
    with open("design.json") as f:
        design = json.load(f)
    rtl = arguments.rtl.rstrip("/")
    sources = [rtl + path[3:] if path.startswith("rtl/") else path for path in design["files"]]
    sources += MODELS + [BENCH]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        verdict(False, "missing source %s" % missing[0])
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            verdict(False, "%s not found" % tool)
    os.makedirs(arguments.build, exist_ok=True)

    # Compile
    image = os.path.join(arguments.build, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", image] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.build, "compile.log"), "w") as f:
        f.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(image):
        verdict(False, "Icarus cannot compile the design: %s" % first_problem(result.stdout + result.stderr))

    # Run
    command = ["vvp", "-n", image, "+cycles=%d" % arguments.cycles]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        verdict(False, "simulation timed out after %d s" % arguments.timeout)
    log = result.stdout + result.stderr
    with open(os.path.join(arguments.build, "sim.log"), "w") as f:
        f.write(" ".join(command) + "\n" + log)

    # Verdict
    lines = log.splitlines()
    results = [line for line in lines if line.startswith("FOUR-STATE")]
    unknowns = [line for line in lines if line.startswith("UNKNOWN")]
    summary = next((line for line in lines if line.startswith("four-state run")), "")
    if result.returncode != 0 or len(results) != 1:
        verdict(False, "simulation did not finish (exit %d): %s" % (result.returncode, first_problem(log)))
    if results[0] != "FOUR-STATE PASS":
        detail = unknowns[0] if unknowns else summary
        verdict(False, "%s; first: %s" % (results[0][len("FOUR-STATE FAIL "):], detail))
    verdict(True, "no control output unknown from core cycle 6 and ring edge 4 to core cycle %d, "
            "ring_out known through a read of the whole image at the first ready ring edge (%s)"
            % (arguments.cycles, summary.split(": ", 1)[-1]))


if __name__ == "__main__":
    main()
