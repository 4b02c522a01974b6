#!/usr/bin/env python3
"""The first input port register of a placed DEF moved 100 um into the core, in place: a deliberate test bug."""

import os
import re
import sys

PLACEMENT = re.compile(r"^(\s*-\s+(u_input\.port_data\S*)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$",
                       re.S)
DISTANCE = 100000  # DEF units of 1 nm


def main():
    path = sys.argv[1]
    moved = None
    with open(path, encoding="ascii") as source, open(path + ".new", "w", encoding="ascii") as target:
        for line in source:
            if moved is None:
                match = PLACEMENT.match(line)
                if match:
                    moved = match[2]
                    line = match[1] + str(int(match[3]) + DISTANCE) + match[4]
            target.write(line)
    if moved is None:
        os.remove(path + ".new")
        sys.exit(f"move_port_register: no input port register in {path}")

    # A new file, so that a linked copy of the build keeps its original
    os.replace(path + ".new", path)
    print(f"move_port_register: {path}: {moved} moved 100 um east")


if __name__ == "__main__":
    main()
