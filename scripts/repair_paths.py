# ============================================================================
# repair_paths.py : failing paths at the setup repair's entry, by start point
# ============================================================================
# Reads the full path report that flow/common/repair_entry.tcl writes (one
# worst path for each failing end) and prints one row for each start point
# group: the ends it reaches, their worst slack, and the logic depth of its
# paths. Logic depth counts the cells on the path that synthesis made; the
# port and electrical repair buffers that the stage placed ahead of the
# setup repair are counted apart.
#
#   repair_paths.py REPORT [--limit-slack NS] [--limit-ends N] [--rows N]
#
# Exit 1 on a missing or unparsed report, and where a limit is given and
# missed.
import argparse
import os
import re
import sys

START = re.compile(r"^Startpoint:\s+(\S+)")
END = re.compile(r"^Endpoint:\s+(\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\s+\((VIOLATED|MET)\)")
CELL = re.compile(r"^\s*(?:\d+\s+)?-?\d+\.\d+\s+-?\d+\.\d+\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)")
REPAIR = re.compile(r"^(input|output|load_slew|max_cap|max_length|wire|rebuffer|split|clone)\d+$")


def fail(text):
    print(f"repair_paths: FAIL: {text}")
    sys.exit(1)


def group_of(start):
    """A port by its name without the bus index; a register by the first
    two levels of its hierarchy, with generate indices kept."""
    name = start.replace("\\", "")
    if "." not in name and "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    parts = re.split(r"\.", name)
    return "reg " + ".".join(parts[:2]) if len(parts) > 2 else "reg " + parts[0]


def parse(text):
    paths = []
    current = None
    in_arrival = False
    for line in text.splitlines():
        match = START.match(line)
        if match:
            current = {"start": match.group(1), "end": None, "slack": None, "logic": 0, "repair": 0}
            in_arrival = True
            continue
        if current is None:
            continue
        match = END.match(line)
        if match:
            current["end"] = match.group(1)
            continue
        if "data arrival time" in line:
            in_arrival = False
            continue
        if in_arrival:
            match = CELL.match(line)
            if match:
                instance = match.group(1).replace("\\", "")
                if REPAIR.match(instance.split(".")[-1]):
                    current["repair"] += 1
                else:
                    current["logic"] += 1
            continue
        match = SLACK.match(line)
        if match:
            current["slack"] = float(match.group(1))
            if current["end"] is None:
                fail(f"path from {current['start']} without an end point")
            paths.append(current)
            current = None
    if current is not None:
        fail(f"path from {current['start']} without a slack line")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit-slack", type=float, help="worst slack at least this (ns)")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    if not os.path.isfile(args.report) or os.path.getsize(args.report) == 0:
        fail(f"missing report {args.report}")
    with open(args.report) as handle:
        text = handle.read()
    paths = parse(text)
    starts = text.count("Startpoint:")
    if len(paths) != starts:
        fail(f"{starts} start points but {len(paths)} paths read")
    if "No paths found" not in text and not paths:
        fail("no path and no 'No paths found' line")

    groups = {}
    for path in paths:
        groups.setdefault(group_of(path["start"]), []).append(path)
    rows = sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1]))

    worst = min((p["slack"] for p in paths), default=None)
    print(f"repair entry: {len(paths)} failing ends, worst slack "
          f"{worst:+.3f} ns" if worst is not None else "repair entry: 0 failing ends")
    print(f"{'start point group':44s} {'ends':>5s} {'worst ns':>9s} {'logic max':>9s} {'logic med':>9s} {'repair max':>10s}")
    for name, members in rows[:args.rows]:
        depths = sorted(p["logic"] for p in members)
        print(f"{name:44s} {len(members):5d} {min(p['slack'] for p in members):+9.3f} "
              f"{depths[-1]:9d} {depths[len(depths) // 2]:9d} {max(p['repair'] for p in members):10d}")
    if len(rows) > args.rows:
        rest = [p for _, members in rows[args.rows:] for p in members]
        print(f"{'(' + str(len(rows) - args.rows) + ' more groups)':44s} {len(rest):5d} "
              f"{min(p['slack'] for p in rest):+9.3f}")
    if args.limit_slack is not None:
        if worst is not None and worst < args.limit_slack:
            print(f"repair_paths: FAIL: worst slack {worst:+.3f} ns under {args.limit_slack:+.3f} ns")
            sys.exit(1)
        print(f"repair_paths: PASS: worst slack at least {args.limit_slack:+.3f} ns")


if __name__ == "__main__":
    main()
