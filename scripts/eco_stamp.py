#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_stamp.py      The routed repair stage restarted by the content of its inputs
# ----------------------------------------------------------------------------
# make route-eco (flow/route_eco.mk) repairs the routed base variant and writes
# the variant closure through the flow's finish stage, which takes hours. As
# with the flow's own stages (scripts/flow_stamps.py), the stage is kept when
# the content of its inputs is the one that its stamp recorded and its results
# are the ones that it wrote, so that a resumed 'make signoff' on a kept build
# folder does not repeat it.
#
#   eco_stamp.py check   --stamp FILE --input FILE... --setting TEXT --result FILE...
#   eco_stamp.py prepare --stamp FILE --input FILE... --setting TEXT --result FILE...
#   eco_stamp.py record  --stamp FILE --input FILE... --setting TEXT --result FILE...
#
# check exits 0 when the stage is kept, and 1 with the reason otherwise.
# prepare removes the stamp and holds the inputs as they are when the stage
# starts; record stamps the held inputs and the results once it has ended
# well, so that a file edited while the stage runs makes it run again.

import argparse
import hashlib
import json
import sys
from pathlib import Path

FORMAT = 1


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def inputs(args):
    entries = {}
    for index, text in enumerate(args.setting):
        entries[f"setting {index}"] = text
    for name in args.input:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"eco_stamp: input {name} is missing")
        entries[f"file {name}"] = digest(path)
    return entries


def results(args):
    return {name: digest(name) for name in args.result}


def judge(args):
    """Return None when the stage is kept, else the reason to run it."""
    for name in args.result:
        if not Path(name).is_file():
            return f"result missing: {name}"
    stamp_path = Path(args.stamp)
    if not stamp_path.is_file():
        return "no stamp"
    try:
        stamp = json.loads(stamp_path.read_text())
    except json.JSONDecodeError:
        return "stamp unreadable"
    if stamp.get("format") != FORMAT or not {"inputs", "results"} <= set(stamp):
        return "stamp of another format"
    for name, value in results(args).items():
        if stamp["results"].get(name) != value:
            return f"result {name} differs from the stamp"
    recorded = stamp["inputs"]
    now = inputs(args)
    for key, value in now.items():
        if recorded.get(key) != value:
            return f"{key} changed" if key in recorded else f"new input {key}"
    for key in recorded:
        if key not in now:
            return f"input {key} dropped"
    return None


def write(path, content):
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_suffix(".tmp")
    temporary.write_text(json.dumps(content, indent=1) + "\n")
    temporary.replace(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("check", "prepare", "record"))
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--result", action="append", default=[])
    args = parser.parse_args()
    stamp_path = Path(args.stamp)
    pending_path = stamp_path.with_name(stamp_path.name + ".pending")

    if args.command == "check":
        reason = judge(args)
        if reason is None:
            print(f"eco_stamp: kept ({stamp_path})")
            return 0
        print(f"eco_stamp: runs again, {reason}")
        return 1
    if args.command == "prepare":
        stamp_path.unlink(missing_ok=True)
        write(pending_path, {"format": FORMAT, "inputs": inputs(args)})
        return 0
    for name in args.result:
        if not Path(name).is_file():
            raise SystemExit(f"eco_stamp: cannot record, {name} is missing")
    if not pending_path.is_file():
        raise SystemExit(f"eco_stamp: cannot record, {pending_path} is missing (no prepare)")
    held = json.loads(pending_path.read_text())
    write(stamp_path, {"format": FORMAT, "inputs": held["inputs"], "results": results(args)})
    pending_path.unlink()
    return 0


if __name__ == "__main__":
    sys.exit(main())
