#!/usr/bin/env python3
# ============================================================================
# reset_stages.py : local core reset stages in a gate netlist
# ============================================================================
import argparse
import itertools
import re
import sys
from collections import defaultdict

import netlist

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------
CLOCK_PORT     = "clk"
RESET_PORT     = "rst_n"
AXI_RESET_PORT = "axi_rst_n"
TEST_PORT      = "test_mode"
CORE_SYNC      = "u_reset.u_core_sync.stages[1]"
AXI_SYNC       = "u_reset.u_axi_sync.stages[1]"
PART_REGISTER  = "u_reset.part_rst_q[{}]"
PART_INSTANCE  = "u_part{}"
PART_PIN       = "rst_n"
REGS_COPY      = "u_regs.u_core_reset_sync.stages[0]"
STAGE_PREFIX   = "u_rst_"
AXI            = "axi"
SPARE          = "spare"

STAGES = ["west0", "west1", "slice0", "slice1", "slice2", "slice3", "bank0", "bank1", "bank2", "bank3",
          "weights", "hand", "merger0", "merger1", "dump", "part0", "part1", "part2", "part3"]
PARTITIONS = 4

# register groups by instance name, first match wins
REGIONS = [
    (r"u_west0\.",                                                         "west0"),
    (r"u_west1\.",                                                         "west1"),
    (r"u_slice0\.",                                                        "slice0"),
    (r"u_slice1\.",                                                        "slice1"),
    (r"u_slice2\.",                                                        "slice2"),
    (r"u_slice3\.",                                                        "slice3"),
    (r"u_bank0\.",                                                         "bank0"),
    (r"u_bank1\.",                                                         "bank1"),
    (r"u_bank2\.",                                                         "bank2"),
    (r"u_bank3\.",                                                         "bank3"),
    (r"u_merger\.lane\[1\]\.",                                             "merger1"),
    (r"u_merger\.",                                                        "merger0"),
    (r"u_dump\.",                                                          "dump"),
    (r"u_weights\.(hand_ack|hand_rdata\[\d+\]|window_read_stage\[\d+\])\$", "hand"),
    (r"u_weights\.",                                                       "weights"),
    (r"u_regs\.",                                                          AXI),
    (r"spare_",                                                            SPARE),
]
REGIONS = [(re.compile(pattern), region) for pattern, region in REGIONS]

# A mux is recognized by its function, so its cone may hold the buffers and
# inverters of the select and of both data inputs. On the 100 MHz top
# revision the cone of merger lane 1's bypass holds 65 to 70 cells, with a
# hold buffer between the stage and the mux and the repaired trees of
# test_mode and core_rst_n.
CONE_CELLS  = 96
CONE_LEAVES = 8
CHAIN_CELLS = 1000
SHOWN       = 3


class Problem(Exception):
    pass


# ============================================================================
# Liberty functions
# ============================================================================
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'&*|+^()])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Problem(f"unreadable function '{text}'")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            if take() != ")":
                raise Problem(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Problem(f"unreadable function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def both():
        node = exclusive()
        while True:
            if peek() in ("&", "*"):
                take()
            elif peek() is None or peek() in ("|", "+", ")", "^"):
                return node
            node = ("and", node, exclusive())

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if peek() is not None:
        raise Problem(f"unreadable function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    return set().union(*(variables(child) for child in tree[1:] if isinstance(child, tuple)))


def single_pin(text):
    """Pin and whether the expression is true when the pin is low."""
    tree  = parse_function(text)
    names = variables(tree)
    if len(names) != 1:
        raise Problem(f"expression '{text}' is not a single pin")
    name = names.pop()
    low, high = evaluate(tree, {name: False}), evaluate(tree, {name: True})
    if low == high:
        raise Problem(f"expression '{text}' does not depend on {name}")
    return name, low


# ============================================================================
# Liberty cells
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name      = name
        self.direction = {}
        self.function  = {}
        self.clocks    = set()
        self.state     = None
        self.sequence  = {}
        self.table     = False
        self.kind      = None
        self.clock     = None
        self.rising    = True
        self.data      = None
        self.resets    = {}


HEADER    = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell  = None
        for line in open(path):
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            for found in re.finditer(rf"{HEADER.pattern}|\}}|{ATTRIBUTE.pattern}", line):
                text = found[0]
                if text == "}":
                    if not stack:
                        raise Problem(f"unbalanced group in {path}")
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                    continue
                header = HEADER.match(text)
                if header:
                    kind, name = header[1], header[2].strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells[name] = Cell(name)
                    elif cell is not None and kind in ("ff", "latch") and len(stack) >= 2 and stack[-2][0] == "cell":
                        cell.state    = (kind, [part.strip().strip('"') for part in name.split(",")])
                        cell.sequence = {}
                    elif cell is not None and kind == "statetable":
                        cell.table = True
                    continue
                attribute = ATTRIBUTE.match(text)
                if cell is None or len(stack) < 2:
                    continue
                key, value = attribute[1], attribute[2].strip()
                kind, name = stack[-1]
                if kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.table = True
                elif kind in ("pin", "bus") and (kind == "bus" or stack[-2][0] == "cell"):
                    if key == "direction":
                        cell.direction[name] = value
                    elif key == "function":
                        cell.function[name] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.add(name)
                elif kind in ("ff", "latch") and stack[-2][0] == "cell":
                    cell.sequence[key] = value
        if stack:
            raise Problem(f"unbalanced group in {path}")
    for cell in cells.values():
        classify(cell)
    return cells


def read_physical(paths, cells):
    """Cells of a LEF without signal pins (taps, fills), where Liberty has none."""
    for path in paths:
        macro, signals, pin = None, 0, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, signals = words[1], 0
            elif words[0] == "PIN" and macro:
                pin = words[1]
                signals += 1
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                signals -= 1
                pin      = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if signals == 0 and macro not in cells:
                    cells[macro]      = Cell(macro)
                    cells[macro].kind = "physical"
                macro = None


def classify(cell):
    inputs  = [pin for pin, way in cell.direction.items() if way == "input"]
    outputs = [pin for pin, way in cell.direction.items() if way == "output"]
    if not outputs:
        cell.kind = "physical"
        return
    if cell.state:
        kind, names = cell.state
        cell.kind   = "flop" if kind == "ff" else "latch"
        clocked     = cell.sequence.get("clocked_on" if kind == "ff" else "enable")
        if not clocked:
            raise Problem(f"{cell.name}: sequential group without a clock")
        cell.clock, cell.rising = single_pin(clocked)
        cell.rising = not cell.rising
        next_state  = cell.sequence.get("next_state" if kind == "ff" else "data_in", "")
        if "D" in variables(parse_function(next_state)):
            cell.data = "D"
        for key in ("clear", "preset"):
            if key in cell.sequence:
                pin, active_low = single_pin(cell.sequence[key])
                cell.resets[pin] = active_low
        cell.outputs = {}
        for pin in outputs:
            tree = parse_function(cell.function.get(pin, ""))
            if variables(tree) - set(names):
                raise Problem(f"{cell.name}: output {pin} is not a state")
            cell.outputs[pin] = tree
        cell.state_names = names
        return
    if cell.table:
        cell.kind  = "gate"
        cell.clock = next(iter(sorted(cell.clocks)), None)
        return
    trees = {}
    for pin in outputs:
        if pin not in cell.function:
            cell.kind = "macro"
            return
        trees[pin] = parse_function(cell.function[pin])
        if variables(trees[pin]) - set(inputs):
            cell.kind = "macro"
            return
    cell.kind  = "logic"
    cell.trees = trees
    if len(inputs) == 1 and len(outputs) == 1:
        tree = trees[outputs[0]]
        low  = evaluate(tree, {inputs[0]: False}) if variables(tree) else None
        high = evaluate(tree, {inputs[0]: True}) if variables(tree) else None
        if (low, high) == (False, True):
            cell.kind = "buffer"
        elif (low, high) == (True, False):
            cell.kind = "inverter"
        cell.input = inputs[0]


# ============================================================================
# Netlist
# ============================================================================
class Design:
    def __init__(self, path, top, cells):
        text = open(path).read()
        if re.search(r"^\s*wire\b[^;]*=", text, re.M):
            raise Problem("a wire declaration with an assignment")
        try:
            modules = netlist.read([path])
        except ValueError as error:
            raise Problem(str(error))
        if top not in modules:
            raise Problem(f"no module {top}")
        module = modules[top]

        # nets and their ends
        self.cells     = {}
        self.pins      = {}
        self.driver    = {}
        self.sinks     = defaultdict(list)
        self.ports     = set()
        unknown        = defaultdict(list)
        aliases        = module.aliases

        def net_of(name):
            seen = 0
            while name in aliases:
                name  = aliases[name]
                seen += 1
                if seen > CHAIN_CELLS:
                    raise Problem(f"assignments loop at {name}")
            return name

        def drive(net, end):
            if net.startswith("1'b"):
                return
            if net in self.driver:
                raise Problem(f"net {net} has two drivers, {self.driver[net]} and {end}")
            self.driver[net] = end

        for port, way in module.ports.items():
            for bit in netlist.port_bits(module, port):
                if way == "input":
                    drive(net_of(bit), ("port", bit))
                    self.ports.add(bit)
        for name, (cell_name, pins) in module.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                unknown[cell_name].append(name)
                continue
            if cell.kind == "physical":
                continue
            self.cells[name] = cell
            self.pins[name]  = {}
            for pin, nets in pins.items():
                if pin not in cell.direction:
                    raise Problem(f"{name} ({cell_name}) has no pin {pin}")
                nets = [net_of(net) for net in nets]
                self.pins[name][pin] = nets
                for index, net in enumerate(nets):
                    end = (name, pin if len(nets) == 1 else f"{pin}[{index}]")
                    if cell.direction[pin] == "output":
                        drive(net, end)
                    else:
                        self.sinks[net].append(end)
        if unknown:
            names = ", ".join(f"{cell} ({len(found)}, such as {found[0]})" for cell, found in sorted(unknown.items()))
            raise Problem(f"unknown cells {names}")
        self.size = len(module.instances)

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin)
        if not nets or nets[0] is None:
            raise Problem(f"{instance} pin {pin} is not connected")
        return nets[0]

    def find(self, name, kinds=("flop",)):
        found = [instance for instance, cell in self.cells.items()
                 if (instance == name or instance.startswith(name + "$")) and cell.kind in kinds]
        if len(found) != 1:
            raise Problem(f"{len(found)} instances of {name}, not one")
        return found[0]

    # ------------------------------------------------------------------------
    # tracing
    # ------------------------------------------------------------------------
    def back(self, net):
        """Root net above buffers and inverters, cells passed, inversions."""
        cells, inversions = 0, 0
        while cells < CHAIN_CELLS:
            end = self.driver.get(net)
            if end is None or end[0] == "port":
                return net, cells, inversions
            cell = self.cells[end[0]]
            if cell.kind in ("buffer", "inverter"):
                inversions += cell.kind == "inverter"
                cells      += 1
                net         = self.net(end[0], cell.input)
            else:
                return net, cells, inversions
        raise Problem(f"a loop of buffers at {net}")

    def tree(self, roots):
        """Loads below buffers and inverters, deepest level, largest fanout."""
        loads, depth, fanout = [], 0, 0
        level = [(net, 0) for net in roots]
        seen  = set(roots)
        while level:
            following = []
            for net, cells in level:
                sinks  = self.sinks.get(net, [])
                fanout = max(fanout, len(sinks))
                for instance, pin in sinks:
                    cell = self.cells[instance]
                    if cell.kind in ("buffer", "inverter"):
                        output = next(pin for pin, way in cell.direction.items() if way == "output")
                        nets   = self.pins[instance].get(output) or [None]
                        if nets[0] is not None and nets[0] not in seen:
                            seen.add(nets[0])
                            following.append((nets[0], cells + 1))
                    else:
                        loads.append((instance, pin))
                        depth = max(depth, cells)
            level = following
        return loads, depth, fanout

    # ------------------------------------------------------------------------
    # sources
    # ------------------------------------------------------------------------
    def cone(self, root):
        """Logic cells above a net and the leaves where it stops."""
        cells, leaves, order = set(), [], []
        stack = [root]
        seen  = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            end = self.driver.get(net)
            if net.startswith("1'b"):
                continue
            if end is None:
                leaves.append(("open", net))
                continue
            if end[0] == "port":
                leaves.append(("port", end[1]))
                continue
            instance, pin = end
            cell = self.cells[instance]
            if cell.kind in ("logic", "buffer", "inverter"):
                if instance not in cells:
                    cells.add(instance)
                    order.append(instance)
                    if len(cells) > CONE_CELLS:
                        return None, None
                    stack.extend(net for pin, nets in self.pins[instance].items()
                                 if cell.direction[pin] == "input" for net in nets)
            else:
                leaves.append((instance, pin))
        return cells, sorted(set(leaves))

    def value(self, net, assignment, memo):
        if net.startswith("1'b"):
            return net == "1'b1"
        if net in memo:
            return memo[net]
        end = self.driver.get(net)
        if end is None:
            key = ("open", net)
        elif end[0] == "port":
            key = ("port", end[1])
        else:
            key = end
        if key in assignment:
            result = assignment[key]
        else:
            instance, pin = end
            cell    = self.cells[instance]
            inputs  = {name: self.value(self.pins[instance][name][0], assignment, memo)
                       for name, way in cell.direction.items() if way == "input" and name in self.pins[instance]}
            missing = [name for name, way in cell.direction.items() if way == "input" and name not in inputs]
            if missing:
                raise Problem(f"{instance} input {missing[0]} is not connected")
            result = evaluate(cell.trees[pin], inputs)
        memo[net] = result
        return result

    def source(self, root, inversions):
        """What a reset net carries: a flop behind the test mux, or else."""
        cells, leaves = self.cone(root)
        if cells is None:
            return ("logic", f"a cone of more than {CONE_CELLS} cells"), set()
        if not leaves:
            return ("const", self.value(root, {}, {}) != bool(inversions % 2)), cells
        if not cells:
            return ("bare", leaves[0]), cells
        if len(leaves) > CONE_LEAVES:
            return ("logic", f"a cone of {len(leaves)} inputs"), cells
        table = []
        for values in itertools.product((False, True), repeat=len(leaves)):
            assignment = dict(zip(leaves, values))
            table.append((assignment, self.value(root, assignment, {}) != bool(inversions % 2)))
        select = ("port", TEST_PORT)
        if select in leaves:
            for flop, port in itertools.product(leaves, leaves):
                if port[0] != "port" or port == select or flop[0] in ("port", "open"):
                    continue
                if self.cells[flop[0]].kind != "flop":
                    continue
                if all(result == (assignment[port] if assignment[select] else self.state(flop, assignment[flop]))
                       for assignment, result in table):
                    return ("mux", flop[0], port[1]), cells
        names = ", ".join(describe(leaf) for leaf in leaves)
        return ("logic", f"logic of {names}"), cells

    def state(self, leaf, level):
        cell  = self.cells[leaf[0]]
        names = cell.state_names
        values = {names[0]: True, names[1]: False} if len(names) > 1 else {names[0]: True}
        true_level = evaluate(cell.outputs[leaf[1]], values)
        return level if true_level else not level


def describe(leaf):
    if leaf[0] == "port":
        return f"port {leaf[1]}"
    if leaf[0] in ("open", "const"):
        return f"{leaf[0]} net {leaf[1]}"
    return f"{leaf[0]}/{leaf[1]}"


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def expected(region):
    if region == AXI:
        return "axi_int_rst_n"
    if region == SPARE:
        return "a tie"
    return f"{STAGE_PREFIX}{region}"


def region_of(instance):
    for pattern, region in REGIONS:
        if pattern.match(instance):
            return region
    return None


# ============================================================================
# Check
# ============================================================================
def check(design):
    problems = []

    def problem(text):
        problems.append(text)

    # stage flops
    stage_of = {}
    for region in STAGES:
        found = [instance for instance, cell in design.cells.items()
                 if instance.startswith(f"{STAGE_PREFIX}{region}.") and cell.kind in ("flop", "latch")]
        if len(found) != 1:
            problem(f"{STAGE_PREFIX}{region}: {len(found)} stage flip-flops, not one")
        else:
            stage_of[region] = found[0]
    stray = sorted(instance for instance, cell in design.cells.items() if cell.kind in ("flop", "latch")
                   and instance.startswith(STAGE_PREFIX) and instance not in stage_of.values())
    for instance in stray[:SHOWN]:
        problem(f"{instance}: flip-flop of a stage beyond the {len(STAGES)}")

    # named registers
    try:
        core_sync = design.find(CORE_SYNC)
        axi_sync  = design.find(AXI_SYNC)
        regs_copy = design.find(REGS_COPY)
        parts     = [design.find(PART_REGISTER.format(index)) for index in range(PARTITIONS)]
        pins      = [design.net(design.find(PART_INSTANCE.format(index), ("macro",)), PART_PIN)
                     for index in range(PARTITIONS)]
    except Problem as error:
        problem(str(error))
        return problems, [], {}
    ports = [port for port in (CLOCK_PORT, RESET_PORT, AXI_RESET_PORT, TEST_PORT) if port not in design.ports]
    if ports:
        problem(f"no input port {', '.join(ports)}")
        return problems, [], {}
    names = {core_sync: "core_rst_n", axi_sync: "axi_int_rst_n"}
    names.update({flop: f"{STAGE_PREFIX}{region}" for region, flop in stage_of.items()})
    names.update({flop: f"part_rst_q[{index}]" for index, flop in enumerate(parts)})

    sources = {}

    def carried(net):
        """Name of the register a net carries behind the test mux, cells, root."""
        root, cells, inversions = design.back(net)
        key = (root, inversions % 2)
        if key not in sources:
            sources[key] = design.source(root, inversions)
        found, cone = sources[key]
        if found[0] == "mux":
            name = names.get(found[1], found[1])
            if found[2] != (AXI_RESET_PORT if found[1] == axi_sync else RESET_PORT):
                name += f" bypassed from port {found[2]}"
            return name, cells, root, cone
        if found[0] == "const":
            return f"a tie {'high' if found[1] else 'low'}", cells, root, cone
        if found[0] == "bare":
            leaf = found[1]
            return f"{names.get(leaf[0], describe(leaf))} without the test mux", cells, root, cone
        return found[1], cells, root, cone

    # stage inputs and clocks
    core_roots, stage_cones = set(), set()
    stage_names = {f"{STAGE_PREFIX}{region}" for region in STAGES}
    for region, flop in stage_of.items():
        name, _, root, _ = carried(design.net(flop, design.cells[flop].data or "D"))
        if name != "core_rst_n":
            problem(f"{STAGE_PREFIX}{region}: D from {name}, not core_rst_n")
        else:
            core_roots.add(root)
    for flop in list(stage_of.values()) + parts:
        cell = design.cells[flop]
        net, rising, through = design.net(flop, cell.clock), cell.rising, None
        for _ in range(CHAIN_CELLS):
            end = design.driver.get(net)
            if end is None or end[0] == "port":
                break
            driver = design.cells[end[0]]
            if driver.kind not in ("buffer", "inverter"):
                through = f"{end[0]} ({driver.name})"
                break
            rising ^= driver.kind == "inverter"
            net     = design.net(end[0], driver.input)
        if through:
            problem(f"{names[flop]}: clock through {through}")
        elif net != CLOCK_PORT or not rising:
            problem(f"{names[flop]}: clock from {'inverted ' if not rising else ''}{net}, not {CLOCK_PORT}")

    # reset pins by region
    pins_by_region = defaultdict(int)
    roots_of       = defaultdict(set)
    wrong          = defaultdict(list)
    for instance, cell in design.cells.items():
        if not cell.resets:
            continue
        region = region_of(instance)
        for pin in cell.resets:
            if pin not in design.pins[instance]:
                problem(f"{instance}: {pin} is not connected")
                continue
            name, _, root, cone = carried(design.net(instance, pin))
            if not cell.resets[pin]:
                name += " on an active-high pin"
            if region == SPARE and name.startswith("a tie"):
                continue
            roots_of[name].add(root)
            if name in stage_names:
                stage_cones.update(cone)
            if name != expected(region):
                wrong[(region, name)].append(f"{instance}/{pin}")
                continue
            pins_by_region[region] += 1
    for (region, name), found in sorted(wrong.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        shown = ", ".join(found[:SHOWN])
        if region is None:
            problem(f"{count(len(found), 'reset pin')} in no region, on {name} ({shown})")
        else:
            problem(f"{region}: {count(len(found), 'reset pin')} on {name}, not {expected(region)} ({shown})")

    # partitions and register block
    for index, (flop, pin) in enumerate(zip(parts, pins)):
        name, _, _, _ = carried(pin)
        if name != f"part_rst_q[{index}]":
            problem(f"{PART_INSTANCE.format(index)}/{PART_PIN}: from {name}, not part_rst_q[{index}]")
        name, _, root, cone = carried(design.net(flop, design.cells[flop].data or "D"))
        roots_of[name].add(root)
        if name in stage_names:
            stage_cones.update(cone)
        if name != f"{STAGE_PREFIX}part{index}":
            problem(f"part_rst_q[{index}]: D from {name}, not {STAGE_PREFIX}part{index}")
    name, _, root, cone = carried(design.net(regs_copy, design.cells[regs_copy].data or "D"))
    roots_of[name].add(root)
    if name in stage_names:
        stage_cones.update(cone)
    if name != f"{STAGE_PREFIX}hand":
        problem(f"register block copy {regs_copy}: D from {name}, not {STAGE_PREFIX}hand")

    # loads of each tree
    allowed = {region: set() for region in STAGES + [AXI]}
    for instance, cell in design.cells.items():
        region = region_of(instance)
        if region in allowed:
            allowed[region].update((instance, pin) for pin in cell.resets)
    for index, flop in enumerate(parts):
        allowed[f"part{index}"].add((flop, design.cells[flop].data))
    allowed["hand"].add((regs_copy, design.cells[regs_copy].data))
    rows = []
    for region in STAGES + [AXI]:
        loads, depth, fanout = design.tree(roots_of[expected(region)])
        extra = [f"{instance}/{pin}" for instance, pin in loads if (instance, pin) not in allowed[region]]
        source = expected(region)
        if extra and region != AXI:
            problem(f"{source} also drives {count(len(extra), 'other pin')} ({', '.join(extra[:SHOWN])})")
        if not loads:
            problem(f"{source} drives no load")
        stage = stage_of.get(region, "-") if region != AXI else axi_sync
        rows.append((region, stage, len(loads), depth, fanout))

    # core_rst_n itself
    loads, _, _ = design.tree(core_roots)
    stage_inputs = {(flop, design.cells[flop].data) for flop in stage_of.values()}
    extra = [f"{instance}/{pin}" for instance, pin in loads
             if (instance, pin) not in stage_inputs and instance not in stage_cones]
    if extra:
        problem(f"core_rst_n also drives {count(len(extra), 'pin')} beyond the stages ({', '.join(extra[:SHOWN])})")
    return problems, rows, pins_by_region


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Check the core reset's local stages in a gate netlist.")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of cells and macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells without signal pins")
    parser.add_argument("--top", default="xbf_top")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        if not arguments.liberty:
            raise Problem("no Liberty files")
        cells    = read_liberty(arguments.liberty)
        read_physical(arguments.lef, cells)
        design   = Design(arguments.netlist, arguments.top, cells)
        problems, rows, pins = check(design)
    except (Problem, OSError) as error:
        print(f"reset_stages: FAIL: {arguments.netlist}: {error}")
        return 1

    print(f"reset_stages: {arguments.netlist}, {design.size} instances")
    print(f"{'region':<9} {'stage':<36} {'loads':>6} {'depth':>6} {'fanout':>7}")
    for region, stage, loads, depth, fanout in rows:
        print(f"{region:<9} {stage:<36} {loads:>6} {depth:>6} {fanout:>7}")
    for text in problems:
        print(f"problem: {text}")
    if problems:
        print(f"reset_stages: FAIL: {count(len(problems), 'problem')} in {arguments.netlist}")
        return 1
    print(f"reset_stages: PASS: {len(STAGES)} stages, {sum(pins.values())} reset pins in {len(pins)} regions, "
          f"{PARTITIONS} partition pins, register block copy on {STAGE_PREFIX}hand")
    return 0


if __name__ == "__main__":
    sys.exit(main())
