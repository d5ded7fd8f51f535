#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_escape.py    Sign-off parasitics under the database's escaped names
# ----------------------------------------------------------------------------
# Clock tree synthesis names the nets and buffers of a gated clock after the
# gate's escaped name, with a backslash before each '/'
# (clknet_0_u_sched_a\/u_decode\/d2_clock). The sign-off extraction writes
# those names without the backslash, and OpenROAD's read_spef then finds
# none of them (STA-1650, STA-1648). This copy of a SPEF file gives each
# name in its name map that matches one of the listed database names, less
# the backslashes, the database's name back. flow/route_eco.tcl lists the
# names and reads the copy.
#
#   spef_escape.py --names FILE --in SPEF --out SPEF
#
# Prints how many names it restored and how many listed names the file did
# not hold; fails when the input has no name map.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--names", required=True)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    escaped = {}
    with open(args.names) as handle:
        for line in handle:
            name = line.rstrip("\n")
            if "\\/" in name:
                escaped[name.replace("\\/", "/")] = name

    restored = set()
    in_map = False
    seen_map = False
    with open(args.source) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                seen_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if fields[0][1:].isdigit() and len(fields) == 2:
                    name = fields[1].rstrip("\n")
                    if name in escaped:
                        line = f"{fields[0]} {escaped[name]}\n"
                        restored.add(name)
                else:
                    in_map = False
            out.write(line)
    if not seen_map:
        sys.exit(f"spef_escape: {args.source} has no *NAME_MAP section")
    print(f"spef_escape: {len(restored)} names restored, "
          f"{len(escaped) - len(restored)} listed names not in {args.source}")


if __name__ == "__main__":
    main()
