"""Registers of two netlists by instance name: those added and removed must be exactly the ones
named with --added and --removed."""

import argparse
import re
import sys

REGISTER = re.compile(r"^\s*((?:DFF|SDF|DHL|DLL|ICG)\w*)\s+(\\\S+|\w+)\s*\(", re.M)


def registers(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_registers: FAIL, cannot read {path}: {error}")
    names = {name.lstrip("\\") for _, name in REGISTER.findall(text)}
    if not names:
        sys.exit(f"compare_registers: FAIL, no register in {path}")
    return names


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--added", nargs="*", default=[])
parser.add_argument("--removed", nargs="*", default=[])
args = parser.parse_args()

base = registers(args.base)
changed = registers(args.changed)
added = sorted(changed - base)
removed = sorted(base - changed)
print(f"compare_registers: {len(base)} registers in {args.base}, {len(changed)} in {args.changed}")
for name in added:
    print(f"  added    {name}")
for name in removed:
    print(f"  removed  {name}")
if added != sorted(args.added) or removed != sorted(args.removed):
    print("compare_registers: FAIL, expected added: " + (" ".join(sorted(args.added)) or "none")
          + "; removed: " + (" ".join(sorted(args.removed)) or "none"))
    sys.exit(1)
print("compare_registers: PASS")
