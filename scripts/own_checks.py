#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# own_checks.py      The project's own checks beside the sign-off command
# ----------------------------------------------------------------------------
# Runs each check that the sign-off command does not make, and judges it
# against signoff/pending. A check that fails is open when signoff/pending has
# a row under its key (a key without a colon); otherwise the run fails. A row
# whose check passes fails the run too, since it must be removed. A check that
# cannot run (a missing file or tool, a crash, a time-out) fails like any
# other.

import argparse
import subprocess
import sys
import time
from pathlib import Path

RESULTS = "build/flow/results/asap7/sched_pair/{variant}"
TIMEOUT_S = 4 * 3600


def checks(variant):
    results = RESULTS.format(variant=variant)
    floorplan = [sys.executable, "scripts/check_floorplan.py", "--results", results,
                 "--config", "flow/config.mk", "--placed"]
    return [
        ("floorplan_place", floorplan + ["3_place.odb"]),
        ("floorplan_cts", floorplan + ["4_cts.odb"]),
        ("floorplan_route", floorplan + ["6_final.odb"]),
        ("scan_shift", [sys.executable, "scripts/scan_shift_sim.py",
                        "--netlist", f"{results}/6_final.v",
                        "--chains", f"{results}/scan_chains.txt",
                        "--work", "build/own_checks/scan_shift"]),
        ("four_state", [sys.executable, "scripts/four_state_sim.py"]),
        ("power_up", [sys.executable, "scripts/power_up_sim.py"]),
        ("fault_bound", ["make", "--no-print-directory", "fault-inject"]),
    ]


def pending_keys(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if ":" not in key:
            keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser(description="Run the project's own checks.")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--logs", default="build/own_checks")
    parser.add_argument("--only", default="", help="comma-separated check names")
    args = parser.parse_args()

    pending = pending_keys(Path(args.pending))
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    selected = [name for name in args.only.split(",") if name]
    known = [name for name, _ in checks(args.variant)]
    for name in selected:
        if name not in known:
            print(f"OWN CHECKS FAIL: no check named {name}")
            return 1
    for key in pending:
        if key not in known:
            print(f"OWN CHECKS FAIL: pending row {key} names no check")
            return 1

    bad = 0
    opened = 0
    for name, command in checks(args.variant):
        if selected and name not in selected:
            continue
        start = time.time()
        log = logs / f"{name}.log"
        try:
            with log.open("w") as out:
                code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                      timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            code = f"cannot start ({error})"
        passed = code == 0
        last = log.read_text().strip().splitlines()[-1:] if log.exists() else []
        detail = last[0] if last else "no output"
        took = time.time() - start
        if passed and name in pending:
            verdict = "FAIL (passes, but signoff/pending still lists it)"
            bad += 1
        elif passed:
            verdict = "PASS"
        elif name in pending:
            verdict = f"OPEN ({pending[name]})"
            opened += 1
        else:
            verdict = f"FAIL (exit {code})"
            bad += 1
        print(f"{name:16s} {verdict}  [{took:.0f} s] {detail}")

    print("OWN CHECKS " + ("FAIL" if bad else "OPEN" if opened else "PASS"))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
