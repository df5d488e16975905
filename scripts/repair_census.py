# ============================================================================
# repair_census.py : repair buffers of a top and the cells as placed
# ============================================================================
# Repair buffers are told apart by the names that the layout's repairs give
# them: setup repair (rebuffer, split, clone) and electrical repair
# (load_slew, max_cap, max_length, wire). The cells as placed are those of
# cell_count.py, four partitions and the top.
import argparse
import re
import sys

import cell_count

SETUP = re.compile(r"^(rebuffer|split|clone)\d+$")
ELECTRICAL = re.compile(r"^(load_slew|max_cap|max_length|wire)\d+$")
STRONG = ("sky130_fd_sc_hd__buf_12", "sky130_fd_sc_hd__buf_16", "sky130_fd_sc_hd__clkbuf_16")
COPIES = 4


def fail(text):
    print(f"repair_census: FAIL: {text}")
    sys.exit(1)


def repair_buffers(path):
    text = cell_count.read(path)
    section = cell_count.COMPONENTS.search(text)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    setup = electrical = strong = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if SETUP.match(name):
            setup += 1
        elif ELECTRICAL.match(name):
            electrical += 1
            strong += master in STRONG
    return setup, electrical, strong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="DEF after the placement repair")
    parser.add_argument("--final", required=True, help="final DEF of the top")
    parser.add_argument("--partition", required=True, help="final DEF of the partition")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--setup-limit", type=int, required=True)
    parser.add_argument("--cell-limit", type=int, required=True)
    args = parser.parse_args()

    # buffers
    for label, path in (("after placement repair", args.stage), ("final", args.final)):
        setup, electrical, strong = repair_buffers(path)
        print(f"repair buffers, {label}: setup {setup:,}, electrical {electrical:,}"
              f" ({strong:,} of size 12 or 16)  {path}")
    final_setup = repair_buffers(args.final)[0]

    # cells as placed
    classes = cell_count.lef_classes(args.lefs)
    _, _, part_counts, _ = cell_count.count_level(args.partition, classes)
    _, _, top_counts, top_macros = cell_count.count_level(args.final, classes)
    if top_macros.get("xbf_part", 0) != COPIES:
        fail(f"the top holds {top_macros.get('xbf_part', 0)} partitions, expected {COPIES}")
    cells = COPIES * part_counts["cells"] + top_counts["cells"]
    print(f"cells as placed: {COPIES} x {part_counts['cells']:,} + {top_counts['cells']:,} = {cells:,}")

    # limits
    failed = []
    if final_setup > args.setup_limit:
        failed.append(f"{final_setup:,} setup repair buffers over {args.setup_limit:,}")
    if cells > args.cell_limit:
        failed.append(f"{cells:,} cells as placed over {args.cell_limit:,}")
    if failed:
        fail("; ".join(failed))
    print(f"repair_census: PASS: at most {args.setup_limit:,} setup repair buffers and {args.cell_limit:,} cells")


if __name__ == "__main__":
    main()
