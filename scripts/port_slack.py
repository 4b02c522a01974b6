#!/usr/bin/env python3
"""Sign-off slack of the pixel-stream port paths, from the sign-off command's timing tables, and the
block model's checks and delays at two of their pins."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("in_data, in_sof, in_eol, in_valid", "start", re.compile(r"^(in_data\[\d+\]|in_sof|in_eol|in_valid)$")),
    ("in_ready", "end", re.compile(r"^in_ready$")),
    ("out_data, out_sof, out_eol, out_valid", "end", re.compile(r"^(out_data\[\d+\]|out_sof|out_eol|out_valid)$")),
    ("out_ready", "start", re.compile(r"^out_ready$")),
]
RUNS = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "SS", "max"), ("shift", "FF", "min")]


def worst(table, side):
    found = {name: None for name, _, _ in GROUPS}
    rows = 0
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"port slack: {table}: unreadable slack row: {line!r}")
        if fields[1] != side:
            continue
        rows += 1
        slack, end, start = float(fields[4]), fields[5], fields[6]
        for name, where, pattern in GROUPS:
            if pattern.match(start if where == "start" else end):
                if found[name] is None or slack < found[name][0]:
                    found[name] = (slack, start, end)
    if rows == 0:
        sys.exit(f"port slack: {table}: no {side} slack rows")
    for name, value in found.items():
        if value is None:
            sys.exit(f"port slack: {table}: no {side} path for {name}")
    return found


# Table ranges of the arcs at a pin of a Liberty model: {timing_type: (least, most)}
def liberty_arcs(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"port slack: no pin {pin} in the model")
    depth, end = 0, text.index("{", start)
    for index in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            body = text[start:index]
            break
    arcs = {}
    for timing in body.split("timing()")[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
        # delays and checks only, not the output transitions
        tables = re.findall(r"(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\w*\)\s*\{[^}]*?"
                            r"values\(([^;]*)\);", timing)
        numbers = [float(value) for table in tables for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table)]
        if not kind or not numbers:
            sys.exit(f"port slack: an arc of {pin} without a type or tables")
        least, most = arcs.get(kind[1], (min(numbers), max(numbers)))
        arcs[kind[1]] = (min(least, *numbers), max(most, *numbers))
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="timing folder of a sign-off run, holding MODE/PVT/sta.tsv")
    parser.add_argument("--liberty", nargs="*", default=[], help="block models to read at in_data[19] and out_data[0]")
    args = parser.parse_args()

    for path in args.liberty:
        text = Path(path).read_text()
        for pin in ("in_data[19]", "out_data[0]"):
            arcs = liberty_arcs(text, pin)
            ranges = ", ".join(f"{kind} {least:.1f} to {most:.1f}" for kind, (least, most) in sorted(arcs.items()))
            print(f"{Path(path).name} {pin}: {ranges} ps")

    for mode, pvt, side in RUNS:
        table = Path(args.timing) / mode / pvt / "sta.tsv"
        if not table.is_file():
            sys.exit(f"port slack: missing {table}")
        check = "setup" if side == "max" else "hold"
        print(f"{pvt} {mode} {check} (ps)")
        for name, (slack, start, end) in worst(table, side).items():
            print(f"  {name:40s} {1000 * slack:8.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
