# ============================================================================
# reset_check.py : four-state reset run, control outputs after reset
# ============================================================================
import argparse
import os
import re
import shlex
import subprocess
import sys

CONTROL   = re.compile(r"(valid|ready|last|first|resp)(\[\d+\])?$")
PORT      = re.compile(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)")
RESET_CLK = 16
AFTER     = 32


def fail(text):
    print(f"reset_check: FAIL: {text}")
    sys.exit(1)


def ports_of(top, paths):
    for path in paths:
        text  = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        found = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if found:
            return [(kind, name, int(high) if high else None) for kind, high, low, name in PORT.findall(found[1])]
    fail(f"no module {top} in the sources")


# ----------------------------------------------------------------------------
# bench
# ----------------------------------------------------------------------------
# The clocks run from time zero, axi_clk rising with every second rising edge
# of clk. Both resets start low and rise together after 16 clk cycles, which
# is 8 axi_clk cycles. Inputs stay idle, every ready input high.
def bench(top, ports):
    names   = {name for _, name, _ in ports}
    driven  = {"clk": "clk", "axi_clk": "axi_clk", "rst_n": "rst_n", "axi_rst_n": "rst_n"}
    outputs = [(name, high) for kind, name, high in ports if kind == "output"]
    lines = [
        "`timescale 1ns/1ps",
        "module reset_bench;",
        "  logic clk     = 1'b0;",
        "  logic axi_clk = 1'b0;",
        "  logic rst_n   = 1'b0;",
    ]
    for name, high in outputs:
        lines.append(f"  wire {'' if high is None else f'[{high}:0] '}{name};")
    lines.append(f"  {top} dut (")
    connections = []
    for kind, name, high in ports:
        if kind == "output":
            connections.append(f"    .{name}({name})")
        elif name in driven:
            connections.append(f"    .{name}({driven[name]})")
        else:
            connections.append(f"    .{name}({'1' if name.endswith('ready') else chr(39) + '0'})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "  always begin",
        "    #6.25 clk = 1'b1;",
        "    axi_clk = ~axi_clk;",
        "    #6.25 clk = 1'b0;",
        "  end",
        "  task automatic show(input int cycle);",
    ]
    for name, _ in outputs:
        lines.append(f"    $display(\"OUT %0d {name} %b\", cycle, {name});")
    lines += [
        "  endtask",
        "  initial begin",
        f"    repeat ({RESET_CLK}) @(posedge clk);",
        "    @(negedge clk);",
        "    show(0);",
        "    @(posedge clk);",
        "    #1 rst_n = 1'b1;",
        f"    for (int cycle = 1; cycle <= {AFTER}; cycle++) begin",
        "      @(negedge clk);",
        "      show(cycle);",
        "    end",
        "    $display(\"RESET DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    if "clk" not in names or "rst_n" not in names:
        fail(f"{top} has no clk or rst_n port")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", action="store_true")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("CHECK_SIM", ""))
    if not simulator:
        fail("CHECK_SIM names no simulator")
    models = shlex.split(os.environ.get("CELL_MODELS", "")) if args.netlist else []
    for path in args.sources + models:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    ports = ports_of(args.top, args.sources)
    os.makedirs(args.work, exist_ok=True)
    bench_file = os.path.join(args.work, "reset_bench.sv")
    with open(bench_file, "w") as out:
        out.write(bench(args.top, ports))

    command = list(simulator)
    if args.netlist:
        command += shlex.split(os.environ.get("CHECK_SIM_NETLIST", "")) + shlex.split(os.environ.get("CELL_DEFINES", ""))
    command += shlex.split(os.environ.get("CHECK_SIM_TOP", "--top")) + ["reset_bench"]
    command += models + args.sources + [bench_file]
    log = os.path.join(args.work, "reset.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log}")
    text = open(log).read()
    if "RESET DONE" not in text:
        fail(f"simulation ended with code {result.returncode} before the last cycle, see {log}")

    # outputs
    values = {}
    for cycle, name, value in re.findall(r"^OUT (\d+) (\w+) ([01xzXZ]+)$", text, re.M):
        values.setdefault(name, []).append((int(cycle), value.lower()))
    outputs = [name for kind, name, _ in ports if kind == "output"]
    if set(values) != set(outputs) or any(len(values[name]) != AFTER + 1 for name in outputs):
        fail(f"the run printed not every output at every sample, see {log}")

    failures = 0
    control  = [name for name in outputs if CONTROL.search(name)]
    if not control:
        fail(f"{args.top} has no control output")
    print(f"{'output':<18} {'in reset':>10} {f'{AFTER} cycles after':>18}  result")
    for name in control:
        samples = values[name]
        unknown = [cycle for cycle, value in samples if re.search("[xz]", value)]
        verdict = "pass" if not unknown else f"FAIL, unknown in cycle {unknown[0]}"
        print(f"{name:<18} {samples[0][1]:>10} {samples[-1][1]:>18}  {verdict}")
        failures += bool(unknown)
    others = [name for name in outputs if name not in control and any(re.search("[xz]", value) for _, value in values[name])]
    print(f"other outputs unknown at some sample: {' '.join(others) if others else 'none'}")

    if result.returncode != 0:
        errors = [line for line in text.splitlines() if re.match(r"\s*(error|ERROR|Error)", line)]
        print(f"simulation ended with code {result.returncode}: {errors[0].strip() if errors else 'no error line'}")
    if failures or result.returncode != 0:
        fail(f"{failures} of {len(control)} control outputs of {args.top} unknown after reset"
             + ("" if result.returncode == 0 else ", and the run failed"))
    print(f"reset_check: PASS: {len(control)} control outputs of {args.top} known from the end of reset on")


if __name__ == "__main__":
    main()
