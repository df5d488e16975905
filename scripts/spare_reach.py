#!/usr/bin/env python3
# ============================================================================
# spare_reach.py : distance of every top flip-flop to sufficient spares
# ============================================================================
import argparse
import os
import re
import sys

PREFIX     = "sky130_fd_sc_hd__"
TIE        = PREFIX + "conb_1"
BUFFER     = PREFIX + "buf_4"
FLOP       = re.compile(r"^sky130_fd_sc_hd__s?df\w*_\d+$")
COMPONENT  = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);\s*$")
LOCATION   = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SIZE       = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
TIE_LAYER  = 2
WIRING     = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_WORDS = {"TAPER", "VIRTUAL", "RECT"}
PATH_ARGS  = {"TAPERRULE", "STYLE", "MASK"}
ORIENTS    = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(text):
    print(f"spare_reach: FAIL: {text}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    try:
        return open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"unreadable input {path}: {error}")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            match = SIZE.match(line)
            if macro and match:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


# Placed cells of the DEF as name, master and centre in um. A component
# line that cannot be read, or an unplaced cell, stops the check.
def read_def(path, sizes):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))

    statements = " ".join(section.group(2).split("\n")).split(";")
    cells = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement + " ;")
        if not match:
            fail(f"unparsed component in {path}: {statement[:80]}")
        name, master, rest = match.groups()
        location = LOCATION.search(rest)
        if not location:
            fail(f"unplaced component {plain(name)} in {path}")
        if master.startswith(PREFIX) and master not in sizes:
            fail(f"no size for {master} in the cell LEF")
        width, height = sizes.get(master, (0.0, 0.0))
        if location.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(location.group(2)) / scale + width / 2
        y = int(location.group(3)) / scale + height / 2
        cells.append((plain(name), master, x, y))
    if len(cells) != int(section.group(1)):
        fail(f"{path} states {section.group(1)} components and holds {len(cells)}")
    return cells


# Layer rank: li1 is 0 and metN is N. Any other name stops the check.
def rank(layer, where):
    match = re.fullmatch(r"(?:li|met)(\d+)", layer)
    if not match:
        fail(f"unknown routing layer {layer} in {where}")
    return 0 if layer.startswith("li") else int(match.group(1))


# Routing layers of each via: those of the DEF's VIAS section and of the
# LEF files given, else the PDK's names (L1M1_PR, M2M3_PR and their kind).
def read_vias(text, lef_paths):
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed via in the DEF: {' '.join(words)[:80]}")
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if layers:
            vias[words[1]] = list(layers.groups())
        else:
            vias[words[1]] = [layer for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)
                              if not layer.startswith("via") and layer != "mcon"]
    for path in lef_paths:
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", read_text(path), re.S | re.M):
            vias.setdefault(name, [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
                                   if not layer.startswith("via") and layer != "mcon"])
    return vias


def via_layers(name, vias):
    if name in vias and vias[name]:
        return vias[name]
    match = re.match(r"(L1|M(\d))M(\d)_PR", name)
    if not match:
        fail(f"via {name} is neither defined nor named as the PDK names its vias")
    return ["li1" if match.group(1) == "L1" else f"met{match.group(2)}", f"met{match.group(3)}"]


# Every net on a pin of a recorded tie cell, with its wire, its wire and
# path pieces on a layer above the limit and its vias that reach above it.
def tie_routes(path, lef_paths, ties):
    text = read_text(path)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not section or not units:
        fail(f"{path} has no units or no NETS section")
    scale = float(units.group(1))
    vias = read_vias(text, lef_paths)

    routes = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed net in {path}: {' '.join(words)[:80]}")
        name = plain(words[1])
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        if not any(plain(inst) in ties for inst, _ in pins):
            continue

        route = {"wire": 0.0, "high_wire": 0.0, "high_pieces": 0, "high_vias": 0}
        layer, point, index = None, None, 2
        try:
            while index < len(words):
                word = words[index]
                if word == "+":
                    layer = words[index + 2] if words[index + 1] in WIRING else None
                    index += 3 if layer else 2
                    point = None
                elif word == "NEW":
                    layer, point = words[index + 1], None
                    index += 2
                elif layer is None:
                    index += 1
                elif word == "(":
                    end = words.index(")", index)
                    x, y = words[index + 1:index + 3]
                    x = point[0] if x == "*" else float(x) / scale
                    y = point[1] if y == "*" else float(y) / scale
                    length = abs(x - point[0]) + abs(y - point[1]) if point else 0.0
                    route["wire"] += length
                    if rank(layer, path) > TIE_LAYER:
                        route["high_wire"] += length
                        route["high_pieces"] += 1
                    point, index = (x, y), end + 1
                elif word in PATH_WORDS:
                    if word == "RECT" and rank(layer, path) > TIE_LAYER:
                        route["high_pieces"] += 1
                    index = words.index(")", index) + 1 if word != "TAPER" else index + 1
                elif word in PATH_ARGS:
                    index += 2
                elif word in ORIENTS:
                    index += 1
                else:
                    if max(rank(found, path) for found in via_layers(word, vias)) > TIE_LAYER:
                        route["high_vias"] += 1
                    index += 1
        except (IndexError, ValueError, TypeError):
            fail(f"unparsed wiring of net {name} in {path}")
        routes[name] = route
    return routes


def read_record(path):
    clusters = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed line {number} of {path}: {line}")
        if fields[0] != "revision":
            clusters[plain(fields[1])] = fields[0]
    if not clusters:
        fail(f"{path} records no spare cluster")
    return clusters


# ----------------------------------------------------------------------------
# clusters and reach
# ----------------------------------------------------------------------------
def clusters_of(cells, record):
    clusters = {}
    buffers = []
    for name, master, x, y in cells:
        cluster = record.get(name)
        if cluster is None:
            continue
        entry = clusters.setdefault(cluster, {"logic": 0, "buffers": 0, "flops": 0, "points": []})
        entry["points"].append((x, y))
        if master == BUFFER:
            entry["buffers"] += 1
            buffers.append((cluster, x, y))
        elif FLOP.match(master):
            entry["flops"] += 1
        elif master != TIE:
            entry["logic"] += 1
    for entry in clusters.values():
        points = entry["points"]
        entry["x"] = sum(x for x, _ in points) / len(points)
        entry["y"] = sum(y for _, y in points) / len(points)
    return clusters, buffers


# Worst distances from the flip-flops to the nearest of some points, with
# the flip-flops beyond the limit.
def reach(flops, points, limit):
    found = []
    for name, x, y in flops:
        distance, owner = min((abs(x - point_x) + abs(y - point_y), owner) for owner, point_x, point_y in points)
        found.append((distance, name, owner))
    found.sort(reverse=True)
    return found[0], [entry for entry in found if entry[0] > limit]


def main():
    parser = argparse.ArgumentParser(description="distance of every top flip-flop to the nearest sufficient spares")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="cell LEF for the cell sizes, LEF with vias")
    parser.add_argument("--record", required=True, help="spare record of the placement step")
    parser.add_argument("--limit-um", type=float, default=300.0, help="to a sufficient cluster's centre")
    parser.add_argument("--repeater-um", type=float, default=120.0, help="to any spare buf_4")
    parser.add_argument("--min-logic", type=int, default=17)
    parser.add_argument("--min-buffers", type=int, default=2)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_def(args.def_file, sizes)
    record = read_record(args.record)
    missing = sorted(set(record) - {name for name, *_ in cells})
    if missing:
        fail(f"{len(missing)} recorded spares missing from the DEF, first {missing[0]}")
    clusters, buffers = clusters_of(cells, record)

    # Spares are known by the record alone, because functional skid buffer
    # registers also carry "spare" in their names.
    sufficient = {name: entry for name, entry in clusters.items()
                  if entry["logic"] >= args.min_logic and entry["buffers"] >= args.min_buffers}
    for name in sorted(clusters):
        entry = clusters[name]
        print(f"cluster: {name:12s} {entry['logic']:3d} logic {entry['buffers']:2d} buf_4 {entry['flops']:2d} flip-flops "
              f"at ({entry['x']:.1f}, {entry['y']:.1f})" + ("" if name in sufficient else " insufficient"))
    if not sufficient:
        fail(f"no cluster holds {args.min_logic} logic cells and {args.min_buffers} buf_4")
    if not buffers:
        fail("no spare buf_4 recorded")

    flops = [(name, x, y) for name, master, x, y in cells if FLOP.match(master) and name not in record]
    if not flops:
        fail(f"no top flip-flop in {args.def_file}")

    checks = [
        ("cluster", "sufficient cluster", args.limit_um,
         [(name, entry["x"], entry["y"]) for name, entry in sufficient.items()]),
        ("buf_4", "spare buf_4", args.repeater_um, buffers),
    ]
    failures = []
    for kind, label, limit, points in checks:
        (worst, worst_name, worst_owner), over = reach(flops, points, limit)
        print(f"spare_reach: {kind:7s} worst {worst_name} {worst:.1f} um from {worst_owner}, limit {limit:.1f} um, "
              f"{len(over)} over")
        for distance, name, owner in over[:10]:
            print(f"over: {kind} {name} {distance:.1f} um from {owner}")
        if over:
            failures.append(f"{len(over)} flip-flops beyond {limit:.1f} um of a {label}")

    # A metal-only change leaves a tie net's wire above met2 in place, over
    # the very spare pins that the change must reach.
    ties = {name for name, master, _, _ in cells if name in record and master == TIE}
    if not ties:
        fail("no spare tie cell recorded")
    routes = tie_routes(args.def_file, args.lef, ties)
    if not routes:
        fail(f"no net on a spare tie cell in {args.def_file}")
    high = sorted(((route["high_wire"], route["high_vias"], name) for name, route in routes.items()
                   if route["high_pieces"] or route["high_vias"]), reverse=True)
    print(f"spare_reach: tie     {len(routes)} nets on {len(ties)} tie cells, "
          f"{sum(route['wire'] for route in routes.values()):.1f} um of wire, limit met{TIE_LAYER}, {len(high)} above")
    for wire, count, name in high[:10]:
        print(f"over: tie {name} {wire:.1f} um of wire and {count} vias above met{TIE_LAYER}")
    if high:
        failures.append(f"{len(high)} spare tie nets routed above met{TIE_LAYER}")

    summary = (f"{len(flops)} flip-flops, {len(sufficient)} of {len(clusters)} clusters sufficient, "
               f"{len(buffers)} spare buf_4, {len(routes)} tie nets")
    if failures:
        fail(f"{', '.join(failures)}, of {summary}")
    print(f"spare_reach: PASS: {summary}")


if __name__ == "__main__":
    main()
