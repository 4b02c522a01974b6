#!/usr/bin/env python3
"""List the spare cells of a layout by group, and check them against the placed layout."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_(\d+)_\w+$")
TIE_NET = re.compile(r"^spare_(\d+)_tie_(low|high)$")
SPARE_PIN = re.compile(r"\(\s*(spare_\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")


class SpareError(Exception):
    pass


def read_lef(paths):
    """Size of every macro, and the signal input pins of each."""
    sizes = {}
    inputs = defaultdict(set)
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise SpareError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = direction = use = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                if direction == "INPUT" and use == "SIGNAL":
                    inputs[macro].add(pin)
                pin = None
    return sizes, inputs


def read_def(path):
    """Components, DEF units, and the net on each pin of a spare cell."""
    components = {}
    pins = {}
    units = None
    section = None
    statement = []
    net = None
    try:
        file = open(path)
    except OSError as error:
        raise SpareError(f"cannot read DEF {path}: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS" and statement:
                    raise SpareError(f"{path}: COMPONENTS ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    head = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                    if not head:
                        raise SpareError(f"{path}: component not understood: {text.strip()[:80]}")
                    name, master = head.groups()
                    placement = PLACEMENT.search(text)
                    if not placement or placement.group(2) is None:
                        raise SpareError(f"{path}: {name} is not placed")
                    status, x, y, orient = placement.groups()
                    components[name] = (master, status, int(x), int(y), orient)
            else:
                if words[0] == "-":
                    net = words[1]
                for instance, pin in SPARE_PIN.findall(line):
                    if net is None:
                        raise SpareError(f"{path}: pin {instance}/{pin} outside a net")
                    pins[(instance, pin)] = net
    if units is None:
        raise SpareError(f"{path}: no UNITS DISTANCE MICRONS")
    if not components:
        raise SpareError(f"{path}: no COMPONENTS")
    return components, pins, units


def expected_cells(spec):
    cells = Counter()
    for entry in spec.split():
        master, _, count = entry.partition(":")
        if not count.isdigit():
            raise SpareError(f"group cell entry {entry!r} is not MASTER:COUNT")
        cells[master] += int(count)
    return cells


def check(final, placed, lef, cells, groups, used):
    components, pins, units = final
    sizes, inputs = lef
    problems = []

    # Count and types, group by group
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    by_group = defaultdict(Counter)
    members = defaultdict(list)
    for name, (master, *_) in spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name} does not follow spare_GROUP_CELL")
            continue
        by_group[int(match.group(1))][master] += 1
        members[int(match.group(1))].append(name)
    if sorted(by_group) != list(range(groups)):
        problems.append(f"{len(by_group)} groups found, {groups} expected (spare_00 to spare_{groups - 1:02d})")
    for group, found in sorted(by_group.items()):
        if found != cells:
            missing = cells - found
            extra = found - cells
            problems.append(f"group {group:02d}: missing {dict(missing)}, extra {dict(extra)}")

    # Fixed, and where placement left them
    if placed is not None:
        placed_components, placed_pins, _ = placed
        placed_spares = {name for name in placed_components if name.startswith("spare_")}
        for name in sorted(placed_spares - set(spares)):
            problems.append(f"{name} of the placed layout is gone")
        for name in sorted(set(spares) - placed_spares):
            problems.append(f"{name} is not in the placed layout")
        for name in sorted(placed_spares & set(spares)):
            if spares[name][2:] != placed_components[name][2:]:
                problems.append(f"{name} moved from {placed_components[name][2:]} to {spares[name][2:]}")
        for key, net in placed_pins.items():
            if key[0] in spares and key[0] not in used and pins.get(key) != net:
                problems.append(f"{key[0]}/{key[1]} was on {net}, now on {pins.get(key)}")
    for name, (master, status, *_) in sorted(spares.items()):
        if status != "FIXED":
            problems.append(f"{name} is {status}, not FIXED")

    # Every input of a spare left on a tie net of its own group, and the ties on nothing else. A
    # spare that an ECO used has left its ties for the logic.
    for name in sorted(used - set(spares)):
        problems.append(f"{name} is listed as used but is no spare of the layout")
    for name in sorted(used & set(spares)):
        master = spares[name][0]
        left = [pin for pin in sorted(inputs[master]) if TIE_NET.match(pins.get((name, pin)) or "")]
        if len(left) == len(inputs[master]):
            problems.append(f"{name} is listed as used but has every input on a tie net")
    for name, (master, *_) in sorted(spares.items()):
        if master not in inputs and master not in sizes:
            problems.append(f"{name}: master {master} is not in the LEF")
            continue
        if name in used:
            continue
        group = SPARE_NAME.match(name).group(1) if SPARE_NAME.match(name) else None
        for pin in sorted(inputs[master]):
            net = pins.get((name, pin))
            tie = TIE_NET.match(net or "")
            if not tie or tie.group(1) != group:
                problems.append(f"{name}/{pin} is on {net}, not a tie net of group {group}")
    for (instance, pin), net in pins.items():
        tie = TIE_NET.match(net)
        if tie and not instance.startswith(f"spare_{tie.group(1)}_"):
            problems.append(f"{net} reaches {instance}/{pin} of another group")

    # Nearest group of every logic cell, between cell centres
    def centre(master, x, y):
        width, height = sizes.get(master, (0.0, 0.0))
        return x / units + width / 2, y / units + height / 2

    centres = {}
    for group, names in members.items():
        points = [centre(spares[n][0], spares[n][2], spares[n][3]) for n in names]
        centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    farthest = (0.0, None)
    logic_area = 0.0
    for name, (master, status, x, y, _) in components.items():
        if master not in sizes:
            problems.append(f"{name}: master {master} is not in the LEF")
            continue
        if NOT_LOGIC.match(master) or name.startswith("spare_"):
            continue
        logic_area += sizes[master][0] * sizes[master][1]
        if centres:
            cx, cy = centre(master, x, y)
            nearest = min(math.hypot(cx - gx, cy - gy) for gx, gy in centres.values())
            if nearest > farthest[0]:
                farthest = (nearest, name)
    spare_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in spares.values() if m in sizes)
    return spares, centres, spare_area, logic_area, farthest, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    parser.add_argument("--placed", help="placed DEF, where the spares were put")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--cells", required=True, help="cells of one group, as MASTER:COUNT words")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--report", help="table of the spare cells")
    parser.add_argument("--used", help="spare cells that an ECO used, one name a line")
    args = parser.parse_args()

    try:
        cells = expected_cells(args.cells)
        lef = read_lef(args.lef)
        final = read_def(args.final)
        placed = read_def(args.placed) if args.placed else None
        used = set()
        if args.used:
            try:
                used = set(Path(args.used).read_text().split())
            except OSError as error:
                raise SpareError(f"cannot read the used spares {args.used}: {error.strerror}")
            if not used:
                raise SpareError(f"{args.used} lists no spare")
        spares, centres, spare_area, logic_area, farthest, problems = check(final, placed, lef, cells, args.groups,
                                                                            used)
    except SpareError as error:
        sys.exit(f"spare_list: FAIL: {error}")

    if problems:
        for problem in problems[:20]:
            print(f"spare_list: {problem}", file=sys.stderr)
        if len(problems) > 20:
            print(f"spare_list: and {len(problems) - 20} more", file=sys.stderr)
        sys.exit(f"spare_list: FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''} in {args.final}")

    units = final[2]
    summary = (f"{len(centres)} groups, {len(spares)} cells, {spare_area:.1f} um2 "
               f"({100 * spare_area / (logic_area + spare_area):.2f}% of {logic_area + spare_area:.0f} um2 of "
               f"cells without taps and fill), farthest logic cell {farthest[0]:.1f} um from a group "
               f"({farthest[1]})")
    if used:
        summary += f", {len(used)} used"
    if args.report:
        lines = [f"# {args.final}: {summary}"]
        if used:
            left = Counter(SPARE_NAME.match(name).group(1) for name in spares if name not in used)
            lines.append("# spares left by group: " + " ".join(f"{group}:{left[group]}" for group in sorted(left)))
        lines.append(f"{'group':>5}  {'cell':<20} {'instance':<24} {'x_um':>8} {'y_um':>8}" + ("  use" if used else ""))
        for name, (master, _, x, y, _) in sorted(spares.items()):
            group = SPARE_NAME.match(name).group(1)
            mark = ("  used" if name in used else "  free") if used else ""
            lines.append(f"{group:>5}  {master:<20} {name:<24} {x / units:8.3f} {y / units:8.3f}{mark}")
        Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"spare_list: PASS: {summary}")


if __name__ == "__main__":
    main()
