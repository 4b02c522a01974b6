#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some outputs of its top module turned into internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        names.remove(port)

    body = text[header.end():]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    ports = ",\n    ".join(names)
    with open(args.output, "w") as file:
        file.write(text[:header.start()] + f"module {args.top} ({ports});" + body)


if __name__ == "__main__":
    main()
