#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# probe_checks.py      Bad inputs that the project's own checks must reject
# ----------------------------------------------------------------------------
# Each probe gives a check an input that is wrong on purpose and expects the
# check to fail with the stated message. The probes need a placed database
# (build/flow/results/asap7/sched_pair/VARIANT/3_place.odb and its floorplan).

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

RESULTS = "build/flow/results/asap7/sched_pair/{variant}"
WORK = Path("build/probes")

SWAP_TO_SLVT = r'''
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
swapped = 0
cells = [i for i in block.getInsts() if i.getMaster().getName().endswith("_ASAP7_75t_R")]
for inst in cells[: len(cells) // 2]:
    twin = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"swapped {swapped} RVT cells to SLVT")
odb.write_db(db, sys.argv[2])
'''

# Adds unplaced buffers to the floorplan database until the design area is
# sys.argv[3] percent of the core area; taps and macros count as check_floorplan
# counts them.
GROW_START = r'''
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu
total = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
        continue
    total += area(master)
buffer = db.findMaster("BUFx16f_ASAP7_75t_R")
added = 0
while 100 * total / core_area < float(sys.argv[3]):
    odb.dbInst_create(block, buffer, f"probe_area_{added}")
    total += area(buffer)
    added += 1
print(f"added {added} buffers: design area {total:.1f} um2, {100 * total / core_area:.2f}% of the core")
odb.write_db(db, sys.argv[2])
'''


def run(command, **kwargs):
    result = subprocess.run(command, capture_output=True, text=True, **kwargs)
    return result.returncode, result.stdout + result.stderr


def probe(name, command, want_code, want_text):
    code, text = run(command)
    ok = (code != 0) == (want_code != 0) and want_text in text
    print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {code}, "
          f"{'found' if want_text in text else 'missing'} '{want_text}'")
    if not ok:
        print("\n".join(text.strip().splitlines()[-10:]))
    return ok


def main():
    parser = argparse.ArgumentParser(description="Probe the project's own checks with bad inputs.")
    parser.add_argument("--variant", default="base")
    args = parser.parse_args()
    results = Path(RESULTS.format(variant=args.variant))
    for name in ("3_place.odb", "2_1_floorplan.odb"):
        if not (results / name).exists():
            print(f"PROBES FAIL: {results / name} missing")
            return 1

    if WORK.exists():
        shutil.rmtree(WORK)
    WORK.mkdir(parents=True)
    good = True

    # SLVT share: half of the RVT cells swapped to SLVT
    slvt = WORK / "slvt"
    slvt.mkdir()
    shutil.copy(results / "2_1_floorplan.odb", slvt)
    script = WORK / "swap_to_slvt.py"
    script.write_text(SWAP_TO_SLVT)
    code, text = run(["openroad", "-python", "-no_splash", "-exit", str(script),
                      str(results / "3_place.odb"), str(slvt / "3_place.odb")])
    if code != 0 or not (slvt / "3_place.odb").exists():
        print("PROBES FAIL: the SLVT swap did not run\n" + text[-2000:])
        return 1
    good &= probe("SLVT share above 25%",
                  [sys.executable, "scripts/check_floorplan.py", "--results", str(slvt),
                   "--config", "flow/config.mk"], 1, "SLVT share")

    # Starting utilization above 54% + 2 points
    grown = WORK / "grown"
    grown.mkdir()
    shutil.copy(results / "3_place.odb", grown)
    script = WORK / "grow_start.py"
    script.write_text(GROW_START)
    code, text = run(["openroad", "-python", "-no_splash", "-exit", str(script),
                      str(results / "2_1_floorplan.odb"), str(grown / "2_1_floorplan.odb"), "56.1"])
    if code != 0 or not (grown / "2_1_floorplan.odb").exists():
        print("PROBES FAIL: the area growth did not run\n" + text[-2000:])
        return 1
    good &= probe("starting utilization above its tolerance",
                  [sys.executable, "scripts/check_floorplan.py", "--results", str(grown),
                   "--config", "flow/config.mk"], 1, "FAIL starting utilization 56.1%")

    # Outline: settings whose die differs from the placed database's
    config = WORK / "config.mk"
    text = Path("flow/config.mk").read_text()
    config.write_text(text.replace("export DIE_AREA  = 0 0 132.432 158.486", "export DIE_AREA  = 0 0 140.0 168.0"))
    good &= probe("die differs from the settings",
                  [sys.executable, "scripts/check_floorplan.py", "--results", str(results),
                   "--config", str(config)], 1, "DIE_AREA of the database")

    # Own-check runner: a failing check that signoff/pending does not list
    pending = WORK / "pending"
    pending.write_text("")
    runner = [sys.executable, "scripts/own_checks.py", "--variant", "missing-variant",
              "--pending", str(pending), "--logs", str(WORK / "logs"), "--only", "floorplan_place"]
    good &= probe("unlisted failing check", runner, 1, "floorplan_place  FAIL")

    # The same failure listed under its key is open, and the run passes.
    pending.write_text("floorplan_place probe: the database is missing on purpose\n")
    good &= probe("listed failing check", runner, 0, "OWN CHECKS OPEN")

    # A row under which nothing fails must go.
    pending.write_text("four_state probe: listed although it passes\n")
    good &= probe("stale pending row",
                  [sys.executable, "scripts/own_checks.py", "--pending", str(pending),
                   "--logs", str(WORK / "logs"), "--only", "four_state"], 1, "still lists it")

    # A row that names no check
    pending.write_text("no_such_check probe\n")
    good &= probe("pending row naming no check", runner, 1, "names no check")

    print("PROBES " + ("PASS" if good else "FAIL"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
