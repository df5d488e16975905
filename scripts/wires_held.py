#!/usr/bin/env python3
# ============================================================================
# wires_held.py : wires of unchanged nets kept by a metal change
# ============================================================================
import argparse
import re
import sys


def fail(text):
    print(f"wires_held: FAIL: {text}")
    sys.exit(1)


def entries(text, name, path):
    body = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not body:
        fail(f"no {name} section in {path}")
    found = {}
    for entry in body.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unreadable entry in {name} of {path}: {' '.join(words)[:80]}")
        found[words[1]] = " ".join(words)
    return found


def read(path):
    try:
        return open(path).read()
    except OSError:
        fail(f"missing input {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("changed", help="nets that the change may route anew, one a line")
    args = parser.parse_args()

    start_text, final_text = read(args.start), read(args.final)
    changed = set(read(args.changed).split())
    if not changed:
        fail(f"no nets in {args.changed}")

    problems = []
    for name in ("SPECIALNETS", "NETS"):
        start = entries(start_text, name, args.start)
        final = entries(final_text, name, args.final)
        kept = [net for net in start if net not in changed]
        differ = [net for net in kept if final.get(net) != start[net]]
        added = [net for net in final if net not in start and net not in changed]
        print(f"wires_held: {name}: {len(kept) - len(differ)} of {len(kept)} unchanged nets equal, "
              f"{len(added)} nets added outside the change")
        problems += [f"{name} {net} differs" for net in differ] + [f"{name} {net} added" for net in added]

    if problems:
        fail(f"{len(problems)} nets outside the change differ, first {problems[0]}")
    print(f"wires_held: PASS: every net outside the {len(changed)} changed ones keeps its wires")


main()
