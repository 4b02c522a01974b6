#!/usr/bin/env python3
"""Every logic cell of a final DEF swapped to its SLVT twin, in place: a deliberate test bug."""

import glob
import os
import re
import sys

# Taps, fillers and decaps stay, since the target leaves them out of its count.
KEPT = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^(\s*-\s+\S+\s+)(\w+)_ASAP7_75t_(R|L)(\s.*)$", re.S)


def slvt_masters():
    pattern = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_SL_*.lef")
    names = set()
    for path in glob.glob(pattern):
        with open(path, encoding="ascii") as lef:
            names.update(re.findall(r"^MACRO\s+(\w+)", lef.read(), re.M))
    if not names:
        sys.exit(f"swap_to_slvt: no SLVT cells in {pattern}")
    return names


def main():
    path = sys.argv[1]
    available = slvt_masters()
    swapped = 0
    in_components = False
    with open(path, encoding="ascii") as source, open(path + ".new", "w", encoding="ascii") as target:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = CELL.match(line)
                if match and not match[2].startswith(KEPT) and f"{match[2]}_ASAP7_75t_SL" in available:
                    line = f"{match[1]}{match[2]}_ASAP7_75t_SL{match[4]}"
                    swapped += 1
            target.write(line)
    if not swapped:
        os.remove(path + ".new")
        sys.exit(f"swap_to_slvt: no cell to swap in {path}")

    # A new file, so that a linked copy of the build keeps its original
    os.replace(path + ".new", path)
    print(f"swap_to_slvt: {path}: {swapped} cells swapped to SLVT")


if __name__ == "__main__":
    main()
