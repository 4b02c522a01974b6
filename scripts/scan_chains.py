#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths and inversions."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(R|L|SL)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
SPARE = re.compile(r"^spare_\d+_")
REPORT_LINE = re.compile(r"^chain (\d+) flops (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X | re.S)


class TraceError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = None


# Cell models

def read_models(paths):
    """Port directions and buffer or inverter function of every module in the model files."""
    models = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise TraceError(f"cannot read model file {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.groups()
            ports = {}
            if header and re.search(r"\b(input|output|inout)\b", header):
                direction = None
                for item in header[1:-1].split(","):
                    found = re.match(r"\s*(input|output|inout)\b", item)
                    if found:
                        direction = found.group(1)
                    ports[re.findall(r"\w+", item)[-1]] = direction
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", "", declaration.group(2))
                for port in re.findall(r"\w+", names):
                    ports[port] = declaration.group(1)
            inputs = [port for port, direction in ports.items() if direction == "input"]
            outputs = [port for port, direction in ports.items() if direction == "output"]
            kind = None
            if len(inputs) == 1 and len(outputs) == 1:
                gates = re.findall(r"^\s*(\w+)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", body, re.M)
                if gates == [("buf", outputs[0], inputs[0])]:
                    kind = "buffer"
                elif gates == [("not", outputs[0], inputs[0])]:
                    kind = "inverter"
            sequential = re.search(r"\baltos_(dff|latch)\w*\s*\(", body) is not None
            models[name] = {"ports": ports, "kind": kind, "sequential": sequential}
    return models


def resolve_cells(cells, models):
    """Map every cell of the netlist to a model, LVT and SLVT cells to their RVT twin."""
    resolved = {}
    for cell in sorted(cells):
        if cell in models:
            resolved[cell] = (cell, models[cell])
            continue
        twin = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if twin != cell and twin in models:
            resolved[cell] = (twin, models[twin])
            continue
        raise TraceError(f"no model for cell {cell}")
    return resolved


def write_wrappers(path, resolved):
    lines = ["// LVT and SLVT cells on the RVT models of the kit, written by scripts/scan_chains.py", ""]
    for cell, (twin, model) in sorted(resolved.items()):
        if twin == cell:
            continue
        ports = list(model["ports"])
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {model['ports'][port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {twin} base ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


# Netlist

class Netlist:
    def __init__(self, path, top):
        self.path = path
        try:
            self.text = Path(path).read_text()
        except OSError as error:
            raise TraceError(f"cannot read netlist {path}: {error.strerror}")
        except UnicodeDecodeError:
            raise TraceError(f"netlist {path} is not text")
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "other":
                raise TraceError(f"{self.where(match.start())}: unexpected character {match.group()!r}")
            if kind not in ("space", "skip"):
                self.tokens.append((kind, match.group(), match.start()))
        self.position = 0
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.read_module(top)

    def where(self, offset):
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def fail(self, message):
        if self.position < len(self.tokens):
            raise TraceError(f"{self.where(self.tokens[self.position][2])}: {message}")
        raise TraceError(f"{self.path}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends inside the module")
        return self.tokens[self.position][1]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def take_name(self):
        kind, token, _ = self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {token!r}")
        self.position += 1
        return token

    def take_number(self):
        kind, token, _ = self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)
        if kind != "number" or not token.isdigit():
            self.fail(f"expected an index, found {token!r}")
        self.position += 1
        return int(token)

    def take_range(self):
        self.take("[")
        msb = self.take_number()
        self.take(":")
        lsb = self.take_number()
        self.take("]")
        return msb, lsb

    # Module, declarations, assigns and instances

    def read_module(self, top):
        while self.position < len(self.tokens):
            if self.take() == "module" and self.peek() == top:
                break
        else:
            raise TraceError(f"{self.path}: no module {top}")
        self.take()
        if self.peek() == "#":
            self.fail("parameters of the top module are not read")
        self.ports = []
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.ports.append(self.take_name())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.read_declaration()
            elif word == "assign":
                self.read_assign()
            elif word in ("module", "reg", "supply0", "supply1", "tri", "always", "initial", "generate",
                          "parameter", "localparam", "function", "task"):
                self.fail(f"{word!r} is not read in a flat netlist")
            else:
                self.read_instance()

        for port in self.ports:
            if port not in self.directions:
                raise TraceError(f"{self.path}: port {port} has no direction")

    def read_declaration(self):
        kind = self.take()
        width = None
        if self.peek() == "[":
            width = self.take_range()
        while True:
            name = self.take_name()
            if kind != "wire":
                self.directions[name] = kind
            if width is not None:
                self.ranges[name] = width
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def read_assign(self):
        self.take("assign")
        left = self.read_expression()
        self.take("=")
        right = self.read_expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        self.assigns.extend(zip(left, right))

    def read_instance(self):
        start = self.tokens[self.position][2]
        cell = self.take_name()
        if self.peek() == "#":
            self.fail(f"parameters of instance of {cell} are not read")
        instance = Instance(cell, self.take_name(), start)
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{instance.name}: only named pin connections are read")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.read_expression()
            self.take(")")
            if pin in instance.pins:
                self.fail(f"{instance.name}: pin {pin} connected twice")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take(")")
        instance.end = self.tokens[self.position][2] + 1
        self.take(";")
        self.instances.append(instance)

    def read_expression(self):
        """Bits of a connection, most significant first. Constants come back as '0' and '1'."""
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.read_expression())
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        kind, token, _ = self.tokens[self.position]
        if kind == "number":
            self.position += 1
            return constant_bits(token, self)
        name = self.take_name()
        if self.peek() == "[":
            self.take()
            msb = self.take_number()
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = self.take_number()
            self.take("]")
            if name not in self.ranges:
                self.fail(f"{name} is not a vector")
            declared = span(*self.ranges[name])
            if msb not in declared or lsb not in declared:
                selected = msb if msb == lsb else f"{msb}:{lsb}"
                self.fail(f"{name}[{selected}] is outside [{self.ranges[name][0]}:{self.ranges[name][1]}]")
            return [f"{name}[{i}]" for i in span(msb, lsb)]
        if name in self.ranges:
            return [f"{name}[{i}]" for i in span(*self.ranges[name])]
        return [name]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token, netlist):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", token)
    if not match:
        netlist.fail(f"constant {token} is not read")
    width, base, digits = match.groups()
    value = int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
    width = int(width) if width else 32
    return [str((value >> i) & 1) for i in reversed(range(width))]


def net_text(bit):
    """A net bit as Verilog text; an escaped name needs its closing space."""
    return bit + " " if bit.startswith("\\") else bit


# Tracing

class Design:
    def __init__(self, netlist, resolved):
        self.netlist = netlist
        self.resolved = resolved
        self.drivers = defaultdict(list)
        self.flops = []
        self.spares = []
        self.others = []
        self.gates = []

        for port, direction in netlist.directions.items():
            if direction == "input":
                bits = [f"{port}[{i}]" for i in span(*netlist.ranges[port])] if port in netlist.ranges else [port]
                for bit in bits:
                    self.drivers[bit].append(("port", bit))
        for left, right in netlist.assigns:
            self.drivers[left].append(("assign", right))

        for instance in netlist.instances:
            model = resolved[instance.cell][1]
            for pin, bits in instance.pins.items():
                direction = model["ports"].get(pin)
                if direction is None:
                    raise TraceError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if direction in ("output", "inout"):
                    for bit in bits:
                        if bit not in ("0", "1"):
                            self.drivers[bit].append((instance, pin))
            if SCAN_FLOP.match(instance.cell) and SPARE.match(instance.name):
                self.spares.append(instance)
            elif SCAN_FLOP.match(instance.cell):
                self.flops.append(instance)
            elif CLOCK_GATE.match(instance.cell):
                self.gates.append(instance)
            elif model["sequential"]:
                self.others.append(instance)

    def kind(self, instance):
        return self.resolved[instance.cell][1]["kind"]

    def single(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise TraceError(f"{instance.name}: pin {pin} is not connected to one net")
        return bits[0]

    def source(self, bit, what):
        """The port that drives a net through buffers and inverters, and the count of inversions."""
        inversions = 0
        seen = set()
        while True:
            if bit in ("0", "1"):
                raise TraceError(f"{what} is tied to {bit}")
            if bit in seen:
                raise TraceError(f"{what} runs in a loop at {bit}")
            seen.add(bit)
            drivers = self.drivers.get(bit, [])
            if len(drivers) != 1:
                raise TraceError(f"{what}: net {bit} has {len(drivers)} drivers")
            driver, pin = drivers[0]
            if driver == "port":
                return pin, inversions
            if driver == "assign":
                bit = pin
                continue
            kind = self.kind(driver)
            if kind not in ("buffer", "inverter"):
                raise TraceError(f"{what} comes from {driver.cell} {driver.name} pin {pin}")
            if kind == "inverter":
                inversions += 1
            model = self.resolved[driver.cell][1]
            source_pin = next(p for p, d in model["ports"].items() if d == "input")
            bit = self.single(driver, source_pin)

    def trace(self, chain):
        """Flops of a chain from scan_in to scan_out, and the count of inversions on the way."""
        bit = f"scan_out[{chain}]"
        flops = []
        nets = []
        inversions = 0
        seen = set()
        while True:
            if bit in ("0", "1"):
                raise TraceError(f"chain {chain} is tied to {bit} after {len(flops)} flops from its end")
            if bit in seen:
                raise TraceError(f"chain {chain} runs in a loop at net {bit}")
            seen.add(bit)
            drivers = self.drivers.get(bit, [])
            if len(drivers) != 1:
                raise TraceError(f"chain {chain}: net {bit} has {len(drivers)} drivers")
            driver, pin = drivers[0]
            if driver == "port":
                if pin != f"scan_in[{chain}]":
                    raise TraceError(f"chain {chain} starts at port {pin}")
                break
            if driver == "assign":
                bit = pin
                continue
            if SCAN_FLOP.match(driver.cell) and pin == "QN":
                flops.append(driver)
                inversions += 1
                bit = self.single(driver, "SI")
                nets.append(bit)
                continue
            kind = self.kind(driver)
            if kind is None:
                raise TraceError(f"chain {chain} passes through {driver.cell} {driver.name} pin {pin}, "
                                 f"{len(flops)} flops from its end")
            if kind == "inverter":
                inversions += 1
            model = self.resolved[driver.cell][1]
            source_pin = next(p for p, d in model["ports"].items() if d == "input")
            bit = self.single(driver, source_pin)
        flops.reverse()
        nets.reverse()
        return flops, nets, inversions


def read_report(path, count):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read chain report {path}: {error.strerror}")
    lengths = {}
    for number, line in enumerate(lines, 1):
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise TraceError(f"{path}:{number}: line not understood: {line!r}")
        chain, flops, first, last = map(int, match.groups())
        if first != chain or last != chain:
            raise TraceError(f"{path}:{number}: chain {chain} is not on scan_in[{chain}] and scan_out[{chain}]")
        if chain in lengths:
            raise TraceError(f"{path}:{number}: chain {chain} is listed twice")
        lengths[chain] = flops
    if sorted(lengths) != list(range(count)):
        raise TraceError(f"{path}: lists chains {sorted(lengths)}, not 0 to {count - 1}")
    return lengths


def check(design, chains, report):
    problems = []
    results = []
    seen = {}
    for chain in range(chains):
        try:
            flops, nets, inversions = design.trace(chain)
        except TraceError as error:
            problems.append(str(error))
            continue
        for flop in flops:
            if SPARE.match(flop.name):
                problems.append(f"spare flop {flop.name} is in chain {chain}")
            if flop.name in seen:
                problems.append(f"flop {flop.name} is in chains {seen[flop.name]} and {chain}")
            seen[flop.name] = chain
        results.append((chain, flops, nets, inversions))

    # Every flop in one chain, every flop and clock gate in test mode
    for flop in design.flops:
        if flop.name not in seen:
            problems.append(f"flop {flop.name} is in no chain")
        try:
            port, inversions = design.source(design.single(flop, "SE"), f"SE of {flop.name}")
            if port != "scan_en" or inversions % 2:
                problems.append(f"SE of {flop.name} comes from {'~' * (inversions % 2)}{port}, not scan_en")
        except TraceError as error:
            problems.append(str(error))
    for instance in design.others:
        problems.append(f"{instance.cell} {instance.name} is a register without scan")
    for gate in design.gates:
        try:
            port, inversions = design.source(design.single(gate, "SE"), f"SE of {gate.name}")
            if port != "test_mode" or inversions % 2:
                problems.append(f"SE of clock gate {gate.name} comes from "
                                f"{'~' * (inversions % 2)}{port}, not test_mode")
        except TraceError as error:
            problems.append(str(error))

    # Against the layout's own report
    if report is not None and results:
        lengths = [len(flops) for _, flops, _, _ in results]
        for chain, flops, _, _ in results:
            if len(flops) != report[chain]:
                problems.append(f"chain {chain} has {len(flops)} flops, the layout reports {report[chain]}")
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chains hold {min(lengths)} to {max(lengths)} flops, more than one apart")
    return results, problems


def break_chain(netlist, results, chain, path):
    """A copy of the netlist in which one flop of a chain takes the scan input of the flop before it."""
    flops, nets = next((flops, nets) for number, flops, nets, _ in results if number == chain)
    if len(flops) < 3:
        raise TraceError(f"chain {chain} is too short to break")
    middle = len(flops) // 2
    victim = flops[middle]
    text = netlist.text[victim.start:victim.end]
    new, count = re.subn(r"\.SI\s*\(\s*(?:\\\S+\s|[^)\s]+)\s*\)", f".SI({net_text(nets[middle - 1])})", text)
    if count != 1:
        raise TraceError(f"cannot find the SI pin of {victim.name}")
    Path(path).write_text(netlist.text[:victim.start] + new + netlist.text[victim.end:])
    print(f"scan_chains: {path}: SI of {victim.name} (flop {middle} of chain {chain}) moved from "
          f"{nets[middle]} to {nets[middle - 1]}, so {flops[middle - 1].name} leaves the chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
    parser.add_argument("--top", default="dbf")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell")
    parser.add_argument("--report", help="chain report of the layout flow to compare with")
    parser.add_argument("--summary", help="table of the chains")
    parser.add_argument("--plusargs", help="file of plusargs for the shift testbench")
    parser.add_argument("--wrappers", help="Verilog of the LVT and SLVT cells on the RVT models")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN", help="write a copy with this chain broken")
    parser.add_argument("--write", help="path of the broken copy")
    args = parser.parse_args()
    if (args.break_chain is None) != (args.write is None):
        parser.error("--break-chain and --write go together")

    try:
        report = read_report(args.report, args.chains) if args.report else None
        models = read_models(args.models)
        netlist = Netlist(args.netlist, args.top)
        resolved = resolve_cells({instance.cell for instance in netlist.instances}, models)
        for port in ("scan_in", "scan_out"):
            if netlist.ranges.get(port) != (args.chains - 1, 0):
                raise TraceError(f"{args.netlist}: {port} is not [{args.chains - 1}:0]")
        design = Design(netlist, resolved)
        results, problems = check(design, args.chains, report)
    except TraceError as error:
        sys.exit(f"scan_chains: FAIL: {error}")

    if problems:
        for problem in problems[:20]:
            print(f"scan_chains: {problem}", file=sys.stderr)
        if len(problems) > 20:
            print(f"scan_chains: and {len(problems) - 20} more", file=sys.stderr)
        sys.exit(f"scan_chains: FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''} in {args.netlist}")

    if args.wrappers:
        write_wrappers(args.wrappers, resolved)
    rows = [(chain, len(flops), inversions % 2, flops[0].name, flops[-1].name)
            for chain, flops, _, inversions in results]
    if args.summary:
        lines = [f"{'chain':>5} {'flops':>5} {'inverted':>8}  first flop / last flop"]
        lines += [f"{chain:5d} {length:5d} {parity:8d}  {first} / {last}" for chain, length, parity, first, last in rows]
        Path(args.summary).write_text("\n".join(lines) + "\n")
    if args.plusargs:
        lines = [f"+chains={args.chains}"]
        lines += [f"+chain_length_{chain}={length} +chain_inverted_{chain}={parity}"
                  for chain, length, parity, _, _ in rows]
        Path(args.plusargs).write_text("\n".join(lines) + "\n")
    lengths = [row[1] for row in rows]
    print(f"scan_chains: {args.netlist}: {args.chains} chains, {sum(lengths)} flops, {min(lengths)} to "
          f"{max(lengths)} a chain, {sum(row[2] for row in rows)} inverted, "
          f"{len(design.gates)} clock gates on test_mode, {len(design.spares)} spare flops in no chain")

    if args.break_chain is not None:
        if not 0 <= args.break_chain < args.chains:
            sys.exit(f"scan_chains: FAIL: no chain {args.break_chain}")
        try:
            break_chain(netlist, results, args.break_chain, args.write)
        except TraceError as error:
            sys.exit(f"scan_chains: FAIL: {error}")


if __name__ == "__main__":
    main()
