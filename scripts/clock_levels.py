# ============================================================================
# clock_levels.py : clock arrival of each level against the top's
# ============================================================================
import argparse
import re
import sys

LINE = re.compile(r"^ARRIVAL (\S+) (\S+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")


def fail(text):
    print(f"clock_levels: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", required=True, help="level:clock pairs that must be present")
    parser.add_argument("--reference", default="top:clk")
    parser.add_argument("--limit-ns", type=float, required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # arrivals of each corner
    corners = {}
    for path in args.files:
        try:
            lines = open(path).read().splitlines()
        except OSError:
            fail(f"missing input {path}")
        for line in lines:
            if not line.strip() or line.startswith("#"):
                continue
            found = LINE.match(line)
            if not found:
                fail(f"unreadable line in {path}: {line[:60]}")
            corner, level, clock, count, early, mean, late = found.groups()
            corners.setdefault(corner, {})[f"{level}:{clock}"] = (int(count), float(early), float(mean), float(late))
    if not corners:
        fail("no arrivals in the inputs")

    failures = 0
    wanted   = [args.reference] + [key for key in args.levels.split() if key != args.reference]
    print(f"{'corner':<14} {'level:clock':<16} {'registers':>9} {'early':>8} {'mean':>8} {'late':>8} {'skew':>7} {'offset':>7}")
    for corner, levels in sorted(corners.items()):
        absent = [key for key in wanted if key not in levels]
        if absent:
            print(f"{corner:<14} no registers of {' '.join(absent)}")
            failures += len(absent)
            continue
        reference = levels[args.reference][2]
        earliest  = min(level[1] for level in levels.values())
        latest    = max(level[3] for level in levels.values())
        for key in wanted:
            count, early, mean, late = levels[key]
            offset  = mean - reference
            verdict = "pass" if abs(offset) <= args.limit_ns else "FAIL"
            failures += verdict != "pass"
            print(f"{corner:<14} {key:<16} {count:>9} {early:>8.3f} {mean:>8.3f} {late:>8.3f} {late - early:>7.3f} {offset:>+7.3f}  {verdict}")
        print(f"{corner:<14} {'all levels':<16} {'':>9} {earliest:>8.3f} {'':>8} {latest:>8.3f} {latest - earliest:>7.3f}")

    if failures:
        fail(f"{failures} levels absent or off the mean arrival of {args.reference} by more than {args.limit_ns:g} ns")
    print(f"clock_levels: PASS: every level within {args.limit_ns:g} ns of the mean arrival of {args.reference}")


if __name__ == "__main__":
    main()
