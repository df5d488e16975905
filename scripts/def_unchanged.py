#!/usr/bin/env python3
# ============================================================================
# def_unchanged.py : outline, pins and placement of two DEFs compared
# ============================================================================
import argparse
import re
import sys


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
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    failures = 0
    for key in ("outline", "pins", "placement"):
        before = start[key]
        after = final[key]
        if before == after:
            print(f"def_unchanged: {key}: {len(after)} entries unchanged")
            continue
        failures += 1
        changed = sorted(set(before) ^ set(after))
        print(f"def_unchanged: {key}: {len(changed)} entries differ, first {changed[0][:100]}")
    if failures:
        print(f"def_unchanged: FAIL: {args.final} differs from {args.start} in {failures} of 3 parts")
        sys.exit(1)
    print(f"def_unchanged: PASS: {args.final} keeps the outline, pins and placement of {args.start}")


if __name__ == "__main__":
    main()
