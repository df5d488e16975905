#!/usr/bin/env python3
# ============================================================================
# spare_check.py : top spare and revision cells in the final layout
# ============================================================================
import argparse
import os
import re
import sys

import netlist

PREFIX        = "sky130_fd_sc_hd__"
TIE           = PREFIX + "conb_1"
FLOPS         = {"dfrtp_2", "dfxtp_2"}
REVISION      = "revision"
LOGIC         = "logic"
REVISION_BITS = 8
PASS_THROUGH  = re.compile(r"__(lpflow_)?(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal|probe|isobufsrc)\w*_\d+$")
SHOWN         = 12
BUFFER        = re.compile(r"__(clkbuf|buf|dlygate|dlymetal)\w*_\d+$")
PART_BITS     = 8
MAP_LISTS     = ("clamp_connections", "clamp_outputs", "version_connections")
SYMMETRIC     = {"nand2", "nor2", "xor2", "inv", "buf"}

# kit cells as inputs and outputs
PINS = {
    "nand2_2": (("A", "B"), ("Y",)),
    "nor2_2":  (("A", "B"), ("Y",)),
    "inv_2":   (("A",), ("Y",)),
    "a21oi_2": (("A1", "A2", "B1"), ("Y",)),
    "o21ai_2": (("A1", "A2", "B1"), ("Y",)),
    "mux2_2":  (("A0", "A1", "S"), ("X",)),
    "xor2_2":  (("A", "B"), ("X",)),
    "buf_4":   (("A",), ("X",)),
    "dfrtp_2": (("CLK", "D", "RESET_B"), ("Q",)),
    "dfxtp_2": (("CLK", "D"), ("Q",)),
    "conb_1":  ((), ("HI", "LO")),
}


def fail(text):
    print(f"spare_check: FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def revision_name(bit):
    return f"u_regs.g_version[{bit}].u_tie.u_cell"


# The spare flip-flops are not kept from repair, as a kept flip-flop stops
# the clock tree builder, so the resizer may change their drive strength.
def resized(recorded, found):
    kind = recorded[len(PREFIX):]
    if not recorded.startswith(PREFIX) or kind not in FLOPS or found == recorded:
        return False
    return re.fullmatch(re.escape(PREFIX + kind.rsplit("_", 1)[0]) + r"_\d+", found) is not None


# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    try:
        return open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"unreadable input {path}: {error}")


def read_record(path):
    cells = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            cluster, name, master = fields[0], plain(fields[1]), fields[2]
            x_um, y_um = float(fields[3]), float(fields[4])
        except ValueError:
            fail(f"unreadable line {number} of {path}: {line.strip()[:80]}")
        if name in cells:
            fail(f"{name} recorded twice in {path}")
        cells[name] = (cluster, master, x_um, y_um)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_def(path):
    text  = re.sub(r"^\s*#[^\n]*", "", read_text(path), flags=re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    body  = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not body:
        fail(f"no UNITS or COMPONENTS section in {path}")
    scale = float(units[1])

    components = {}
    for entry in body[1].split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            fail(f"unreadable component in {path}: {' '.join(tokens)[:80]}")
        status, location = "UNPLACED", None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                try:
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise ValueError
                    location = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
                except (IndexError, ValueError):
                    fail(f"unreadable location of {tokens[1]} in {path}")
                status = token
        components[plain(tokens[1])] = (tokens[2], status, location)
    if not components:
        fail(f"no components in {path}")
    return components


# The lists are read as text. A Tcl list drops one level of backslashes,
# and the netlist names carry none, so every backslash is removed.
def read_map(path):
    text  = read_text(path)
    lists = {}
    for name in MAP_LISTS:
        found = re.search(rf"^\s*set\s+{name}\s+{{", text, re.M)
        if not found:
            fail(f"no list {name} in {path}")
        depth, end = 1, found.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end   += 1
        if depth:
            fail(f"list {name} in {path} is not closed")
        words = [plain(word) for word in text[found.end():end - 1].split()]
        if len(words) % 3:
            fail(f"list {name} in {path} holds {len(words)} words, not rows of three")
        lists[name] = [tuple(words[index:index + 3]) for index in range(0, len(words), 3)]
    return lists


class Connections:
    def __init__(self, module, modules):
        self.module    = module
        self.instances = {plain(name): entry for name, entry in module.instances.items()}
        self.drivers   = {}
        self.loads     = {}
        self.touches   = {}
        self.sources   = {}

        for net, driver in netlist.drivers(module, modules).items():
            self.drivers[self.canonical(net)] = driver
        for port, kind in module.ports.items():
            for bit in netlist.port_bits(module, port):
                net = self.canonical(bit)
                self.touches[net] = self.touches.get(net, 0) + 1
                if kind == "input":
                    self.drivers.setdefault(net, ("port", bit))
                    self.sources.setdefault(net, []).append(("port", bit))
                elif kind == "output":
                    self.loads.setdefault(net, []).append(("port", bit))

        for name, (cell, pins) in self.instances.items():
            child = modules.get(cell)
            for pin, nets in pins.items():
                for net in nets:
                    net = self.canonical(net)
                    self.touches[net] = self.touches.get(net, 0) + 1
                    output = child.ports.get(pin) == "output" if child else pin in netlist.OUTPUTS
                    if output:
                        self.sources.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def canonical(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def net_of(self, instance, pin):
        nets = self.instances[instance][1].get(pin) or []
        return self.canonical(nets[0]) if nets else None

    def connected(self, instance, pin):
        """Whether a pin's net reaches anything besides the pin itself."""
        net = self.net_of(instance, pin)
        return net is not None and not net.startswith("1'b") and self.touches.get(net, 0) > 1

    def tie_low(self, net):
        driver = self.drivers.get(net)
        return driver is not None and driver[0] != "port" and driver[1] == "LO" \
            and self.instances.get(driver[0], ("",))[0] == TIE


# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------
def placement_problems(name, master, x_um, y_um, components, max_move_um):
    """Problems and move of one recorded cell in the final layout."""
    if name not in components:
        return [f"{name}: not in the final layout"], None
    final_master, status, location = components[name]
    problems = []
    if final_master != master and not resized(master, final_master):
        problems.append(f"{name}: master {final_master} in the final layout, {master} recorded")
    if status not in ("PLACED", "FIXED") or location is None:
        problems.append(f"{name}: {status} in the final layout")
        return problems, None
    move = abs(location[0] - x_um) + abs(location[1] - y_um)
    if move > max_move_um:
        problems.append(f"{name}: moved {move:.2f} um from ({x_um:g}, {y_um:g}) to "
                        f"({location[0]:g}, {location[1]:g}), more than {max_move_um:g} um")
    return problems, move


def spare_problems(name, cluster, master, connections, use, row):
    kind = master[len(PREFIX):] if master.startswith(PREFIX) else master
    if not name.startswith(f"spare_{cluster}_"):
        return [f"{name}: named outside cluster {cluster}"]
    if kind not in PINS:
        return [f"{name}: {master} is not a kit cell"]
    if name not in connections.instances:
        return [f"{name}: missing from the netlist"]
    cell = connections.instances[name][0]
    if cell != master and not resized(master, cell):
        return [f"{name}: {cell} in the netlist, {master} recorded"]

    problems = []
    inputs, outputs = PINS[kind]
    mapped = use.pins.get(name, {}) if use else {}
    joined = use.outputs.get(name, {}) if use else {}
    for pin in sorted(set(mapped) - set(inputs)):
        problems.append(f"{name}: mapped pin {pin} is not an input of {kind}")
    tied      = {}
    constants = []
    for pin in inputs:
        net = connections.net_of(name, pin)
        if pin in mapped:
            problems += connection_problems(name, pin, net, *mapped[pin])
            if mapped[pin][0].partition(":")[0] in ("high", "low"):
                constants.append((pin, mapped[pin][0]))
        elif net is None:
            problems.append(f"{name}: input {pin} is open")
        elif pin == "CLK" and kind in FLOPS:
            if connections.tie_low(net):
                problems.append(f"{name}: clock pin on tie net {net}")
            elif net not in connections.drivers:
                problems.append(f"{name}: clock pin on undriven net {net}")
        elif net.startswith("1'b"):
            problems.append(f"{name}: input {pin} on constant {net}, not on a tie cell")
        elif not connections.tie_low(net):
            problems.append(f"{name}: input {pin} on net {net}, which no tie cell LO pin drives")
        else:
            tied.setdefault(plain(connections.drivers[net][0]), []).append(pin)
    problems += row_problems(name, *row, tied, constants)
    if kind != "conb_1":
        for pin in outputs:
            if pin in joined:
                problems += joined_problems(name, pin, connections, *joined[pin])
            elif mapped:
                problems += load_problems(name, pin, connections, use.loads.get(name, set()))
            elif connections.connected(name, pin):
                problems.append(f"{name}: output {pin} drives net {connections.net_of(name, pin)}")
    return problems


def pin_list(pins):
    if len(pins) == 1:
        return f"input {pins[0]}"
    return f"inputs {', '.join(pins[:-1])} and {pins[-1]}"


# A spare is held to the tie cell that place_spare_cluster built at the
# start of its row, found by the recorded y it shares with a tie cell of its
# cluster. Detailed placement moves spares and tie cells across rows, so the
# rows of the final layout are not used.
def row_problems(name, y_um, ties, tied, constants):
    own      = sorted(tie for tie, tie_y in ties.items() if tie_y == y_um)
    problems = []
    for tie, pins in sorted(tied.items()):
        if tie not in own:
            problems.append(f"{name}: {pin_list(pins)} on {tie} LO{built(tie, ties)}, "
                            f"{row_wanted([f'{other} LO' for other in own], y_um)}")
    for pin, source in constants:
        kind, _, tie = source.partition(":")
        if tie not in own:
            problems.append(f"{name}: pin {pin} mapped to {source}{built(tie, ties)}, "
                            f"{row_wanted([f'{kind}:{other}' for other in own], y_um)}")
    return problems


def built(tie, ties):
    return f" built at y {ties[tie]:g} um" if tie in ties else ", a tie cell outside its cluster"


def row_wanted(choices, y_um):
    if not choices:
        return f"and no tie cell of its cluster was built in its row at y {y_um:g} um"
    return f"{' or '.join(choices)} expected from its construction row at y {y_um:g} um"


def revision_problems(bit, version, connections):
    name = revision_name(bit)
    if name not in connections.instances:
        return [f"{name}: missing from the netlist"]
    cell = connections.instances[name][0]
    if cell != TIE:
        return [f"{name}: {cell} in the netlist, {TIE} expected"]

    wanted = "HI" if version >> bit & 1 else "LO"
    net    = connections.net_of(name, wanted)
    used   = [pin for pin in ("HI", "LO") if connections.connected(name, pin)]
    if not used and net is not None:
        return [f"{name}: bit {bit} net {net} drives no load"]
    if used != [wanted]:
        return [f"{name}: bit {bit} uses {' and '.join(used) or 'neither pin'}, {wanted} alone expected"]

    loads = [load for load in connections.loads.get(net, []) if load[0] != name]
    if not loads:
        return [f"{name}: bit {bit} net {net} drives no load"]
    problems = []
    for load, _ in loads:
        if load == "port":
            continue
        cell = connections.instances[load][0]
        if PASS_THROUGH.search(cell):
            problems.append(f"{name}: bit {bit} net {net} drives {cell} {load}")
    return problems


# ----------------------------------------------------------------------------
# connection map
# ----------------------------------------------------------------------------
class Use:
    """Connections of the map, each source resolved to its net."""

    def __init__(self, lists, record, connections):
        self.record      = record
        self.connections = connections
        self.moves       = lists["version_connections"]
        self.pins        = {}
        self.outputs     = {}
        self.others      = []
        self.logic       = []
        self.loads       = {}

        seen = set()
        for instance, pin, source in lists["clamp_connections"] + lists["clamp_outputs"]:
            if (instance, pin) in seen:
                fail(f"map connects {instance} {pin} twice")
            seen.add((instance, pin))
            if instance not in connections.instances:
                fail(f"map names {instance}, which is not in the netlist")
            net = self.resolve(source)
            kind, _, name = source.partition(":")
            if self.logic_spare(instance) and pin in PINS[self.kind(instance)][1]:
                if kind != "net":
                    fail(f"map joins output {pin} of {instance} to {source}, a net: source expected")
                self.outputs.setdefault(instance, {})[pin] = (source, net)
            elif self.logic_spare(instance):
                self.pins.setdefault(instance, {})[pin] = (source, net)
            elif instance in record:
                fail(f"map connects {instance}, a tie or revision cell of {record[instance][0]}")
            elif kind == "spare":
                self.others.append((instance, pin, source, net))
            else:
                self.logic.append((instance, pin, source, net))
            if kind == "spare":
                self.loads.setdefault(name, set()).add((instance, pin))

        for name in self.loads:
            if name not in self.pins:
                fail(f"map takes the output of {name} but connects none of its inputs")
        for name in self.outputs:
            if name not in self.pins:
                fail(f"map joins the output of {name} to a net but connects none of its inputs")
        for name in self.pins:
            if name not in self.loads and name not in self.outputs:
                fail(f"map connects the inputs of {name} but takes its output nowhere")
        for instance, old, new in self.moves:
            if instance not in [revision_name(bit) for bit in range(REVISION_BITS)]:
                fail(f"map moves the loads of {instance}, which is not a revision cell")
            if {old, new} != {"HI", "LO"}:
                fail(f"map moves the loads of {instance} from {old} to {new}, HI and LO expected")

    def kind(self, name):
        master = self.record[name][1]
        return master[len(PREFIX):] if master.startswith(PREFIX) else master

    def logic_spare(self, name):
        return name in self.record and self.record[name][0] != REVISION \
            and self.kind(name) in PINS and self.kind(name) != "conb_1"

    def resolve(self, source):
        kind, _, name = source.partition(":")
        if kind == "tap":
            instance, _, pin = name.rpartition("/")
            if instance not in self.connections.instances:
                fail(f"map source {source} names no instance of the netlist")
            net = self.connections.net_of(instance, pin)
            driver = self.connections.drivers.get(net)
            if net is not None and (driver is None or (plain(driver[0]), driver[1]) != (instance, pin)):
                fail(f"map source {source} is not an output pin")
            return net
        if kind == "spare":
            if not self.logic_spare(name):
                fail(f"map source {source} is not a recorded logic spare")
            return self.connections.net_of(name, PINS[self.kind(name)][1][0])
        if kind in ("high", "low"):
            if name not in self.record or self.record[name][0] == REVISION or self.record[name][1] != TIE:
                fail(f"map source {source} is not a spare tie cell")
            return self.connections.net_of(name, "HI" if kind == "high" else "LO")
        if kind == "net" and name:
            return self.connections.canonical(name)
        fail(f"unreadable map source {source}, tap:, spare:, high:, low: or net: expected")

    # register behind a tap through buffers, as name and bit
    def register(self, source):
        instance = source.partition(":")[2].rpartition("/")[0]
        for _ in range(32):
            if not BUFFER.search(self.connections.instances.get(instance, ("",))[0]):
                break
            driver = self.connections.drivers.get(self.connections.net_of(instance, "A"))
            if driver is None or driver[0] == "port":
                return None
            instance = plain(driver[0])
        found = re.fullmatch(r"(?:.*\.)?(\w+)\[(\d+)\]", instance.split("$")[0])
        return (found[1], int(found[2])) if found else None

    def registers(self, name, seen):
        found = set()
        seen.add(name)
        for source, _ in self.pins[name].values():
            kind, _, other = source.partition(":")
            if kind == "tap" and self.register(source):
                found.add(self.register(source))
            elif kind == "spare" and other not in seen:
                found |= self.registers(other, seen)
        return found

    def text(self, source):
        kind, _, name = source.partition(":")
        if kind == "tap":
            register = self.register(source)
            return f"{register[0]}[{register[1]}]" if register else name
        return {"high": "1", "low": "0"}.get(kind, name)

    def function(self, name):
        kind   = self.kind(name)
        gate   = kind.rsplit("_", 1)[0]
        mapped = self.pins[name]
        texts  = []
        for pin in PINS[kind][0]:
            if pin in mapped:
                texts.append((pin, self.text(mapped[pin][0])))
            else:
                texts.append((pin, "clock" if pin == "CLK" else "0"))

        if gate in SYMMETRIC:
            words = []
            for index, (_, word) in enumerate(texts):
                found    = re.fullmatch(r"(\w+)(\[\d+\])", word)
                previous = re.fullmatch(r"(\w+)\[\d+\]", texts[index - 1][1]) if index else None
                words.append(found[2] if found and previous and previous[1] == found[1] else word)
            inputs = words[0] if len(words) == 1 else ", ".join(words[:-1]) + f" and {words[-1]}"
        else:
            inputs = ", ".join(f"{pin}={word}" for pin, word in texts)

        registers = self.registers(name, set())
        parts     = sorted({bit // PART_BITS for _, bit in registers})
        where     = ""
        if len({base for base, _ in registers}) == 1:
            where = f", part {parts[0]}" if len(parts) == 1 else \
                f", parts {', '.join(map(str, parts[:-1]))} and {parts[-1]}"
        joined = [net for _, net in self.outputs.get(name, {}).values()]
        onto   = f", onto net {joined[0]}" if joined else ""
        return f"{gate} of {inputs}{where}{onto}"


def connection_problems(instance, pin, net, source, wanted):
    if net == wanted and net is not None:
        return []
    found = f"on net {net}" if net is not None else "open"
    if wanted is None:
        return [f"{instance}: pin {pin} {found}, mapped to {source}, which is open"]
    return [f"{instance}: pin {pin} {found}, mapped to {source} on net {wanted}"]


# A spare output joined to a named net drives it alone, and the net keeps
# loads of its own that the map does not list.
def joined_problems(name, pin, connections, source, wanted):
    net      = connections.net_of(name, pin)
    problems = connection_problems(name, pin, net, source, wanted)
    if problems:
        return problems
    for other, other_pin in connections.sources.get(net, []):
        if (plain(other), other_pin) != (name, pin):
            problems.append(f"{name}: output {pin} on net {net} also driven by {other} {other_pin}")
    if not [load for load in connections.loads.get(net, []) if load[0] != name]:
        problems.append(f"{name}: output {pin} on net {net} drives no load")
    return problems


def load_problems(name, pin, connections, wanted):
    net    = connections.net_of(name, pin)
    actual = {load for load in connections.loads.get(net, []) if load[0] != name} if net else set()
    if not actual:
        return [f"{name}: output {pin} drives no load, {len(wanted)} mapped"]
    problems = []
    for load, load_pin in sorted(wanted - actual):
        problems.append(f"{name}: output {pin} on net {net} misses {load} {load_pin}")
    for load, load_pin in sorted(actual - wanted):
        problems.append(f"{name}: output {pin} on net {net} also drives {load} {load_pin}, not mapped")
    return problems


def version_problems(moves, version):
    problems = []
    for instance, _, new in moves:
        bit    = [revision_name(bit) for bit in range(REVISION_BITS)].index(instance)
        wanted = "HI" if version >> bit & 1 else "LO"
        if new != wanted:
            problems.append(f"{instance}: map moves bit {bit} to {new}, version 0x{version:02x} needs {wanted}")
    return problems


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="xbf_top")
    parser.add_argument("--max-move-um", type=float, default=20.0)
    parser.add_argument("--version", default="0x01")
    parser.add_argument("--cluster", action="append", default=[], metavar="NAME=CELLS")
    parser.add_argument("--use", metavar="MAP")
    args = parser.parse_args()

    expected = {}
    for item in args.cluster:
        found = re.fullmatch(r"(\w+)=(\d+)", item)
        if not found or found[1] in (REVISION, LOGIC):
            fail(f"unreadable cluster {item}, NAME=CELLS expected")
        expected[found[1]] = int(found[2])
    if not expected:
        fail("no clusters given")
    try:
        version = int(args.version, 0)
    except ValueError:
        fail(f"unreadable version {args.version}")
    if not 0 <= version < 1 << REVISION_BITS:
        fail(f"version {args.version} does not fit {REVISION_BITS} bits")

    record     = read_record(args.record)
    components = read_def(args.layout)
    if not os.path.isfile(args.netlist):
        fail(f"missing input {args.netlist}")
    try:
        modules = netlist.read([args.netlist])
    except (ValueError, IndexError, TypeError, UnicodeDecodeError) as error:
        fail(f"unreadable netlist {args.netlist}: {error}")
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    if not modules[args.top].instances:
        fail(f"no instances in {args.top} of {args.netlist}")
    connections = Connections(modules[args.top], modules)
    use         = Use(read_map(args.use), record, connections) if args.use else None

    # used spares
    if use:
        print(f"spare_check: {len(use.pins)} spares used by {args.use}")
        longest = max((len(name) for name in use.pins), default=0)
        for name in use.pins:
            print(f"    {name:<{longest}}  {use.function(name)}")

    # cells of each group
    groups = {cluster: [] for cluster in expected}
    for name, (cluster, master, x_um, y_um) in sorted(record.items()):
        groups.setdefault(cluster, []).append((name, master, x_um, y_um))
    groups.setdefault(REVISION, [])
    clusters = [cluster for cluster in groups if cluster != REVISION]
    order    = clusters + ([LOGIC] if use and use.logic else []) + [REVISION]

    failures = {}
    width    = max(len(cluster) for cluster in order)
    for cluster in order:
        cells    = groups.get(cluster, [])
        problems = []
        moves    = []
        changed  = sum(resized(master, components.get(name, (master,))[0]) for name, master, _, _ in cells)

        # placement
        for name, master, x_um, y_um in cells:
            found, move = placement_problems(name, master, x_um, y_um, components, args.max_move_um)
            problems += found
            if move is not None:
                moves.append(move)

        # count and connections
        if cluster == LOGIC:
            wanted = None
            for instance, pin, source, net in use.logic:
                problems += connection_problems(instance, pin, connections.net_of(instance, pin), source, net)
        elif cluster == REVISION:
            wanted = REVISION_BITS
            names  = {cell[0] for cell in cells}
            for name in sorted(names - {revision_name(bit) for bit in range(REVISION_BITS)}):
                problems.append(f"{name}: recorded as a revision cell")
            for bit in range(REVISION_BITS):
                if revision_name(bit) not in names:
                    problems.append(f"{revision_name(bit)}: not recorded")
                problems += revision_problems(bit, version, connections)
            if use:
                problems += version_problems(use.moves, version)
            for name, master, _, _ in cells:
                if master != TIE:
                    problems.append(f"{name}: {master} recorded, {TIE} expected")
        else:
            wanted = expected.get(cluster)
            if wanted is None:
                problems.append(f"cluster {cluster} is not expected")
            ties = {name: round(y_um, 3) for name, master, _, y_um in cells if master == TIE}
            for name, master, _, y_um in cells:
                problems += spare_problems(name, cluster, master, connections, use, (round(y_um, 3), ties))
            for instance, pin, source, net in use.others if use else []:
                if record[source.partition(":")[2]][0] == cluster:
                    problems += connection_problems(instance, pin, connections.net_of(instance, pin), source, net)
        if wanted is not None and len(cells) != wanted:
            problems.append(f"{len(cells)} cells recorded, {wanted} expected")

        largest = f"{max(moves):6.2f} um" if moves else "     - um"
        extra   = f", version 0x{version:02x}" if cluster == REVISION else ""
        extra  += f", {changed} flip-flops resized" if changed else ""
        if use and cluster in clusters:
            used  = sum(name in use.pins for name, _, _, _ in cells)
            ties  = sum(master == TIE for _, master, _, _ in cells)
            extra += f", used {used}, unused {len(cells) - used - ties}, ties {ties}"
        verdict = f"{len(problems)} problems" if problems else "pass"
        if cluster == LOGIC:
            print(f"spare_check: {cluster:<{width}} {len(use.logic):4} logic pins moved by the map, {verdict}")
        else:
            print(f"spare_check: {cluster:<{width}} {len(cells):4} of {wanted if wanted is not None else '-':>4} cells, "
                  f"largest move {largest}{extra}, {verdict}")
        for problem in problems[:SHOWN]:
            print(f"    {problem}")
        if len(problems) > SHOWN:
            print(f"    and {len(problems) - SHOWN} more")
        if problems:
            failures[cluster] = len(problems)

    if failures:
        fail(f"{sum(failures.values())} problems in {len(failures)} of {len(order)} groups ({' '.join(failures)})")
    spares = sum(len(groups[cluster]) for cluster in clusters)
    mapped = f", {len(use.pins)} used as mapped" if use else ""
    mapped += f", {len(use.logic)} logic pins moved" if use and use.logic else ""
    print(f"spare_check: PASS: {spares} spare cells in {len(clusters)} clusters and {REVISION_BITS} revision cells "
          f"for 0x{version:02x}, each moved at most {args.max_move_um:g} um{mapped}")


if __name__ == "__main__":
    main()
