#!/usr/bin/env python3
# ============================================================================
# def_unchanged.py : outline, pins and placement of two DEFs compared
# ============================================================================
import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"


def sections(path):
    try:
        text = open(path).read()
    except OSError:
        print(f"def_unchanged: FAIL: missing input {path}")
        sys.exit(1)
    found = {}
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if not die:
        print(f"def_unchanged: FAIL: no DIEAREA in {path}")
        sys.exit(1)
    found["outline"] = [die.group(0)] + re.findall(r"^ROW .*;$", text, re.M)
    for name, key in (("PINS", "pins"), ("COMPONENTS", "placement")):
        body = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not body:
            print(f"def_unchanged: FAIL: no {name} section in {path}")
            sys.exit(1)
        found[key] = [" ".join(entry.split()) for entry in body.group(1).split(";") if entry.strip()]
    # A database read back from DEF writes its supply pins with + SPECIAL,
    # which changes no shape, so the flag is left out of the comparison.
    found["pins"] = [entry.replace(" + SPECIAL ", " ") for entry in found["pins"]]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--macros-only", action="store_true")
    parser.add_argument("--pins-only", action="store_true")
    parser.add_argument("--cell-prefix", default=CELL_PREFIX)
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    keys = ("outline", "pins", "placement")

    # macros alone, in any order
    # A new layout writes its components and pins in another order, so the
    # entries are compared sorted. Every master outside the kit's cell library
    # counts as a macro.
    if args.macros_only:
        keys = ("outline", "pins", "macros")
        for found in (start, final):
            found["macros"] = sorted(entry for entry in found.pop("placement")
                                     if not entry.split()[2].startswith(args.cell_prefix))
            found["outline"] = sorted(found["outline"])
            found["pins"] = sorted(found["pins"])
        if not start["macros"]:
            print(f"def_unchanged: FAIL: no macros in {args.start}")
            sys.exit(1)

    # outline and pins alone, in any order
    # A layout of the same block with other cells keeps only its outline,
    # rows and pins.
    if args.pins_only:
        keys = ("outline", "pins")
        for found in (start, final):
            found["outline"] = sorted(found["outline"])
            found["pins"] = sorted(found["pins"])
        if not start["pins"]:
            print(f"def_unchanged: FAIL: no pins in {args.start}")
            sys.exit(1)

    failures = []
    for key in keys:
        before = start[key]
        after = final[key]
        if before == after:
            print(f"def_unchanged: {key}: {len(after)} entries unchanged")
            continue
        failures.append(key)
        changed = sorted(set(before) ^ set(after))
        print(f"def_unchanged: {key}: {len(changed)} entries differ, first {changed[0][:100]}")
    if failures:
        named = f" ({', '.join(failures)})" if args.macros_only or args.pins_only else ""
        print(f"def_unchanged: FAIL: {args.final} differs from {args.start} in {len(failures)} of {len(keys)} parts{named}")
        sys.exit(1)
    if args.pins_only:
        print(f"def_unchanged: PASS: {args.final} keeps the outline and pins of {args.start}")
        return
    kept = "macro placement" if args.macros_only else "placement"
    print(f"def_unchanged: PASS: {args.final} keeps the outline, pins and {kept} of {args.start}")


if __name__ == "__main__":
    main()
