#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by cell class and design unit
# ============================================================================
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

import netlist

SUM_LIMIT    = 1e-9
FIGURE_LIMIT = 1e-6
COLUMNS      = ("internal_w", "switching_w", "leakage_w", "total_w")

# ----------------------------------------------------------------------------
# cell classes
# ----------------------------------------------------------------------------
CLOCK_TREE  = "clock tree"
CLOCK_GATES = "clock gates"
REGISTERS   = "registers"
SETUP       = "setup repair buffers"
ELECTRICAL  = "electrical repair buffers"
REMAP       = "repair logic (remap*)"
DIODES      = "antenna diodes"
SPARES      = "spares"
TIES        = "tie cells"
PHYSICAL    = "fill, tap, decap"
LOGIC       = "synthesized logic"
SRAMS       = "SRAM macros"
PARTITIONS  = "partition macros"

PHYSICAL_CELLS = re.compile(r"__(fill_\d+|tapvpwrvgnd_\d+|decap_\d+)$")
DIODE_CELLS    = re.compile(r"__diode_\d+$")
CLOCK_CELLS    = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf\w*)_\d+$")
CLKBUF_CELLS   = re.compile(r"__clkbuf_\d+$")
CLOCK_NAMES    = re.compile(r"clkbuf_|clkload")
SYNTH_NAMES    = re.compile(r"_\d+_")

# Buffers and inverters by the name that the layout steps gave them, first
# match wins. One on a clock net is clock tree whatever its name.
BUFFER_NAMES = [
    (r"(rebuffer|split|clone)\d",                              SETUP),
    (r"(load_slew|max_cap|max_length|wire)\d",                 ELECTRICAL),
    (r"hold\d",                                                "hold buffers"),
    (r"antbuf\d",                                              "antenna repeaters"),
    (r"antload\d",                                             "antenna loads"),
    (r"(input|output)\d+$|bypass_input|scan_out_buffer_\d+$",  "port buffers"),
    (r"pin_\w+",                                               "SRAM pin buffers"),
    (r"detour\d",                                              "detour buffers"),
    (r"_\d+__tree_\d+$",                                       "reset tree buffers"),
    (r"remap\d",                                               REMAP),
    (r"_\d+_$",                                                LOGIC),
]
BUFFER_NAMES = [(re.compile(pattern), label) for pattern, label in BUFFER_NAMES]
BUFFERS      = [label for _, label in BUFFER_NAMES if label not in (REMAP, LOGIC)]

CLASS_ORDER = [CLOCK_TREE, CLOCK_GATES, REGISTERS, *BUFFERS, REMAP, DIODES, SPARES, TIES, PHYSICAL, LOGIC,
               SRAMS, PARTITIONS]

# class groups of the unit matrix
MATRIX = [
    ("registers",     {REGISTERS}),
    ("clock gates",   {CLOCK_GATES}),
    ("logic",         {LOGIC, REMAP, TIES}),
    ("setup repair",  {SETUP}),
    ("electrical",    {ELECTRICAL}),
    ("other buffers", set(BUFFERS) - {SETUP, ELECTRICAL}),
]

# ----------------------------------------------------------------------------
# design units by register name, first match wins
# ----------------------------------------------------------------------------
# The third column picks the group that names one instance of a repeated unit.
UNITS = {
    "xbf_part": [
        (r"u_input\.",              "input stage",        None),
        (r"(g_group\[\d+\])\.",     "broadcast",          1),
        (r"(g_unit\[\d+\])\.",      "MAC units",          1),
        (r"u_(products|tree)\.",    "beam sum",           None),
        (r"u_output\.",             "output stage",       None),
        (r"u_dump\.",               "dump buffer",        None),
        (r"u_weights\.",            "weight cache",       None),
    ],
    "xbf_top": [
        (r"(u_west\d+)\.",          "west stage",         1),
        (r"(u_slice\d+)\.",         "distributor slices", 1),
        (r"(u_bank\d+)\.",          "bank pipelines",     1),
        (r"u_weights\.u_updater\.", "updater",            None),
        (r"u_weights\.",            "weight store",       None),
        (r"u_merger\.",             "merger",             None),
        (r"u_dump\.",               "dump unit",          None),
        (r"u_regs\.",               "register block",     None),
        (r"(u_reset|u_rst_\w+)\.",  "reset",              None),
    ],
}
INTERFACE  = "partition interface"
REST       = "rest"
UNASSIGNED = "unassigned"
OWN_ROWS   = {CLOCK_TREE: CLOCK_TREE, SRAMS: SRAMS, PARTITIONS: PARTITIONS, SPARES: SPARES,
              PHYSICAL: "fill, tap, decap, diodes", DIODES: "fill, tap, decap, diodes"}


def fail(text):
    print(f"power_breakdown: FAIL: {text}")
    sys.exit(1)


def need(path):
    if not path or not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def relative(first, second):
    scale = max(abs(first), abs(second))
    return 0.0 if scale == 0 else abs(first - second) / scale


def sums(rows):
    return [math.fsum(row[index] for row in rows) for index in range(2, 6)]


def total_mw(rows):
    return math.fsum(row[5] for row in rows) * 1e3


# ----------------------------------------------------------------------------
# power table
# ----------------------------------------------------------------------------
def read_instances(path):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", *COLUMNS]:
            fail(f"unexpected header in {path}: {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                fail(f"unreadable row {number} of {path}: {line.strip()[:100]}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"no rows in {path}")
    twice = [name for name, count in Counter(row[0] for row in rows).items() if count > 1]
    if twice:
        fail(f"{len(twice)} instances listed twice in {path}, first {twice[0]}")
    return rows


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name, source):
        self.name      = name
        self.source    = source
        self.pins      = {}
        self.functions = {}
        self.clocks    = set()
        self.caps      = {}
        self.sequence  = False
        self.gate      = False

    def kind(self):
        inputs  = [pin for pin, way in self.pins.items() if way == "input"]
        outputs = [pin for pin, way in self.pins.items() if way == "output"]
        if self.gate:
            return "clock_gate"
        if self.sequence:
            return "register"
        if not inputs and outputs and all(self.functions.get(pin) in ("0", "1") for pin in outputs):
            return "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()\s]", "", self.functions.get(outputs[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                return "inverter"
        return "logic"

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        for name, way in self.pins.items():
            if name.startswith(pin + "["):
                return way
        return None


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text  = re.sub(r"/\*.*?\*/", " ", open(need(path)).read(), flags=re.S)
        stack = []
        cell  = None
        for found in LIBERTY_TOKEN.finditer(text):
            group, argument, attribute, value = found.groups()
            if group:
                argument = argument.replace('"', "").strip()
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = cells[argument] = Cell(argument, path)
                elif cell and group in ("ff", "latch") and len(stack) == 3:
                    cell.sequence = True
                continue
            if attribute is None:
                if not stack:
                    fail(f"unbalanced braces in {path}")
                if stack.pop()[0] == "cell":
                    cell = None
                continue
            if cell is None:
                continue
            value = value.strip()
            owner, name = stack[-1]
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell.gate = True
            elif owner in ("pin", "bus") and len(stack) in (3, 4):
                pin = re.sub(r"\[.*", "", name)
                if attribute == "direction":
                    cell.pins.setdefault(pin, value)
                elif attribute == "function":
                    cell.functions[pin] = value
                elif attribute == "clock" and value == "true":
                    cell.clocks.add(pin)
                elif attribute == "capacitance":
                    cell.caps.setdefault(pin, float(value))
        if stack:
            fail(f"unbalanced braces in {path}")
    return cells


# ----------------------------------------------------------------------------
# sign-off configuration and constraints
# ----------------------------------------------------------------------------
def read_config(path):
    """Added SRAM power (macro_mw) and the report of each hardened partition."""
    if not path:
        return {}, {}
    try:
        config   = tomllib.load(open(need(path), "rb"))
        names    = config.get("include", [])
        included = [tomllib.load(open(need(name), "rb")) for name in ([names] if isinstance(names, str) else names)]
    except tomllib.TOMLDecodeError as error:
        fail(f"unreadable configuration {path}: {error}")
    added = {}
    for part in included + [config]:
        added.update(part.get("power", {}).get("macro_mw", {}))
    reports = {}
    for macro in config.get("macro", []):
        report = macro.get("report")
        if report:
            for name, value in config.get("vars", {}).items():
                report = report.replace(f"${name}", value)
            reports[macro["name"]] = report
    return added, reports


def clock_ports(path, extra):
    ports = list(extra)
    for line in open(need(path)):
        if line.startswith(("create_clock", "create_generated_clock")):
            found = re.findall(r"get_ports\s+\{?([^\]\}\s]+)\}?\]", line)
            if found and found[-1] not in ports:
                ports.append(found[-1])
    if not ports:
        fail(f"no clock ports in {path}")
    return ports


# ----------------------------------------------------------------------------
# connectivity
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self, module, cells):
        self.cells   = {}
        self.inputs  = defaultdict(list)
        self.outputs = defaultdict(list)
        self.driver  = {}
        self.sinks   = defaultdict(list)
        self.ports   = {}
        for port, way in module.ports.items():
            for bit in netlist.port_bits(module, port):
                self.ports[bit] = way
                if way == "input":
                    self.driver[self.net(module, bit)] = ("port", bit)
                else:
                    self.sinks[self.net(module, bit)].append(("port", bit))
        unknown = Counter()
        for name, (cell, pins) in module.instances.items():
            self.cells[name] = cell
            if cell not in cells:
                if pins and not PHYSICAL_CELLS.search(cell):
                    unknown[cell] += 1
                continue
            for pin, nets in pins.items():
                way = cells[cell].direction(pin)
                if way is None:
                    fail(f"pin {pin} of {name} is not in the Liberty cell {cell}")
                for net in nets:
                    if not net or net.startswith("1'b"):
                        continue
                    net = self.net(module, net)
                    if way == "output":
                        self.outputs[name].append(net)
                        self.driver[net] = (name, pin)
                    elif way in ("input", "inout"):
                        self.inputs[name].append(net)
                        self.sinks[net].append((name, pin))
        if unknown:
            fail(f"no Liberty view for {', '.join(f'{cell} ({count})' for cell, count in unknown.most_common())}")

    @staticmethod
    def net(module, name):
        seen = set()
        while name in module.aliases and name not in seen:
            seen.add(name)
            name = module.aliases[name]
        return name


def trace_clocks(graph, cells, ports):
    """Clock nets from the clock ports through buffers, inverters and clock gates."""
    nets     = {}
    on_clock = set()
    clocked  = {}
    ends     = Counter()
    gated    = Counter()
    frontier = []
    for port in ports:
        if graph.ports.get(port) != "input":
            fail(f"clock port {port} is not an input of the netlist")
        frontier.append((port, False))
    while frontier:
        net, behind_gate = frontier.pop()
        if net in nets:
            continue
        nets[net] = behind_gate
        for name, pin in graph.sinks.get(net, []):
            if name == "port":
                end = "output port"
            else:
                cell = cells[graph.cells[name]]
                kind = cell.kind()
                if kind in ("buffer", "inverter") or (kind == "clock_gate" and pin in cell.clocks):
                    on_clock.add(name)
                    frontier.extend((output, behind_gate or kind == "clock_gate") for output in graph.outputs[name])
                    continue
                if kind == "register" and pin in cell.clocks:
                    end = "register clock pins"
                    clocked[name] = behind_gate
                elif pin in cell.clocks:
                    end = f"clock pins of {cell.name}"
                elif DIODE_CELLS.search(cell.name):
                    end = "antenna diodes"
                else:
                    end = f"data pin {cell.name}/{pin}"
            ends[end]  += 1
            gated[end] += behind_gate
    return nets, on_clock, clocked, ends, gated


def nearest(graph, seeds, backward, passable):
    """Unit counts of the nearest seeds, breadth first over all seeds at once."""
    labels   = {}
    seen     = set()
    frontier = defaultdict(Counter)
    for net, unit in seeds:
        frontier[net][unit] += 1
    while frontier:
        seen.update(frontier)
        reached = defaultdict(Counter)
        for net, units in frontier.items():
            steps = [graph.driver.get(net, ("port", None))] if backward else graph.sinks.get(net, [])
            for name, _ in steps:
                if name != "port" and name not in labels and passable(name):
                    reached[name].update(units)
        frontier = defaultdict(Counter)
        for name, units in reached.items():
            labels[name] = units
            for net in (graph.inputs[name] if backward else graph.outputs[name]):
                if net not in seen:
                    frontier[net].update(units)
    return labels


def choose(units):
    most = max(units.values())
    return min(unit for unit, count in units.items() if count == most)


# ----------------------------------------------------------------------------
# classes and units
# ----------------------------------------------------------------------------
def classify(name, cell_name, cell, on_clock, srams, partitions):
    if cell_name in srams:
        return SRAMS
    if cell_name in partitions:
        return PARTITIONS
    if PHYSICAL_CELLS.search(cell_name):
        return PHYSICAL
    if DIODE_CELLS.search(cell_name):
        return DIODES
    if name.startswith("spare_"):
        return SPARES
    kind = cell.kind()
    if kind == "clock_gate":
        return CLOCK_GATES
    if kind == "register":
        return REGISTERS
    if kind == "tie":
        return TIES
    if kind in ("buffer", "inverter"):
        if name in on_clock or CLOCK_NAMES.match(name):
            return CLOCK_TREE
        for pattern, label in BUFFER_NAMES:
            if pattern.match(name):
                return label
        return None
    if name.startswith("remap"):
        return REMAP
    if SYNTH_NAMES.fullmatch(name):
        return LOGIC
    return None


def family(name):
    if "." in name:
        return re.sub(r"\d+", "N", name.split(".")[0]) + ".*"
    return re.sub(r"\d+", "N", name)


def register_unit(name, rules):
    for pattern, label, group in rules:
        found = pattern.match(name)
        if found:
            return (label, found.group(group) if group else "")
    return (REST, "")


def assign_units(graph, cells, kind_of, listed, rules):
    endpoints = {}
    for name, label in kind_of.items():
        if label in (REGISTERS, SRAMS):
            endpoints[name] = register_unit(name, rules)
        elif label == PARTITIONS:
            endpoints[name] = (INTERFACE, name)
        elif label == SPARES and cells[listed[name][1]].kind() == "register":
            endpoints[name] = (SPARES, "")
    into = [(net, unit) for name, unit in endpoints.items() for net in graph.inputs[name]]
    out  = [(net, unit) for name, unit in endpoints.items() for net in graph.outputs[name]]

    def passable(name):
        return name not in endpoints and kind_of.get(name) not in (DIODES, PHYSICAL)

    fanout = nearest(graph, into, True, passable)
    fanin  = nearest(graph, out, False, passable)
    unit_of = {}
    how     = Counter()
    for name, label in kind_of.items():
        if label in OWN_ROWS:
            unit_of[name], way = (OWN_ROWS[label], ""), "by class"
        elif name in endpoints:
            unit_of[name], way = endpoints[name], "by register name"
        elif name in fanout:
            unit_of[name], way = choose(fanout[name]), "by fan-out"
        elif name in fanin:
            unit_of[name], way = choose(fanin[name]), "by fan-in"
        else:
            unit_of[name], way = (UNASSIGNED, ""), UNASSIGNED
        how[way] += 1
    return unit_of, how


# ----------------------------------------------------------------------------
# clock wire and pin capacitance
# ----------------------------------------------------------------------------
# The parasitics hold wire and coupling capacitance only (PIN_CAP NONE), so
# the pin part is the Liberty capacitance of the sinks on each clock net.
def clock_split(path, graph, cells, clock_nets, listed):
    names  = {}
    wire   = {}
    wanted = {net.replace("\\", "") for net in clock_nets}
    mapped = re.compile(r"\*(\d+)\s+(\S+)\s*$")
    body   = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                body  = True
                words = line.split()
                key   = names.get(words[1], words[1]).replace("\\", "")
                if key in wanted:
                    wire[key] = float(words[2])
            elif not body:
                found = mapped.match(line)
                if found:
                    names[f"*{found[1]}"] = found[2]
    missing = wanted - set(wire)
    if missing:
        fail(f"{len(missing)} clock nets are not in {path}, first {sorted(missing)[0]}")
    wires, pins, on_wire, on_pins = [], [], [], []
    for net in clock_nets:
        load = wire[net.replace("\\", "")]
        pin  = math.fsum(cells[graph.cells[name]].caps.get(port, 0.0)
                         for name, port in graph.sinks.get(net, []) if name != "port")
        wires.append(load)
        pins.append(pin)
        driver = graph.driver.get(net, ("port", None))[0]
        if driver != "port" and load + pin > 0:
            on_wire.append(listed[driver][3] * load / (load + pin))
            on_pins.append(listed[driver][3] * pin / (load + pin))
    return math.fsum(wires), math.fsum(pins), math.fsum(on_wire) * 1e3, math.fsum(on_pins) * 1e3


# ----------------------------------------------------------------------------
# tables
# ----------------------------------------------------------------------------
def text(value, style):
    if value is None or value == "":
        return ""
    if style == "mw":
        return f"{value:.6f}"
    if style == "pct":
        return f"{value:.2f}"
    return str(value)


def write_table(out, name, title, header, rows, styles):
    lines  = [header] + [[text(value, styles[index]) for index, value in enumerate(row)] for row in rows]
    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    lines.insert(1, ["-" * width for width in widths])
    print()
    print(title)
    for line in lines:
        print("  ".join(cell.rjust(width) if styles[index] else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    with open(os.path.join(out, f"{name}.tsv"), "w") as handle:
        handle.write("\t".join(f"{label} mW" if style == "mw" else label for label, style in zip(header, styles)) + "\n")
        for row in rows:
            handle.write("\t".join("" if value is None else repr(value) if isinstance(value, float) else str(value)
                                   for value in row) + "\n")


def power_row(label, members, table_mw, *extra):
    internal, switching, leakage, total = (value * 1e3 for value in sums(members))
    return [label, len(members), *extra, internal, switching, leakage, total, 100.0 * total / table_mw]


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off folder of one configuration")
    parser.add_argument("--instances", help="per-instance power, RUN/power/instances.tsv if not given")
    parser.add_argument("--report", help="RUN/report.json if not given")
    parser.add_argument("--netlist", help="RUN/layout/final.v if not given")
    parser.add_argument("--sdc", help="clock definitions, RUN/power/mode.sdc if not given")
    parser.add_argument("--clock-port", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="kit Liberty; RUN/power/macro*.lib are added")
    parser.add_argument("--config", help="sign-off configuration, for macro_mw and the partition reports")
    parser.add_argument("--spef", help="typical parasitics, for the wire and pin split of the clock nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = args.instances or os.path.join(args.run, "power", "instances.tsv")
    report    = args.report or os.path.join(args.run, "report.json")
    verilog   = args.netlist or os.path.join(args.run, "layout", "final.v")
    sdc       = args.sdc or os.path.join(args.run, "power", "mode.sdc")
    if not args.liberty:
        fail("no kit Liberty given with --liberty")
    libraries = args.liberty + sorted(glob.glob(os.path.join(args.run, "power", "macro*.lib")))
    for path in [instances, report, verilog, sdc, *libraries, args.config, args.spef]:
        if path is not None:
            need(path)
    os.makedirs(args.out, exist_ok=True)

    # ------------------------------------------------------------------------
    # inputs
    # ------------------------------------------------------------------------
    rows   = read_instances(instances)
    listed = {row[0]: row for row in rows}
    try:
        record  = json.load(open(report))
        design  = record["top"]
        figures = record["figures"]
    except (ValueError, KeyError) as error:
        fail(f"unreadable report {report}: {error}")
    if design not in UNITS:
        fail(f"no unit rules for {design}")
    rules = [(re.compile(pattern), label, group) for pattern, label, group in UNITS[design]]
    cells = read_liberty(libraries)
    added_mw, part_reports = read_config(args.config)
    try:
        modules = netlist.read([verilog])
    except ValueError as error:
        fail(f"unreadable netlist {verilog}: {error}")
    if design not in modules:
        fail(f"no module {design} in {verilog}")
    graph = Graph(modules[design], cells)

    # macros
    used       = {row[1] for row in rows}
    srams      = {cell for cell in used if cell in added_mw or cell.startswith("sky130_sram_")}
    partitions = {cell for cell in used if cell in part_reports}
    others     = {cell for cell in used if cell in cells and cells[cell].source not in args.liberty} - srams - partitions
    if others:
        fail(f"macros that are neither SRAMs nor partitions: {' '.join(sorted(others))}")
    part_mw = {}
    for cell in partitions:
        try:
            part_mw[cell] = float(json.load(open(need(part_reports[cell])))["figures"]["power_mw"])
        except (ValueError, KeyError) as error:
            fail(f"unreadable partition report {part_reports[cell]}: {error}")

    # netlist against power table
    absent = [name for name in graph.cells if name not in listed]
    if absent:
        fail(f"{len(absent)} netlist instances have no power row, first {absent[0]}")
    loose = [row[0] for row in rows if row[0] not in graph.cells and not PHYSICAL_CELLS.search(row[1])]
    if loose:
        fail(f"{len(loose)} power rows are not in the netlist, first {loose[0]}")
    for name, cell in graph.cells.items():
        if listed[name][1] != cell:
            fail(f"{name} is {cell} in the netlist and {listed[name][1]} in the power table")
    missing = sorted({row[1] for row in rows if row[1] not in cells and not PHYSICAL_CELLS.search(row[1])})
    if missing:
        fail(f"no Liberty view for {' '.join(missing)}")

    # ------------------------------------------------------------------------
    # classes and units
    # ------------------------------------------------------------------------
    ports = clock_ports(sdc, args.clock_port)
    clock_nets, on_clock, clocked, clock_ends, clock_gated = trace_clocks(graph, cells, ports)
    classes = defaultdict(list)
    kind_of = {}
    odd     = Counter()
    for row in rows:
        label = classify(row[0], row[1], cells.get(row[1]), on_clock, srams, partitions)
        if label is None:
            odd[f"{family(row[0])} {row[1]}"] += 1
            continue
        classes[label].append(row)
        kind_of[row[0]] = label
    if odd:
        fail(f"{sum(odd.values())} instances fit no class: "
             + ", ".join(f"{key} ({count})" for key, count in odd.most_common(10)))

    unit_of, how = assign_units(graph, cells, kind_of, listed, rules)
    units = defaultdict(list)
    parts = defaultdict(list)
    for row in rows:
        unit, instance = unit_of[row[0]]
        units[unit].append(row)
        if instance:
            parts[(unit, instance)].append(row)

    table    = sums(rows)
    table_mw = table[3] * 1e3
    print(f"power_breakdown: {design}, {len(rows)} instances in {instances}, "
          f"{len(clock_nets)} clock nets from {' '.join(ports)}")

    # ------------------------------------------------------------------------
    # class table
    # ------------------------------------------------------------------------
    order = [label for label in CLASS_ORDER if classes.get(label) or label in (CLOCK_TREE, REGISTERS, LOGIC)]
    class_rows = [power_row(label, classes[label], table_mw) for label in order]
    class_rows.append(power_row("instance table", rows, table_mw))
    write_table(args.out, "classes", "Power by cell class, mW (share of the instance table)",
                ["class", "cells", "internal", "switching", "leakage", "total", "share %"], class_rows,
                [None, "n", "mw", "mw", "mw", "mw", "pct"])

    # ------------------------------------------------------------------------
    # sign-off total
    # ------------------------------------------------------------------------
    signoff_rows = [["instance table", len(rows), table_mw]]
    for cell in sorted(partitions):
        count = sum(1 for row in classes[PARTITIONS] if row[1] == cell)
        signoff_rows.append([f"{cell} run figure ({count} x {part_mw[cell]:.6f})", count, count * part_mw[cell]])
    for cell in sorted(srams & set(added_mw)):
        count = sum(1 for row in classes[SRAMS] if row[1] == cell)
        signoff_rows.append([f"{cell} macro_mw ({count} x {added_mw[cell]:g})", count, count * added_mw[cell]])
    signoff_mw = math.fsum(row[2] for row in signoff_rows)
    signoff_rows.append(["sign-off total", "", signoff_mw])
    for row in signoff_rows:
        row.append(100.0 * row[2] / signoff_mw)
    write_table(args.out, "signoff", "Sign-off total, mW", ["item", "count", "total", "share %"], signoff_rows,
                [None, "n", "mw", "pct"])

    # ------------------------------------------------------------------------
    # unit tables
    # ------------------------------------------------------------------------
    registers  = Counter(unit_of[name][0] for name, label in kind_of.items() if label == REGISTERS)
    gated      = Counter(unit_of[name][0] for name, label in kind_of.items() if label == REGISTERS and clocked.get(name))
    unit_order = [label for _, label, _ in UNITS[design]] + [INTERFACE, REST, *dict.fromkeys(OWN_ROWS.values()),
                                                              UNASSIGNED]
    unit_order = [label for label in unit_order if label in units]
    unit_rows  = [power_row(label, units[label], table_mw, registers[label], gated[label]) for label in unit_order]
    unit_rows.append(power_row("instance table", rows, table_mw, sum(registers.values()), sum(gated.values())))
    write_table(args.out, "units", "Power by design unit, mW (other cells go to the unit of their nearest registers)",
                ["unit", "cells", "registers", "gated", "internal", "switching", "leakage", "total", "share %"],
                unit_rows, [None, "n", "n", "n", "mw", "mw", "mw", "mw", "pct"])

    matrix_rows = []
    for label in unit_order + ["instance table"]:
        members = rows if label == "instance table" else units[label]
        groups  = [[row for row in members if kind_of[row[0]] in kinds] for _, kinds in MATRIX]
        taken   = {row[0] for group in groups for row in group}
        matrix_rows.append([label, *(total_mw(group) for group in groups),
                            total_mw([row for row in members if row[0] not in taken]), total_mw(members)])
    write_table(args.out, "unit_classes", "Power of each unit by cell class, mW",
                ["unit", *(name for name, _ in MATRIX), "other", "total"], matrix_rows,
                [None, *("mw" for _ in MATRIX), "mw", "mw"])

    spread_rows, instance_rows = [], []
    for label in unit_order:
        names = sorted((name for unit, name in parts if unit == label),
                       key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
        if len(names) < 2:
            continue
        totals = [total_mw(parts[(label, name)]) for name in names]
        mean   = math.fsum(totals) / len(totals)
        low, high = min(totals), max(totals)
        spread_rows.append([label, len(names), mean, low, names[totals.index(low)], high, names[totals.index(high)],
                            100.0 * (high - low) / mean])
        for name in names:
            instance_rows.append(power_row(label, parts[(label, name)], total_mw(units[label])))
            instance_rows[-1].insert(1, name)
    if spread_rows:
        write_table(args.out, "spread", "Spread over the instances of a repeated unit, mW",
                    ["unit", "instances", "mean", "lowest", "at", "highest", "at", "range %"], spread_rows,
                    [None, "n", "mw", "mw", None, "mw", None, "pct"])
        write_table(args.out, "unit_instances", "Power of each instance of a repeated unit, mW (share of the unit)",
                    ["unit", "instance", "cells", "internal", "switching", "leakage", "total", "share %"],
                    instance_rows, [None, None, "n", "mw", "mw", "mw", "mw", "pct"])

    # ------------------------------------------------------------------------
    # name families
    # ------------------------------------------------------------------------
    families = defaultdict(list)
    for row in rows:
        families[(kind_of[row[0]], family(row[0]))].append(row)
    family_rows = []
    for (label, name), members in families.items():
        masters = Counter(row[1].replace("sky130_fd_sc_hd__", "") for row in members)
        family_rows.append([label, name, len(members), total_mw(members),
                            " ".join(f"{cell}:{count}" for cell, count in masters.most_common(4))])
    family_rows.sort(key=lambda row: (order.index(row[0]), -row[3], row[1]))
    write_table(args.out, "families", "Name families in each class, mW",
                ["class", "family", "cells", "total", "main cells"], family_rows, [None, None, "n", "mw", None])

    # ------------------------------------------------------------------------
    # clock nets
    # ------------------------------------------------------------------------
    tree  = [listed[name] for name in on_clock if kind_of[name] == CLOCK_TREE]
    gates = [listed[name] for name in on_clock if kind_of[name] == CLOCK_GATES]
    named = [listed[name] for name in kind_of if CLOCK_NAMES.match(name) and name not in on_clock]
    clock_rows = [
        ["clock nets", len(clock_nets), None],
        ["clock tree cells on clock nets", len(tree), total_mw(tree)],
        ["clock gates on clock nets", len(gates), total_mw(gates)],
        ["clkbuf_* or clkload* named cells on data nets", len(named), total_mw(named)],
    ]
    behind = {name for net, flag in clock_nets.items() if flag for name, _ in graph.sinks.get(net, [])}
    for state, label in ((True, "clock tree cells behind gates"), (False, "clock tree cells ahead of gates")):
        members = [row for row in tree if (row[0] in behind) == state]
        clock_rows.append([label, len(members), total_mw(members)])
    for state, label in ((True, "registers on gated clocks"), (False, "registers on free-running clocks")):
        members = [listed[name] for name, flag in clocked.items() if flag == state and kind_of[name] == REGISTERS]
        clock_rows.append([label, len(members), total_mw(members)])
    unclocked = [listed[name] for name, label in kind_of.items() if label == REGISTERS and name not in clocked]
    clock_rows.append(["registers no clock port reaches", len(unclocked), total_mw(unclocked)])
    for end, count in sorted(clock_ends.items()):
        clock_rows.append([f"ends at {end}, {clock_gated[end]} behind gates", count, None])
    prefixes = defaultdict(list)
    for row in tree:
        prefixes[re.sub(r"\d.*", "", row[0])].append(row)
    for prefix, members in sorted(prefixes.items()):
        clock_rows.append([f"clock tree cells named {prefix}*", len(members), total_mw(members)])
    data_cells = [row for row in rows if CLOCK_CELLS.search(row[1]) and kind_of[row[0]] != CLOCK_TREE
                  and row[0] not in on_clock]
    for label in order:
        members = [row for row in data_cells if kind_of[row[0]] == label]
        if members:
            clock_rows.append([f"kit clock cells on data nets, {label}", len(members), total_mw(members)])
    clock_rows.append(["kit clock cells on data nets", len(data_cells), total_mw(data_cells)])
    clkbufs = [row for row in data_cells if CLKBUF_CELLS.search(row[1])]
    clock_rows.append(["kit clkbuf_* cells on data nets", len(clkbufs), total_mw(clkbufs)])
    if args.spef:
        wire, pin, on_wire, on_pins = clock_split(args.spef, graph, cells, clock_nets, listed)
        clock_rows += [
            ["clock net wire and coupling capacitance, pF", None, wire],
            ["clock net pin capacitance, pF", None, pin],
            ["clock switching power into wire", None, on_wire],
            ["clock switching power into pins", None, on_pins],
        ]
    write_table(args.out, "clock", "Clock nets, mW unless stated", ["item", "count", "value"], clock_rows,
                [None, "n", "mw"])

    # ------------------------------------------------------------------------
    # checks
    # ------------------------------------------------------------------------
    checks = []

    def check(name, value, reference, limit, binding=True):
        difference = relative(value, reference)
        verdict    = "pass" if difference <= limit else ("FAIL" if binding else "differs")
        checks.append([name, f"{value:.12g}", f"{reference:.12g}", f"{difference:.1e}", f"{limit:g}", verdict])

    class_sums = [math.fsum(sums(members)[index] for members in classes.values()) for index in range(4)]
    unit_sums  = [math.fsum(sums(members)[index] for members in units.values()) for index in range(4)]
    for index, column in enumerate(COLUMNS):
        check(f"classes against table, {column[:-2]}", class_sums[index] * 1e3, table[index] * 1e3, SUM_LIMIT)
    for index, column in enumerate(COLUMNS):
        check(f"units against table, {column[:-2]}", unit_sums[index] * 1e3, table[index] * 1e3, SUM_LIMIT)
    check("cells in classes against table rows", sum(map(len, classes.values())), len(rows), 0)
    check("cells in units against table rows", sum(map(len, units.values())), len(rows), 0)
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        check(f"table {COLUMNS[index][:-2]} against report {key}", table[index] * 1e3, figures[key], FIGURE_LIMIT)
    check("table total against the sum of its columns", table_mw, math.fsum(table[:3]) * 1e3, FIGURE_LIMIT)
    check("sign-off total against report power_mw", signoff_mw, figures["power_mw"], FIGURE_LIMIT)
    macro_mw = math.fsum([total_mw(classes[SRAMS] + classes[PARTITIONS]), signoff_mw - table_mw])
    check("macros and added figures against report macro_power_mw", macro_mw, figures["macro_power_mw"],
          FIGURE_LIMIT)
    check("clock tree and gates against report clock_power_mw", total_mw(classes[CLOCK_TREE] + classes[CLOCK_GATES]),
          figures["clock_power_mw"], FIGURE_LIMIT, binding=False)
    spare_registers = [row for row in classes[SPARES] if cells[row[1]].kind() == "register"]
    check("registers and spare registers against report sequential_power_mw",
          total_mw(classes[REGISTERS] + spare_registers), figures["sequential_power_mw"], FIGURE_LIMIT, binding=False)
    for cell in sorted(partitions):
        digest = record.get("inputs", {}).get(part_reports[cell])
        if digest:
            actual = hashlib.sha256(open(part_reports[cell], "rb").read()).hexdigest()
            checks.append([f"{part_reports[cell]} is the report sign-off read", "", "", "", "",
                           "pass" if actual == digest else "FAIL"])
    write_table(args.out, "checks", "Checks", ["check", "value", "reference", "relative", "limit", "verdict"],
                checks, [None, "n", "n", "n", "n", None])

    # ------------------------------------------------------------------------
    # summary
    # ------------------------------------------------------------------------
    left = sorted(name for name, unit in unit_of.items() if unit[0] == UNASSIGNED)
    with open(os.path.join(args.out, "unassigned.tsv"), "w") as handle:
        handle.write("instance\tcell\ttotal_w\n")
        handle.writelines(f"{name}\t{listed[name][1]}\t{listed[name][5]!r}\n" for name in left)
    print()
    print("units: " + ", ".join(f"{count} {way}" for way, count in how.most_common()))
    if left:
        print(f"unassigned: {total_mw([listed[name] for name in left]):.6f} mW in {' '.join(left[:8])}"
              f"{' and more' if len(left) > 8 else ''}")
    failed = [row[0] for row in checks if row[5] == "FAIL"]
    if failed:
        fail(f"{len(failed)} checks failed: {'; '.join(failed)}")
    print(f"power_breakdown: PASS: {len(order)} classes and {len(unit_order)} units add up to "
          f"{table_mw:.6f} mW of the instance table, tables in {args.out}")


if __name__ == "__main__":
    main()
