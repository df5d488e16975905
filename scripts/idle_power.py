# ============================================================================
# idle_power.py : idle against sustained cell power of the workload
# ============================================================================
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

FIGURES = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")
UNITS   = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(text):
    print(f"idle_power: FAIL: {text}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")


def cell_power(path):
    """Standard-cell power of one window in W: every group but macros and pads."""
    try:
        groups = json.load(open(path))
        return sum(float(groups[group]["total"]) for group in groups if group not in ("Macro", "Pad", "Total")), groups
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"unreadable power report {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="bench module")
    parser.add_argument("--dut", required=True, help="path of the design in the bench")
    parser.add_argument("--instances", default="")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("CHECK_SIM", ""))
    session   = shlex.split(os.environ.get("CHECK_STA", ""))
    if not simulator or not session:
        fail("CHECK_SIM or CHECK_STA names no tool")
    models = shlex.split(os.environ.get("CELL_MODELS", ""))
    for path in args.sources + models:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.work, exist_ok=True)

    # ------------------------------------------------------------------------
    # workload on the final netlist, with a dump of its nets
    # ------------------------------------------------------------------------
    vcd  = os.path.join(args.work, "workload.vcd")
    dump = os.path.join(args.work, "power_dump.sv")
    instances = args.instances.split()
    with open(dump, "w") as out:
        out.write("`timescale 1ns/1ps\nmodule power_dump;\n  initial begin\n")
        out.write(f"    $dumpfile(\"{vcd}\");\n")
        for scope in [args.dut] + [f"{args.dut}.{instance}" for instance in instances]:
            out.write(f"    $dumpvars(1, {scope});\n")
        out.write("  end\nendmodule\n")
    if os.path.exists(vcd):
        os.remove(vcd)

    top     = shlex.split(os.environ.get("CHECK_SIM_TOP", "--top"))
    command = simulator + shlex.split(os.environ.get("CHECK_SIM_NETLIST", "")) + shlex.split(os.environ.get("CELL_DEFINES", ""))
    command += top + [args.bench] + top + ["power_dump"] + shlex.split(os.environ.get("BENCH_OPTIONS", ""))
    command += models + args.sources + [dump] + shlex.split(args.plusargs)
    log  = os.path.join(args.work, "workload.log")
    code = run(command, log, args.timeout)
    text = open(log).read()
    if code != 0 or not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        fail(f"the workload does not pass on the netlist (code {code}), see {log}")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.eE+]+)\s*$", text, re.M)}
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"the workload prints no {' '.join(missing)}, see {log}")
    if not figures["busy_start_ns"] < figures["busy_end_ns"] <= figures["idle_start_ns"] < figures["idle_end_ns"]:
        fail(f"the windows {[figures[name] for name in FIGURES]} ns are not in order")
    if not os.path.isfile(vcd):
        fail(f"the workload wrote no dump {vcd}")
    with open(vcd) as header:
        found = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header.read(4096))
    if not found or found[2] not in UNITS:
        fail(f"no time scale in {vcd}")
    step = int(found[1]) * UNITS[found[2]]

    # ------------------------------------------------------------------------
    # power of each window
    # ------------------------------------------------------------------------
    windows = {
        "busy": (figures["busy_start_ns"], figures["busy_end_ns"]),
        "idle": (figures["idle_start_ns"], figures["idle_end_ns"]),
    }
    steps = " ".join(f"{name} {round(begin / step)} {round(end / step)}" for name, (begin, end) in windows.items())
    env = dict(os.environ, POWER_VCD=vcd, POWER_WINDOWS=steps, POWER_RESULTS=args.work,
               POWER_SCOPE=args.dut.replace(".", "/"), POWER_INSTANCES=args.instances)
    for name in windows:
        path = os.path.join(args.work, f"{name}.json")
        if os.path.exists(path):
            os.remove(path)
    log  = os.path.join(args.work, "power.log")
    code = run(session + ["scripts/idle_power.tcl"], log, args.timeout, env)
    text = open(log).read()
    annotated = [int(count) for count in re.findall(r"^Annotated (\d+) pin activities", text, re.M)]
    if code != 0 or len(annotated) != 2:
        failed = re.findall(r"^(power: FAIL.*|Error.*)$", text, re.M)
        fail(f"the power session ended with code {code}: {failed[0] if failed else 'no report'}, see {log}")
    pins = re.search(r"^power: (\d+) pins$", text, re.M)
    if not pins or annotated[0] != annotated[1] or annotated[0] < 0.9 * int(pins[1]):
        fail(f"the dump gives {annotated} of {pins[1] if pins else 'unknown'} pins activity in the two windows, see {log}")

    power = {name: cell_power(os.path.join(args.work, f"{name}.json")) for name in windows}
    print(f"{'window':<8} {'from ns':>10} {'to ns':>10} {'cells mW':>10} {'macros mW':>10}")
    for name, (begin, end) in windows.items():
        cells, groups = power[name]
        print(f"{name:<8} {begin:>10.1f} {end:>10.1f} {cells * 1e3:>10.3f} {float(groups['Macro']['total']) * 1e3:>10.3f}")
    busy, idle = power["busy"][0], power["idle"][0]
    if busy <= 0:
        fail("the busy window shows no cell power")
    ratio = 100.0 * idle / busy
    print(f"{annotated[0]} of {pins[1]} pins annotated from the dump")
    if ratio > args.limit_pct:
        fail(f"idle cell power is {ratio:.1f}% of the busy window's, limit {args.limit_pct:g}%")
    print(f"idle_power: PASS: idle cell power is {ratio:.1f}% of the busy window's, limit {args.limit_pct:g}%")


if __name__ == "__main__":
    main()
