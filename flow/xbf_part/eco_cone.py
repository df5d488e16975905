# ============================================================================
# eco_cone.py : fan-in cones of changed registers, as Tcl lists
# ============================================================================
import argparse
import collections
import re
import sys

Cell = collections.namedtuple("Cell", "name master pins")


def read_liberty(path):
    directions = collections.defaultdict(dict)
    sequential = set()
    stack = []
    cell = None
    pin = None
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    for line in open(path):
        opened = group.match(line)
        if opened:
            kind = opened.group(1)
            name = opened.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = name
            elif kind == "pin" and len(stack) == 3:
                pin = name
            elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell:
                sequential.add(cell)
        elif cell and "clock_gating_integrated_cell" in line:
            sequential.add(cell)
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', line)
        if direction and pin and stack and stack[-1] == "pin":
            directions[cell][pin] = direction.group(1)
        for _ in range(line.count("{") - (1 if opened else 0)):
            stack.append("")
        for _ in range(line.count("}")):
            kind = stack.pop() if stack else ""
            if kind == "pin":
                pin = None
            elif kind == "cell":
                cell = None
    return directions, sequential


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, directions):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs = set()
    cells = []
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "input":
            declaration = re.match(r"\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
            for port in declaration.group(3).split(","):
                port = net_name(port)
                if declaration.group(1) is None:
                    inputs.add(port)
                    continue
                high, low = int(declaration.group(1)), int(declaration.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{port}[{bit}]")
            continue
        if words[0] not in directions:
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_cone: cannot read the instance: {statement.strip()[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in connection.findall(body):
            if net.strip():
                pins[pin] = net_name(net)
        cells.append(Cell(net_name(name), master, pins))
    return inputs, cells


def pattern_regex(patterns):
    # '*' is the only wildcard, so brackets of bus bits match as written
    return re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns) + r"\Z")


def tcl_word(text):
    if "{" in text or "}" in text or text.endswith("\\"):
        sys.exit(f"eco_cone: name not fit for a Tcl word: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--registers", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions, sequential = read_liberty(options.liberty)
    inputs, cells = read_netlist(options.netlist, directions)

    # drivers of every net
    driver = {}
    for cell in cells:
        for pin, net in cell.pins.items():
            if directions[cell.master].get(pin) == "output":
                if net in driver:
                    sys.exit(f"eco_cone: net {net} has two drivers")
                driver[net] = (cell, pin)

    # changed registers: name before the synthesis suffix
    changed = pattern_regex(options.registers)
    registers = [cell for cell in cells if cell.master in sequential]
    endpoints = [cell for cell in registers if changed.match(cell.name.split("$")[0])]
    if not endpoints:
        sys.exit("eco_cone: no register matches " + " ".join(options.registers))

    # backward walk to registers and ports
    cone = {}
    sources = {}
    pending = []
    for register in endpoints:
        data_pins = [pin for pin in register.pins if directions[register.master].get(pin) == "input" and pin == "D"]
        if not data_pins:
            sys.exit(f"eco_cone: register {register.name} has no D pin")
        pending.append(register.pins["D"])
    while pending:
        net = pending.pop()
        if net in inputs:
            sources[net] = ("port", net, "")
            continue
        if net not in driver:
            sys.exit(f"eco_cone: net {net} in the cone has no driver")
        cell, pin = driver[net]
        if cell.master in sequential:
            sources[net] = ("register", cell.name, pin)
            continue
        if cell.name in cone:
            continue
        cone[cell.name] = cell
        for input_pin, input_net in cell.pins.items():
            if directions[cell.master].get(input_pin) == "input":
                pending.append(input_net)

    # only the cone's own pins are kept, so outputs read elsewhere stay open
    with open(options.out, "w") as out:
        out.write("set cone_registers {\n")
        for register in endpoints:
            out.write(f"  {{{tcl_word(register.name)} D {tcl_word(register.pins['D'])}}}\n")
        out.write("}\n\nset cone_sources {\n")
        for net, (kind, name, pin) in sorted(sources.items()):
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)}}}\n")
        out.write("}\n\nset cone_cells {\n")
        for cell in cone.values():
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell.pins.items()))
            out.write(f"  {{{tcl_word(cell.name)} {cell.master} {{{pins}}}}}\n")
        out.write("}\n\nset synthesis_registers {\n")
        for register in registers:
            out.write(f"  {tcl_word(register.name)}\n")
        out.write("}\n")

    masters = collections.Counter(cell.master for cell in cone.values())
    print(f"cone: {len(endpoints)} registers, {len(cone)} cells, {len(sources)} source nets, "
          f"{len(registers)} registers in the netlist")
    for master, count in sorted(masters.items()):
        print(f"cone: {count:4d} {master}")


main()
