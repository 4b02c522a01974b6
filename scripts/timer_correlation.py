#!/usr/bin/env python3
"""Hold slack of the open timer's sessions against the sign-off run's, end by end."""

import argparse
import csv
import sys
from pathlib import Path


def signoff_slacks(facts):
    """Worst hold slack (ps) at each end of a sign-off timing table."""
    slacks = {}
    starts = {}
    with open(facts, newline="") as table:
        for row in csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE):
            if len(row) < 7 or row[0] != "slack" or row[1] != "min":
                continue
            slack = float(row[4]) * 1000
            end = row[5]
            if end not in slacks or slack < slacks[end]:
                slacks[end] = slack
                starts[end] = row[6]
    return slacks, starts


def session_slacks(ends):
    slacks = {}
    starts = {}
    with open(ends, newline="") as table:
        for row in csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE):
            slack, end, start = float(row[0]), row[1], row[2]
            if end not in slacks or slack < slacks[end]:
                slacks[end] = slack
                starts[end] = start
    return slacks, starts


def named_slacks(summary):
    """Slack lines of a session's summary, at the ends that sign-off lists."""
    slacks = {}
    for line in Path(summary).read_text().splitlines():
        if line.startswith("slack at ") and line.endswith(" ps"):
            name, _, value = line[len("slack at "):-len(" ps")].rpartition(": ")
            slacks[name] = float(value)
    return slacks


def ends(arguments):
    """The worst hold ends of the sign-off tables and the worst of them from an input port."""
    names = set()
    for facts in arguments.signoff:
        slacks, starts = signoff_slacks(facts)
        if not slacks:
            sys.exit(f"timer correlation: no hold slack in {facts}")
        names.update(sorted(slacks, key=slacks.get)[:arguments.count])
        names.update(sorted((end for end in slacks if "/" not in starts[end]), key=slacks.get)[:arguments.count])
    print("\n".join(sorted(names)))


def compare(arguments):
    signoff, signoff_starts = signoff_slacks(arguments.signoff)
    if not signoff:
        sys.exit(f"timer correlation: no hold slack in {arguments.signoff}")
    session, session_starts = session_slacks(arguments.session + "_ends.tsv")
    if not session:
        sys.exit(f"timer correlation: no hold slack in {arguments.session}_ends.tsv")
    session.update({end: slack for end, slack in named_slacks(arguments.session + ".txt").items() if end not in session})

    def rows(title, names, starts):
        print(f"{title}\n{'end':64} {'start':28} {'open':>8} {'sign-off':>9} {'gap':>7}")
        for end in names:
            mine = session.get(end)
            theirs = signoff.get(end)
            gap = f"{mine - theirs:+7.2f}" if mine is not None and theirs is not None else "      -"
            mine = f"{mine:8.2f}" if mine is not None else "       -"
            theirs = f"{theirs:9.2f}" if theirs is not None else "        -"
            print(f"{end:64} {starts.get(end, ''):28} {mine} {theirs} {gap}")
        print()

    print(Path(arguments.session + ".txt").read_text().split("slack at ")[0])
    worst_signoff = sorted(signoff, key=signoff.get)[:arguments.count]
    worst_session = sorted(session_starts, key=session.get)[:arguments.count]
    ports = sorted((end for end in signoff if "/" not in signoff_starts[end]), key=signoff.get)[:arguments.count]
    rows("worst hold ends of sign-off (ps)", worst_signoff, signoff_starts)
    rows("worst hold ends of the open timer (ps)", worst_session, session_starts)
    rows("worst hold ends from input ports in sign-off (ps)", ports, signoff_starts)

    common = [end for end in session_starts if end in signoff]
    gaps = [session[end] - signoff[end] for end in common]
    print(f"{len(common)} ends in both: gap from {min(gaps):+.2f} to {max(gaps):+.2f} ps\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("ends", help="hold ends to look up in the open timer")
    listing.add_argument("--signoff", nargs="+", required=True, help="sign-off timing tables (sta.tsv)")
    listing.add_argument("--count", type=int, default=10)
    table = commands.add_parser("compare", help="slacks of one session against one sign-off table")
    table.add_argument("--signoff", required=True, help="sign-off timing table (sta.tsv) of the same mode and corner")
    table.add_argument("--session", required=True, help="session report prefix, without _ends.tsv or .txt")
    table.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()
    {"ends": ends, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
