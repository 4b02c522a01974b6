"""Sign-off slack at the ends that an ECO reaches, before and after: setup at SS and hold at FF in
each mode, read from the sta.tsv tables of two sign-off runs. An end that one run lacks reads as
'none'; an end that neither has, or a table that is missing, fails."""

import argparse
import re
import sys
from pathlib import Path

RUNS = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "SS", "max"), ("shift", "FF", "min")]


def read(folder, mode, corner, kind):
    path = Path(folder) / mode / corner / "sta.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"eco_paths: FAIL, cannot read {path}: {error.strerror}")
    slacks = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind or fields[2].split()[-1] not in ("setup", "hold"):
            continue
        end = fields[5]
        value = float(fields[4]) * 1000.0
        slacks[end] = min(value, slacks.get(end, value))
    if not slacks:
        sys.exit(f"eco_paths: FAIL, no {kind} slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="timing folder of the run before the ECO")
    parser.add_argument("--after", required=True, help="timing folder of the run after it")
    parser.add_argument("--ends", nargs="+", required=True, help="end pins, with * as the only wildcard")
    args = parser.parse_args()

    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'end':<52} {'before ps':>10} {'after ps':>10}")
    for mode, corner, kind in RUNS:
        before = read(args.before, mode, corner, kind)
        after = read(args.after, mode, corner, kind)
        for pattern in args.ends:
            match = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
            names = sorted({end for end in list(before) + list(after) if match.match(end)})
            if not names:
                sys.exit(f"eco_paths: FAIL, no end matches {pattern} in {mode} {corner}")
            for name in names:
                cells = [f"{table[name]:10.1f}" if name in table else f"{'none':>10}" for table in (before, after)]
                check = "setup" if kind == "max" else "hold"
                print(f"{mode:<6} {corner:<6} {check:<6} {name:<52} {cells[0]} {cells[1]}")


main()
