#!/usr/bin/env python3
"""Hold the final layout to the targets that the sign-off command does not measure."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_MAX_PCT = 32.0
HOLD_BUFFER_MAX_PCT = 10.0
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_RATIO = 2.0
CORE_CLK_INSERTION_MAX = 350.0
AXI_CLK_INSERTION_MAX = 420.0
CORE_CLK_SKEW_MAX = 80.0
SRAM_LEAD_MIN = 20.0
SRAM_LEAD_MAX = 50.0
SRAM_GROUPS = ["histogram", "line 0", "line 1", "line 2", "line 3"]
CORNERS = ["slow", "fast"]

# The die is snapped to the site and row grid, so its ratio can miss 2 by a fraction of a row.
ASPECT_TOLERANCE = 0.005

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NUMBER = r"(-?\d+(?:\.\d+)?)"


class Unreadable(Exception):
    pass


# Final DEF

def read_def(path, hold_pattern):
    masters = Counter()
    hold_count = 0
    declared = None
    die = None
    units = None
    statement = []
    in_components = False
    with open(path, encoding="ascii", errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    coordinates = [float(word) for word in words if re.fullmatch(NUMBER, word)]
                    if len(coordinates) != 4:
                        raise Unreadable(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = coordinates
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    in_components = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Unreadable(f"{path}: component not understood: {' '.join(statement)[:120]}")
            name, master = statement[1], statement[2]
            masters[master] += 1
            if STANDARD_CELL.search(master) and fnmatch.fnmatchcase(name, hold_pattern):
                hold_count += 1
            statement = []
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")

    if units is None or die is None:
        raise Unreadable(f"{path}: UNITS or DIEAREA missing")
    if sum(masters.values()) != declared:
        raise Unreadable(f"{path}: {sum(masters.values())} components read, {declared} declared")
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return {"masters": masters, "hold_count": hold_count, "die_um": die_size}


# Floorplan report

def read_floorplan(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            figures[words[0]] = [float(word) for word in words[1:]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: not understood: {line.strip()}") from None
    shapes = {"cell_area_um2": 1, "macro_area_um2": 1, "core_um": 2, "die_um": 2, "utilization_pct": 1}
    for key, count in shapes.items():
        if len(figures.get(key, [])) != count:
            raise Unreadable(f"{path}: no {key} with {count} figure(s)")

    # The stated utilization must follow from the areas beside it, or the report was misread.
    core_width, core_height = figures["core_um"]
    recomputed = 100 * (figures["cell_area_um2"][0] + figures["macro_area_um2"][0]) / (core_width * core_height)
    if abs(recomputed - figures["utilization_pct"][0]) > 0.01:
        raise Unreadable(f"{path}: utilization {figures['utilization_pct'][0]}% disagrees with its areas "
                         f"({recomputed:.2f}%)")
    return figures


# Clock report

CLOCK_LINES = [
    ("counts", re.compile(r"core_clk flops (\d+) \((\d+) on port paths, (\d+) pixel-stream port registers\), "
                          r"axi_clk flops (\d+), SRAMs (\d+)")),
    ("corner", re.compile(r"(\w+) corner \(ps\)")),
    ("heading", re.compile(r"insertion delay\s+min\s+mean\s+max")),
    ("lead", re.compile(rf"SRAM (.+?)\s+ahead of the flops' mean by {NUMBER}")),
    ("skew", re.compile(rf"core_clk skew over flops {NUMBER}")),
    ("ports", re.compile(rf"core_clk registers on port paths from {NUMBER} to {NUMBER}")),
    ("hold", re.compile(rf"hold buffers (\d+), {NUMBER} um2, {NUMBER}% of the standard-cell area \({NUMBER} um2\)")),
    ("insertion", re.compile(rf"(.+?)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}")),
]


def read_clock_report(path):
    report = {"corners": {}}
    corner = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        for kind, pattern in CLOCK_LINES:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            raise Unreadable(f"{path}:{number}: not understood: {line}")

        if kind == "counts":
            report["counts"] = [int(value) for value in match.groups()]
        elif kind == "corner":
            corner = report["corners"].setdefault(match[1], {"insertion": {}, "lead": {}})
        elif kind == "hold":
            report["hold"] = (int(match[1]), float(match[3]))
        elif kind == "heading":
            pass
        elif corner is None:
            raise Unreadable(f"{path}:{number}: figure outside a corner: {line}")
        elif kind == "lead":
            corner["lead"][match[1]] = float(match[2])
        elif kind == "skew":
            corner["skew"] = float(match[1])
        elif kind == "ports":
            corner["ports"] = (float(match[1]), float(match[2]))
        elif kind == "insertion":
            corner["insertion"][match[1]] = tuple(float(value) for value in match.groups()[1:])
    return report


def corner_figure(report, corner, *keys):
    value = report["corners"].get(corner)
    if value is None:
        raise Unreadable(f"clock report: no {corner} corner")
    for key in keys:
        if key not in value:
            raise Unreadable(f"clock report: no '{key}' at the {corner} corner")
        value = value[key]
    return value


# Targets

def check_slvt(design):
    masters = design["masters"]
    excluded = {"taps": Counter(), "fillers": Counter(), "macros": Counter()}
    standard = Counter()
    for master, count in masters.items():
        if master.startswith("TAPCELL"):
            excluded["taps"][master] = count
        elif master.startswith(("FILLER", "DECAP")):
            excluded["fillers"][master] = count
        elif not STANDARD_CELL.search(master):
            excluded["macros"][master] = count
        else:
            standard[STANDARD_CELL.search(master)[1]] += count
    total = sum(standard.values())
    if total == 0:
        raise Unreadable("DEF: no standard cells")
    share = 100 * standard["SL"] / total
    left_out = ", ".join(f"{sum(group.values())} {kind} ({' '.join(sorted(group))})"
                         for kind, group in excluded.items() if group)
    return (share <= SLVT_MAX_PCT,
            f"{share:.1f}% SLVT ({standard['SL']} of {total} standard cells), limit {SLVT_MAX_PCT:g}%; "
            f"not counted: {left_out}")


def check_hold_buffers(design, clocks):
    if "hold" not in clocks:
        raise Unreadable("clock report: no hold buffer line")
    count, share = clocks["hold"]

    # A report of another layout would count other buffers.
    if count != design["hold_count"]:
        raise Unreadable(f"clock report counts {count} hold buffers, the DEF has {design['hold_count']}")
    text = f"{share:.2f}% of standard-cell area ({count} cells), under {HOLD_BUFFER_MAX_PCT:g}%"
    return share < HOLD_BUFFER_MAX_PCT, text


def check_utilization(floorplan):
    utilization = floorplan["utilization_pct"][0]
    return (abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
            f"{utilization:.2f}%, {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE:g}%")


def check_outline(floorplan, design):
    width, height = floorplan["die_um"]
    ratio = width / height
    final_width, final_height = design["die_um"]
    same_die = abs(final_width - width) < 0.001 and abs(final_height - height) < 0.001
    text = f"die {width:.3f} x {height:.3f} um, ratio {ratio:.4f}, {ASPECT_RATIO:g}:1 +/- {ASPECT_TOLERANCE:g}"
    if not same_die:
        text += f"; final DEF die {final_width:.3f} x {final_height:.3f} um differs"
    return abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE and same_die, text


def check_insertion(clocks, row, limit):
    figures = {corner: corner_figure(clocks, corner, "insertion", row)[2] for corner in CORNERS}
    text = ", ".join(f"{value:.1f} ps {corner}" for corner, value in figures.items())
    return max(figures.values()) <= limit, f"max {text}, limit {limit:g} ps"


def check_skew(clocks):
    figures = {corner: corner_figure(clocks, corner, "skew") for corner in CORNERS}
    text = ", ".join(f"{value:.1f} ps {corner}" for corner, value in figures.items())
    return max(figures.values()) <= CORE_CLK_SKEW_MAX, f"{text}, limit {CORE_CLK_SKEW_MAX:g} ps"


def check_sram_lead(clocks):
    leads = corner_figure(clocks, "slow", "lead")
    if sorted(leads) != sorted(SRAM_GROUPS):
        raise Unreadable(f"clock report: SRAM groups {sorted(leads)}, expected {SRAM_GROUPS}")
    text = ", ".join(f"{group} {leads[group]:.1f}" for group in SRAM_GROUPS)
    passed = all(SRAM_LEAD_MIN <= value <= SRAM_LEAD_MAX for value in leads.values())
    return passed, f"slow corner {text} ps, {SRAM_LEAD_MIN:g} to {SRAM_LEAD_MAX:g} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan report")
    parser.add_argument("--clock-report", required=True, help="clock report of the same layout")
    parser.add_argument("--hold-buffer-names", required=True, help="instance name pattern of hold buffers")
    arguments = parser.parse_args()

    inputs = {}
    readers = {
        "DEF": lambda: read_def(arguments.def_file, arguments.hold_buffer_names),
        "floorplan": lambda: read_floorplan(arguments.floorplan),
        "clocks": lambda: read_clock_report(arguments.clock_report),
    }
    for name, reader in readers.items():
        try:
            inputs[name] = reader()
        except (OSError, UnicodeDecodeError, ValueError, IndexError, Unreadable) as error:
            inputs[name] = error

    targets = [
        ("SLVT share", ["DEF"], lambda: check_slvt(inputs["DEF"])),
        ("hold buffers", ["DEF", "clocks"], lambda: check_hold_buffers(inputs["DEF"], inputs["clocks"])),
        ("starting utilization", ["floorplan"], lambda: check_utilization(inputs["floorplan"])),
        ("outline", ["floorplan", "DEF"], lambda: check_outline(inputs["floorplan"], inputs["DEF"])),
        ("insertion delay core_clk", ["clocks"],
         lambda: check_insertion(inputs["clocks"], "core_clk flops and SRAMs", CORE_CLK_INSERTION_MAX)),
        # axi_clk clocks no SRAM, so its flops give the whole figure.
        ("insertion delay axi_clk", ["clocks"],
         lambda: check_insertion(inputs["clocks"], "axi_clk flops", AXI_CLK_INSERTION_MAX)),
        ("skew core_clk flops", ["clocks"], lambda: check_skew(inputs["clocks"])),
        ("SRAM clock lead", ["clocks"], lambda: check_sram_lead(inputs["clocks"])),
    ]

    failures = 0
    for title, needs, check in targets:
        broken = [inputs[name] for name in needs if isinstance(inputs[name], Exception)]
        if broken:
            passed, text = False, f"cannot check: {broken[0]}"
        else:
            try:
                passed, text = check()
            except Unreadable as error:
                passed, text = False, f"cannot check: {error}"
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {title}: {text}")

    print(f"check_targets: {len(targets) - failures} of {len(targets)} targets pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
