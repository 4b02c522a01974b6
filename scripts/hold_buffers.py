#!/usr/bin/env python3
"""Sort the hold buffers of a layout by the end that each serves and by the stage that inserted it."""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ["pixel ports", "SRAM capture", "scan hops", "clock crossings", "other"]
PIXEL_INPUTS = "in_data* in_sof in_eol in_valid out_ready"
PIXEL_OUTPUTS = "in_ready out_data* out_sof out_eol out_valid"

KINDS = [("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"), ("CKINV", "inverter"), ("SDF", "flop"),
         ("DFF", "flop"), ("ICG", "gate"), ("fakeram", "macro"), ("TIE", "tie")]

STATEMENT = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")


class Unreadable(Exception):
    pass


def kind_of(master):
    for prefix, kind in KINDS:
        if master.startswith(prefix):
            return kind
    return "logic"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_text(path):
    try:
        return Path(path).read_text(encoding="ascii", errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# Pin directions of the cells and macros

def read_lef(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
    if not directions:
        raise Unreadable("no MACRO in the LEF files")
    return directions


# Flat netlist

class Netlist:
    def __init__(self, path, directions):
        text = read_text(path)
        if not re.search(r"^endmodule\s*$", text, re.M):
            raise Unreadable(f"{path}: no endmodule, so the netlist is cut or not a netlist")
        self.ports = {}
        for direction, high, low, name in DECLARATION.findall(text):
            if high:
                first, last = sorted((int(high), int(low)))
                for bit in range(first, last + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        for master, name, body in STATEMENT.findall(text):
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            if master not in directions:
                raise Unreadable(f"{path}: cell {plain(name)} is a {master}, which no LEF file holds")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [plain(item) for item in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            for pin in pins:
                if pin not in directions[master]:
                    raise Unreadable(f"{path}: {plain(name)} ({master}) has no pin {pin}")
            self.cells[plain(name)] = (master, pins)
        if not self.cells:
            raise Unreadable(f"{path}: no cell instances")

        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master][pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif directions[master][pin] == "INPUT":
                    self.loads[net].append((name, pin))
        self.directions = directions

    def kind(self, name):
        return kind_of(self.cells[name][0])

    def nets(self, name, direction):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.directions[master][pin] == direction]

    def through(self, name):
        """Input net of a buffer or inverter"""
        return self.nets(name, "INPUT")[0]


# Clock of each register, traced back through the tree's buffers and the clock gates

def clock_of(netlist, name, divided_net, cache):
    master, pins = netlist.cells[name]
    net = pins.get("CLK", pins.get("clk"))
    seen = []
    clock = "none"
    while net is not None:
        if net in cache:
            clock = cache[net]
            break
        seen.append(net)
        if net == divided_net:
            clock = "divided"
            break
        source, pin = netlist.driver.get(net, (None, None))
        if source is None:
            break
        if source == "port":
            clock = pin
            break
        kind = netlist.kind(source)
        if kind in ("buffer", "inverter"):
            net = netlist.through(source)
        elif kind == "gate":
            net = netlist.cells[source][1]["CLK"]
        else:
            clock = "tied" if kind == "tie" else "none"
            break
    for net in seen:
        cache[net] = clock
    return clock


# Where a hold buffer's output ends: the register, macro and port pins reached through buffers and
# inverters alone, or else those reached through logic

def ends_of(netlist, net):
    near, far = set(), set()
    stack = [(net, False)]
    seen = set()
    while stack:
        net, logic = stack.pop()
        if (net, logic) in seen:
            continue
        seen.add((net, logic))
        for name, pin in netlist.loads[net]:
            if name != "port" and netlist.kind(name) in ("buffer", "inverter", "logic"):
                crossed = logic or netlist.kind(name) == "logic"
                stack.extend((out, crossed) for out in netlist.nets(name, "OUTPUT"))
            else:
                (far if logic else near).add((name, pin))
    return near or far


# Where the path into a hold buffer starts: the registers, macros and ports behind it that the fewest
# logic gates separate from it

def starts_of(netlist, net):
    level = {net}
    seen = set()
    for _ in range(16):
        found, behind = set(), set()
        while level:
            net = level.pop()
            if net in seen:
                continue
            seen.add(net)
            source, pin = netlist.driver.get(net, (None, None))
            if source is None:
                continue
            if source == "port":
                found.add(("port", pin))
                continue
            kind = netlist.kind(source)
            if kind in ("buffer", "inverter"):
                level.add(netlist.through(source))
            elif kind == "logic":
                behind.update(netlist.nets(source, "INPUT"))
            elif kind != "tie":
                found.add((source, pin))
        if found:
            return found
        level = behind
    return set()


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def dividers(netlist, divided_net):
    """Registers whose output makes the divided clock, through the test mux"""
    found = set()
    source, pin = netlist.driver.get(divided_net, (None, None))
    if source in (None, "port"):
        raise Unreadable(f"no cell drives the divided clock net {divided_net}")
    for net in netlist.nets(source, "INPUT"):
        while True:
            behind, pin = netlist.driver.get(net, (None, None))
            if behind in (None, "port"):
                break
            if netlist.kind(behind) in ("buffer", "inverter"):
                net = netlist.through(behind)
                continue
            if netlist.kind(behind) == "flop":
                found.add(behind)
            break
    if not found:
        raise Unreadable(f"no register behind the divided clock net {divided_net}")
    return found


# The first rule that holds sorts a buffer: a pixel port at either end, then scan inputs or outputs
# alone at its ends, then a macro at either end, then registers of another clock behind it.

def classify(netlist, buffer, options, clocks):
    master, pins = netlist.cells[buffer]
    if netlist.kind(buffer) != "buffer":
        raise Unreadable(f"{buffer} is a {master}, not a buffer")
    ends = ends_of(netlist, netlist.nets(buffer, "OUTPUT")[0])
    starts = starts_of(netlist, netlist.through(buffer))
    if not ends:
        raise Unreadable(f"{buffer} drives no register, macro or port")

    def clock(name):
        return clock_of(netlist, name, options.divided_clock, clocks)

    end_ports = [pin for name, pin in ends if name == "port"]
    end_cells = [(name, pin) for name, pin in ends if name != "port"]
    start_ports = [pin for name, pin in starts if name == "port"]
    start_cells = [name for name, pin in starts if name != "port"]
    if any(matches(port, options.pixel_inputs) for port in start_ports) or \
       any(matches(port, options.pixel_outputs) for port in end_ports):
        return "pixel ports", ""

    if all(pin == "SI" for name, pin in end_cells) and all(port.startswith("scan_out") for port in end_ports):
        end_clocks = {clock(name) for name, pin in end_cells}
        if start_ports:
            return "scan hops", "from a scan input"
        if not end_cells:
            return "scan hops", "to a scan output"
        if any(name in options.dividers for name in start_cells):
            return "scan hops", "from the clock divider"
        start_clocks = {clock(name) for name in start_cells}
        if start_clocks == end_clocks:
            return "scan hops", "within " + clock_label(start_clocks, options)
        return "scan hops", f"{clock_label(start_clocks, options)} to {clock_label(end_clocks, options)}"

    if any(netlist.kind(name) == "macro" for name, pin in end_cells):
        return "SRAM capture", "into a macro"
    if any(netlist.kind(name) == "macro" for name in start_cells):
        return "SRAM capture", "from a macro"

    end_clocks = {clock(name) for name, pin in end_cells}
    start_clocks = {clock(name) for name in start_cells}
    if start_clocks - end_clocks or len(end_clocks) > 1:
        return "clock crossings", f"{clock_label(start_clocks - end_clocks or start_clocks, options)} to " \
                                  f"{clock_label(end_clocks, options)}"
    if start_ports:
        return "other", "from other ports"
    return "other", "within " + clock_label(end_clocks, options)


def clock_label(clocks, options):
    names = {"divided": options.divided_clock}
    return "/".join(sorted(names.get(clock, clock) for clock in clocks)) or "no clock"


# Scan hops between two leaves of one clock tree: the capturing flop's scan input behind the
# launching flop's output through buffers and inverters alone

def leaf_hops(netlist, options, clocks, masters):
    hops = defaultdict(Counter)
    for name, (master, pins) in netlist.cells.items():
        if netlist.kind(name) != "flop" or "SI" not in pins:
            continue
        net, buffers = pins["SI"], 0
        while True:
            source, pin = netlist.driver.get(net, (None, None))
            if source in (None, "port") or netlist.kind(source) not in ("buffer", "inverter"):
                break
            buffers += fnmatch.fnmatchcase(source, options.names)
            net = netlist.through(source)
        if source in (None, "port") or netlist.kind(source) != "flop" or source in options.dividers:
            continue
        clock = clock_of(netlist, name, options.divided_clock, clocks)
        if clock in ("none", "tied") or clock != clock_of(netlist, source, options.divided_clock, clocks):
            continue
        if netlist.cells[source][1]["CLK"] == pins["CLK"]:
            continue
        vt = masters.get(source, netlist.cells[source][0]).rpartition("_")[2]
        hops[vt]["hops"] += 1
        hops[vt]["buffered"] += buffers > 0
        hops[vt]["buffers"] += buffers
    return hops


# Component names and masters of a DEF, for the buffers of the final layout and for the stages

def def_masters(path):
    return dict(def_entries(path))


def def_components(path, pattern):
    return {name for name, master in def_entries(path) if fnmatch.fnmatchcase(name, pattern)}


def def_entries(path):
    entries = []
    declared = None
    inside = False
    try:
        with open(path, encoding="ascii", errors="replace") as text:
            for line in text:
                if not inside:
                    if line.startswith("COMPONENTS"):
                        declared = int(line.split()[1])
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                found = COMPONENT.match(line)
                if found:
                    entries.append((found.group(1).replace("\\", ""), found.group(2)))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if declared is None or len(entries) != declared:
        raise Unreadable(f"{path}: {len(entries)} components where COMPONENTS declares {declared}")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--names", default="hold*", help="name pattern of the hold buffers")
    parser.add_argument("--stage", nargs="*", default=[], metavar="NAME=DEF",
                        help="layout after each repair stage, in flow order")
    parser.add_argument("--divided-clock", default="axi_clk", help="net of the divided clock")
    parser.add_argument("--pixel-inputs", default=PIXEL_INPUTS)
    parser.add_argument("--pixel-outputs", default=PIXEL_OUTPUTS)
    parser.add_argument("--hop-vt", metavar="DEF", help="layout whose flops' Vt sorts the scan hops")
    parser.add_argument("--report")
    parser.add_argument("--list", help="one line a buffer: name, stage, class, detail, start, ends")
    options = parser.parse_args()
    options.pixel_inputs = options.pixel_inputs.split()
    options.pixel_outputs = options.pixel_outputs.split()

    try:
        netlist = Netlist(options.netlist, read_lef(options.lef))
        options.dividers = dividers(netlist, options.divided_clock)
        placed = def_components(options.def_file, options.names)
        named = {name for name in netlist.cells if fnmatch.fnmatchcase(name, options.names)}
        if placed != named:
            raise Unreadable(f"{len(placed)} hold buffers in {options.def_file} and {len(named)} in "
                             f"{options.netlist}, so the two are not of one layout")
        if not placed:
            raise Unreadable(f"no cell in {options.def_file} matches {options.names}")

        stage_of = {}
        for entry in options.stage:
            stage, _, path = entry.partition("=")
            for name in def_components(path, options.names):
                stage_of.setdefault(name, stage)
        stages = [entry.partition("=")[0] for entry in options.stage]
        for name in placed - stage_of.keys():
            stage_of[name] = "later"
        if "later" in stage_of.values():
            stages.append("later")

        clocks = {}
        table = defaultdict(Counter)
        details = defaultdict(Counter)
        lines = []
        for buffer in sorted(placed, key=lambda name: (len(name), name)):
            group, detail = classify(netlist, buffer, options, clocks)
            table[group][stage_of[buffer]] += 1
            details[group][detail] += 1
            if options.list:
                ends = " ".join(sorted(f"{name}/{pin}" if name != "port" else pin
                                       for name, pin in ends_of(netlist, netlist.nets(buffer, "OUTPUT")[0])))
                starts = " ".join(sorted(f"{name}/{pin}" if name != "port" else pin
                                         for name, pin in starts_of(netlist, netlist.through(buffer))))
                lines.append(f"{buffer}\t{stage_of[buffer]}\t{group}\t{detail}\t{starts}\t{ends}")
        hops = leaf_hops(netlist, options, clocks, def_masters(options.hop_vt) if options.hop_vt else {})
    except Unreadable as error:
        print(f"hold buffers: {error}", file=sys.stderr)
        return 1

    # Table by class and stage
    width = max(len(group) for group in CLASSES) + 2
    out = [f"hold buffers: {len(placed)} in {options.def_file}",
           "", f"{'end served':<{width}}" + "".join(f"{stage:>8}" for stage in stages) + f"{'total':>8}"]
    for group in CLASSES + ["all"]:
        counts = sum(table.values(), Counter()) if group == "all" else table[group]
        out.append(f"{group:<{width}}" + "".join(f"{counts[stage]:>8}" for stage in stages)
                   + f"{sum(counts.values()):>8}")
    out.append("")
    for group in CLASSES:
        for detail, count in details[group].most_common():
            if detail:
                out.append(f"  {group}, {detail}: {count}")
    out += ["", "scan hops between two leaves of one clock, by the launching flop's Vt"
            f"{' in ' + options.hop_vt if options.hop_vt else ''}"]
    for vt, counts in sorted(hops.items()):
        out.append(f"  {vt:<3} {counts['hops']:>6} hops, {counts['buffered']:>5} with hold buffers "
                   f"({100 * counts['buffered'] / counts['hops']:4.1f}%), {counts['buffers']:>5} buffers")
    text = "\n".join(out)
    print(text)
    if options.report:
        Path(options.report).write_text(text + "\n")
    if options.list:
        Path(options.list).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
