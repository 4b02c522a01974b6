#!/usr/bin/env python3
"""One scan flop of a netlist with its clock pin tied low, in place: a deliberate test bug."""

import os
import re
import sys

# A flop of the settings block, on a core_clk leaf. The chain tracer follows SI and SE only, so
# only the shift simulation can see this.
FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_\w+\s+(\\u_core_settings\.\S+)\s+\(\.CLK\(([^)]+)\)")


def main():
    path = sys.argv[1]
    with open(path, encoding="ascii") as source:
        text = source.read()
    match = FLOP.search(text)
    if not match:
        sys.exit(f"stop_scan_clock: no scan flop of u_core_settings in {path}")
    start, end = match.span(2)
    with open(path + ".new", "w", encoding="ascii") as target:
        target.write(text[:start] + "1'b0" + text[end:])

    # A new file, so that a linked copy of the build keeps its original
    os.replace(path + ".new", path)
    print(f"stop_scan_clock: {path}: CLK of {match[1]} moved from {match[2]} to 1'b0")


if __name__ == "__main__":
    main()
