#!/usr/bin/env python3
"""The first SRAM of a placed DEF turned by 180 degrees, in place: a deliberate test bug."""

import os
import re
import sys

# N becomes S (R180) and FN becomes FS (MX), neither of which the floorplan allows.
TURNED = {"N": "S", "FN": "FS"}
PLACEMENT = re.compile(r"^(\s*-\s+(\S+)\s+fakeram_\w+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|FN)(\s*;.*)$",
                       re.S)


def main():
    path = sys.argv[1]
    turned = None
    with open(path, encoding="ascii") as source, open(path + ".new", "w", encoding="ascii") as target:
        for line in source:
            if turned is None:
                match = PLACEMENT.match(line)
                if match:
                    turned = (match[2], match[3])
                    line = match[1] + TURNED[match[3]] + match[4]
            target.write(line)
    if turned is None:
        os.remove(path + ".new")
        sys.exit(f"turn_macro: no SRAM placement in {path}")

    # A new file, so that a linked copy of the build keeps its original
    os.replace(path + ".new", path)
    print(f"turn_macro: {path}: {turned[0]} turned from {turned[1]} to {TURNED[turned[1]]}")


if __name__ == "__main__":
    main()
