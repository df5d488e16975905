#!/usr/bin/env python3
# ============================================================================
# antenna_ratios.py : antenna ratios of two checkers compared
# ============================================================================
import argparse
import re
import sys

PIN = re.compile(r"^\s+Pin:\s+(\S+) \((\S+)\)")
NET = re.compile(r"^Net: (\S+)")
LAYER = re.compile(r"^\s+Layer: (\S+)")
PARTIAL = re.compile(r"^\s+Partial area ratio:\s+([0-9.]+)")
REQUIRED = re.compile(r"^\s+Required ratio:\s+([0-9.]+) \((Gate|Side) area\)")


def fail(text):
    print(f"antenna_ratios: FAIL: {text}")
    sys.exit(1)


def worst_shares(path):
    """Worst share of its required ratio for every (net, pin), with the pin's master."""
    shares = {}
    net = pin = master = layer = None
    partial = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        if match := NET.match(line):
            net = match.group(1)
        elif match := PIN.match(line):
            pin, master = match.groups()
        elif match := LAYER.match(line):
            layer = match.group(1)
        elif match := PARTIAL.match(line):
            partial = float(match.group(1))
            continue
        elif partial is not None and (match := REQUIRED.match(line)):
            required = float(match.group(1))
            if required > 0:
                share = partial / required
                key = (net, pin)
                if key not in shares or share > shares[key][0]:
                    shares[key] = (share, master, layer, partial, required)
        partial = None
    if not shares:
        fail(f"{path}: no pin with a required ratio")
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="verbose report of the flow's checker")
    parser.add_argument("signoff", help="verbose report of sign-off's checker")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of macros")
    args = parser.parse_args()

    flow = worst_shares(args.flow)
    signoff = worst_shares(args.signoff)
    if set(flow) != set(signoff):
        fail(f"the reports name different pins ({len(flow)} and {len(signoff)})")

    above = {key: signoff[key][0] - flow[key][0] for key in flow}
    macro = {key for key in flow if flow[key][1] in args.macros}
    cell_above = max(above[key] for key in flow if key not in macro)
    macro_above = max(above[key] for key in macro)
    print(f"pins: {len(flow)}, {len(macro)} of them macro inputs")
    print(f"sign-off above flow: standard cells {cell_above:+.4f}, macro inputs {macro_above:+.4f} of the limit")
    for label, shares in (("flow", flow), ("sign-off", signoff)):
        key = max(shares, key=lambda k: shares[k][0])
        share, master, layer, partial, required = shares[key]
        print(f"worst {label}: {share:.4f} of the limit, {key[1]} on {key[0]}, {layer} {partial:.2f} of {required:.2f}")
        key = max(macro, key=lambda k: shares[k][0])
        print(f"worst {label} macro input: {shares[key][0]:.4f}, {key[1]}")
    for floor in (0.7, 0.8, 0.9, 0.95):
        count = sum(1 for value in signoff.values() if value[0] > floor)
        print(f"sign-off pins over {floor:.2f} of the limit: {count}")


if __name__ == "__main__":
    main()
