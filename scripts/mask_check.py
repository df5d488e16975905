#!/usr/bin/env python3
# ============================================================================
# mask_check.py : masks touched by a metal-only change
# ============================================================================
import argparse
import os
import re
import sys

LAYER   = re.compile(r"(\d+)/(\d+) (.+): (\d+) differing shapes")
SUMMARY = re.compile(r"masks: (\d+) touched \((.*)\)")
OTHER   = "pin, label or marker"


def fail(text):
    print(f"mask_check: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("masks")
    parser.add_argument("--allow", nargs="+", default=["mcon", "met1", "via", "met2"])
    args = parser.parse_args()

    if not os.path.isfile(args.masks):
        fail(f"missing input {args.masks}")
    try:
        lines = [line.strip() for line in open(args.masks).read().splitlines()]
    except (OSError, UnicodeDecodeError) as error:
        fail(f"unreadable input {args.masks}: {error}")
    lines = [line for line in lines if line and not line.startswith("#")]

    # The comparison writes its summary last, so a run cut short has none.
    if not lines or not SUMMARY.fullmatch(lines[-1]):
        fail(f"{args.masks} does not end with its masks line")
    summary = SUMMARY.fullmatch(lines[-1])

    # layers that differ
    touched = []
    others  = 0
    for line in lines[:-1]:
        found = LAYER.fullmatch(line)
        if not found:
            fail(f"unreadable line in {args.masks}: {line[:80]}")
        name, count = found[3], int(found[4])
        if count and name == OTHER:
            others += 1
        elif count:
            touched.append((name, count))
    if len(lines) == 1:
        fail(f"no layers in {args.masks}")

    listed = [] if summary[2] == "none" else summary[2].split()
    names  = [name for name, _ in touched]
    if sorted(listed) != sorted(names) or int(summary[1]) != len(listed):
        fail(f"the masks line lists {summary[2]}, the layers show {' '.join(names) or 'none'}")

    for name, count in touched:
        print(f"mask_check: {name:<6} {count:7} differing shapes")
    if others:
        print(f"mask_check: {others} pin, label or marker layers differ")

    outside = [name for name in names if name not in args.allow]
    if outside:
        fail(f"{' '.join(outside)} touched, outside {' '.join(args.allow)}")
    print(f"mask_check: PASS: {len(names)} masks touched ({' '.join(names) or 'none'}), "
          f"within {' '.join(args.allow)}")


if __name__ == "__main__":
    main()
