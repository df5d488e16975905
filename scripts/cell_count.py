# ============================================================================
# cell_count.py : placed cells of each level and the whole design
# ============================================================================
import argparse
import os
import re
import sys

COMPONENTS = re.compile(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", re.MULTILINE | re.DOTALL)
DESIGN = re.compile(r"^DESIGN\s+(\S+)\s*;", re.MULTILINE)
STATUS = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b")
COLUMNS = ("fill", "decap", "taps", "macros", "cells")


def fail(text):
    print(f"cell_count: FAIL: {text}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in read(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                classes[macro] = ""
            elif macro and words and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return classes


# Decap cells of the kit are plain CORE cells in its LEF, so their name
# tells them apart from logic.
def kind(master, lef_class):
    if "__decap_" in master:
        return "decap"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE WELLTAP":
        return "taps"
    if lef_class.startswith("BLOCK"):
        return "macros"
    if lef_class == "CORE" or lef_class.startswith("CORE "):
        return "cells"
    return None


def count_level(path, classes):
    text = read(path)

    # design and components
    design = DESIGN.search(text)
    section = COMPONENTS.search(text)
    if not design or not section:
        fail(f"no design or no COMPONENTS section in {path}")
    declared = int(section.group(1))
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]

    # each instance by kind
    counts = dict.fromkeys(COLUMNS, 0)
    macros = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"unreadable component in {path}: {statement[:60]}")
        name, master = words[1], words[2]
        status = STATUS.search(statement)
        if not status or status.group(1) == "UNPLACED":
            fail(f"{name} is not placed in {path}")
        if master not in classes:
            fail(f"{master} of {name} is in no LEF given")
        group = kind(master, classes[master])
        if group is None:
            fail(f"{master} of {name} has class '{classes[master]}', which is not counted")
        counts[group] += 1
        if group == "macros":
            macros[master] = macros.get(master, 0) + 1

    if len(statements) != declared:
        fail(f"{path} lists {len(statements)} components where its header gives {declared}")
    return design.group(1), len(statements), counts, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="final DEF of the partition")
    parser.add_argument("--top", required=True, help="final DEF of the top")
    parser.add_argument("--copies", type=int, required=True, help="partition instances in the top")
    parser.add_argument("--estimate", type=int, required=True, help="cells as placed in the requirements")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    classes = lef_classes(args.lefs)
    levels = [count_level(path, classes) for path in (args.partition, args.top)]

    # table of both levels
    print(f"{'level':<10} {'placed':>8} {'fill':>8} {'decap':>8} {'taps':>8} {'macros':>8} {'cells':>8} {'with taps':>10}  DEF")
    for (design, placed, counts, macros), path in zip(levels, (args.partition, args.top)):
        columns = " ".join(f"{counts[column]:>8}" for column in COLUMNS)
        print(f"{design:<10} {placed:>8} {columns} {counts['cells'] + counts['taps']:>10}  {path}")
        for master, number in sorted(macros.items()):
            print(f"{design:<10} macro {master} x {number}")

    # partition copies in the top
    part_name, _, part_counts, _ = levels[0]
    top_name, _, top_counts, top_macros = levels[1]
    if top_macros.get(part_name, 0) != args.copies:
        fail(f"{top_name} holds {top_macros.get(part_name, 0)} instances of {part_name}, expected {args.copies}")

    # whole design
    cells = args.copies * part_counts["cells"] + top_counts["cells"]
    with_taps = cells + args.copies * part_counts["taps"] + top_counts["taps"]
    offset = 100.0 * (cells - args.estimate) / args.estimate
    print(f"design     {args.copies} x {part_name} + {top_name}: {args.copies} x {part_counts['cells']} + {top_counts['cells']}"
          f" = {cells} cells, {with_taps} with taps")
    print(f"cell_count: INFO: {cells:,} cells without fill, decap and taps"
          f" ({args.copies} x {part_counts['cells']:,} + {top_counts['cells']:,}), {with_taps:,} with taps,"
          f" {offset:+.1f}% from about {args.estimate:,}")


if __name__ == "__main__":
    main()
