#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# probe_rtl_checks.py      Faulty RTL that the project's own RTL checks must reject
# ----------------------------------------------------------------------------
# Each probe copies rtl/ under build/, changes one line of the copy and runs an
# own check on the copy, which must fail with the stated message. A change
# that does not apply to exactly one place fails the probe, since the copy
# would then not hold the fault.

import shutil
import subprocess
import sys
from pathlib import Path

WORK = Path("build/probes_rtl")

# Lost reset of the scheduler's write mode (rtl/scheduler.sv): from zeros the
# bench cannot tell it from the reset register, since A and B hold the same
# stale value; from a random power-up state A and B can leave reset in
# different modes, and the first compared signatures raise the fault pair.
LOST_RESET = ("rtl/scheduler.sv",
              "    if (rst)\n      write_mode <= 1'b0;\n",
              "    if (rst)\n      ;\n")


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def faulty_copy(name, change):
    path, old, new = change
    folder = WORK / name
    shutil.copytree("rtl", folder / "rtl")
    target = folder / path
    text = target.read_text()
    if text.count(old) != 1:
        return None, "the change applies to %d places of %s" % (text.count(old), path)
    target.write_text(text.replace(old, new))
    return folder, ""


def probe(name, command, want_text):
    code, text = run(command)
    ok = code != 0 and want_text in text
    print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {code}, "
          f"{'found' if want_text in text else 'missing'} '{want_text}'")
    if not ok:
        print("\n".join(text.strip().splitlines()[-10:]))
    return ok


def main():
    if WORK.exists():
        shutil.rmtree(WORK)
    WORK.mkdir(parents=True)
    good = True

    folder, problem = faulty_copy("lost_reset", LOST_RESET)
    if folder is None:
        print(f"FAIL  lost reset of write_mode: {problem}")
        good = False
    else:
        good &= probe("lost reset of write_mode, power-up check",
                      [sys.executable, "scripts/power_up_sim.py", "--rtl", str(folder / "rtl"),
                       "--build", str(folder / "power_up")],
                      "runs from random power-up states fail")

    print("RTL PROBES " + ("PASS" if good else "FAIL"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
