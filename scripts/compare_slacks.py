#!/usr/bin/env python3
"""Compare two slack tables of scripts/handoff_timing.tcl, path group by path group and port by port."""

import argparse
import re
import sys

LINE = re.compile(r"^(group|port) \{([^}]*)\} (-?[0-9]+\.[0-9]+|none)$")


def read_table(path):
    entries = {}
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        sys.exit("compare_slacks: %s" % error)
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit("compare_slacks: %s:%d cannot be read: %r" % (path, number, line))
        kind, name, value = match.groups()
        entries[(kind, name)] = None if value == "none" else float(value)
    if not any(kind == "group" for kind, _ in entries) or not any(kind == "port" for kind, _ in entries):
        sys.exit("compare_slacks: %s lacks path groups or ports" % path)
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("handoff")
    parser.add_argument("--label", default="")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    args = parser.parse_args()

    reference = read_table(args.reference)
    handoff = read_table(args.handoff)
    faults = []
    worst = 0.0
    for key in sorted(set(reference) | set(handoff)):
        kind, name = key
        if key not in reference or key not in handoff:
            faults.append("%s %s is in one table only" % (kind, name))
            continue
        old, new = reference[key], handoff[key]
        if old is None or new is None:
            if old is not new:
                faults.append("%s %s: %s against %s" % (kind, name, old, new))
            continue
        worst = max(worst, abs(new - old))
        if abs(new - old) > args.tolerance:
            faults.append("%s %s: %.2f ps against %.2f ps" % (kind, name, new, old))

    groups = sum(1 for kind, _ in reference if kind == "group")
    ports = sum(1 for kind, _ in reference if kind == "port")
    for fault in faults:
        print("sdc slacks %s: %s" % (args.label, fault))
    verdict = "FAIL" if faults else "PASS"
    print("sdc slacks %s: %d groups and %d ports, largest difference %.3f ps, %s"
          % (args.label, groups, ports, worst, verdict))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
