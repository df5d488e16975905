#!/usr/bin/env python3
# ============================================================================
# slew_correlation.py : sign-off slews against the flow's, summarized
# ============================================================================
import argparse
import sys


def fail(text):
    print(f"slew_correlation: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="table of the correlation stage")
    args = parser.parse_args()

    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        fail(f"{args.table}: {error.strerror}")
    if not lines or not lines[0].startswith("# pin "):
        fail(f"{args.table}: no header line")
    labels = lines[0].split()[2:]
    if "flow" not in labels or "signoff" not in labels:
        fail(f"{args.table}: no flow and signoff columns")

    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(labels) + 1:
            fail(f"{args.table}:{number}: {len(fields)} fields")
        values = dict(zip(labels, fields[1:]))
        try:
            rows.append((fields[0], {k: None if v == "-" else float(v) for k, v in values.items()}))
        except ValueError:
            fail(f"{args.table}:{number}: unreadable slew")
    if not rows:
        fail(f"{args.table}: no pin")

    for floor in (0.30, 0.35, 0.40):
        ratios = sorted(v["signoff"] / v["flow"] for _, v in rows
                        if v["flow"] and v["signoff"] and max(v["flow"], v["signoff"]) >= floor)
        if not ratios:
            print(f"pins at {floor:.2f} ns or more: none")
            continue
        middle = ratios[len(ratios) // 2]
        print(f"pins at {floor:.2f} ns or more: {len(ratios)}, sign-off over flow "
              f"{ratios[0]:.3f} to {ratios[-1]:.3f}, median {middle:.3f}")
    for label in labels:
        if label != "flow" and label != "signoff":
            ratios = [v[label] / v["flow"] for _, v in rows if v["flow"] and v[label]]
            print(f"{label} over flow: {min(ratios):.3f} to {max(ratios):.3f}")
    for label in ("flow", "signoff"):
        pin, values = max(rows, key=lambda row: row[1][label] or 0.0)
        print(f"worst {label}: {pin} {values[label]:.4f} ns")


if __name__ == "__main__":
    main()
