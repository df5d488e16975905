#!/usr/bin/env python3
# ============================================================================
# antenna_macro_pins.py : macro inputs over a share of their antenna limit
# ============================================================================
# Reads the verbose antenna reports of one or more checkers and prints one
# line for each macro input pin whose partial ratio on some layer exceeds
# the share of its required ratio in any of them: pin, net, worst share and
# layer. Exit 1 on a missing or empty report.
import argparse
import sys

from antenna_ratios import worst_shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of macros")
    parser.add_argument("--share", type=float, required=True)
    args = parser.parse_args()

    worst = {}
    for report in args.reports:
        for (net, pin), (share, master, layer, _, _) in worst_shares(report).items():
            if master in args.macros and share > args.share and share > worst.get(pin, (0,))[0]:
                worst[pin] = (share, net, layer)
    over = sorted(((share, net, pin, layer) for pin, (share, net, layer) in worst.items()), reverse=True)
    for share, net, pin, layer in over:
        print(f"{pin} {net} {share:.4f} {layer}")
    print(f"antenna_macro_pins: {len(over)} macro inputs over {args.share:.2f} of their limit", file=sys.stderr)


if __name__ == "__main__":
    main()
