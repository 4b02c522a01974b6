"""Function of each net that the ECO script names, checked in the netlist that the ECO starts from.

The names and their keys are read from the ECO script's 'set generated' list. Each net must depend on
the registers and ports of its key alone, and equal the key's function for every value of them. The
cells' functions come from the kit's Liberty files. Registers give QN, the inverse of what they hold.
"""

import argparse
import glob
import gzip
import re
import sys


def fail(message):
    print(f"eco_nets: FAIL, {message}")
    sys.exit(1)


def word(values, prefix):
    return sum(values[f"{prefix}[{bit}]"] << bit for bit in range(10))


WRITE_WORD = [f"u_regs.u_slave.write_word[{bit}]" for bit in range(10)]
READ_WORD = [f"u_regs.u_slave.read_word[{bit}]" for bit in range(10)]
WRITE_VALID = ["u_regs.u_slave.aw_held", "u_regs.u_slave.w_held"]
STROBE = ["u_regs.u_slave.write_strb[0]"]


def written(values, address, strobe=False):
    return (values["u_regs.u_slave.aw_held"] and values["u_regs.u_slave.w_held"]
            and word(values, "u_regs.u_slave.write_word") == address
            and (not strobe or values["u_regs.u_slave.write_strb[0]"]))


# Key: the registers and ports that the net may depend on, and its function of their values
FUNCTIONS = {
    "write_irq_status": (WRITE_VALID + WRITE_WORD, lambda v: written(v, 0x14)),
    "write_irq_enable": (WRITE_VALID + WRITE_WORD + STROBE, lambda v: written(v, 0x15, strobe=True)),
    "write_irq_enable_n": (WRITE_VALID + WRITE_WORD + STROBE, lambda v: not written(v, 0x15, strobe=True)),
    "read_id": (READ_WORD, lambda v: word(v, "u_regs.u_slave.read_word") == 0x000),
    "read_irq_status": (READ_WORD, lambda v: word(v, "u_regs.u_slave.read_word") == 0x014),
    "read_irq_enable": (READ_WORD, lambda v: word(v, "u_regs.u_slave.read_word") == 0x015),
    "axi_reset": (["s_axi_aresetn"], lambda v: not v["s_axi_aresetn"]),
}

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "TIE", "fakeram")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}


def read_functions(liberty_dir):
    functions = {}
    files = glob.glob(f"{liberty_dir}/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*")
    if not files:
        fail(f"no Liberty files in {liberty_dir}")
    for path in files:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_R"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    if not cells:
        fail(f"no cells in {path}")
    return cells, drivers


def base(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def register_name(instance):
    return instance.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    script = open(args.script).read()
    block = re.search(r"set generated \{(.*?)\n\}", script, re.S)
    if not block:
        fail(f"no 'set generated' list in {args.script}")
    entries = re.findall(r"^\s*(\w+)\s+(\S+)\s+\"[^\"]*\"\s*$", block.group(1), re.M)
    lines = [line for line in block.group(1).splitlines() if line.strip()]
    if len(entries) != len(lines):
        fail(f"{len(lines) - len(entries)} lines of the generated list in {args.script} not read")

    functions = read_functions(args.liberty)
    cells, drivers = read_netlist(args.netlist)
    sys.setrecursionlimit(100000)

    def leaf(net):
        if net not in drivers:
            return True
        return base(cells[drivers[net][0]][0]).startswith(SEQUENTIAL)

    def leaf_name(net):
        if net not in drivers:
            return net
        instance, pin = drivers[net]
        if pin != "QN":
            fail(f"{net} comes from pin {pin} of {instance}")
        return register_name(instance)

    def leaves(net, seen):
        if leaf(net):
            return {net}
        if net in seen:
            fail(f"a loop through {net}")
        seen.add(net)
        instance, output = drivers[net]
        found = set()
        for pin, source in cells[instance][1].items():
            if pin != output:
                found |= leaves(source, seen)
        return found

    def evaluate(net, values, cache):
        if net in values:
            return values[net]
        if net not in cache:
            instance, output = drivers[net]
            master, pins = cells[instance]
            function = functions.get(base(master), {}).get(output)
            if function is None:
                fail(f"no function for {master} pin {output}")
            inputs = {pin: evaluate(source, values, cache) for pin, source in pins.items() if pin != output}
            expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
            expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"inputs['{m.group(1)}']", expression)
            cache[net] = bool(eval(expression))
        return cache[net]

    failed = 0
    for key, net in entries:
        if key not in FUNCTIONS:
            fail(f"no function is known for {key} ({net})")
        if net not in drivers:
            fail(f"{key}: no net {net} in {args.netlist}")
        allowed, function = FUNCTIONS[key]
        sources = sorted(leaves(net, set()))
        names = {source: leaf_name(source) for source in sources}
        outside = sorted(set(names.values()) - set(allowed))
        if outside:
            print(f"eco_nets: FAIL  {key} {net} depends on {' '.join(outside)}")
            failed += 1
            continue
        wrong = 0
        for assignment in range(1 << len(sources)):
            held = {names[source]: (assignment >> index) & 1 for index, source in enumerate(sources)}
            values = {}
            for source in sources:
                stored = held[names[source]]
                values[source] = bool(stored) if source not in drivers else not stored
            for name in allowed:
                held.setdefault(name, 0)
            if evaluate(net, values, {}) != bool(function(held)):
                wrong += 1
        if wrong:
            print(f"eco_nets: FAIL  {key} {net}: {wrong} of {1 << len(sources)} values differ")
            failed += 1
        else:
            print(f"eco_nets: PASS  {key} {net} over {len(sources)} inputs")
    if failed:
        fail(f"{failed} of {len(entries)} nets")
    print(f"eco_nets: PASS, {len(entries)} nets")


main()
