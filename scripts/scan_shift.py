# ============================================================================
# scan_shift.py : shift simulation of every scan chain of a netlist
# ============================================================================
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

import netlist

PASS_THROUGH = re.compile(r"__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
LATCH        = re.compile(r"__dlx\w+_\d+$")
PERIOD_NS    = 50
DRIVERS      = {}


def fail(text):
    print(f"scan_shift: FAIL: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# chains in the netlist
# ----------------------------------------------------------------------------
# Each chain is followed back from its scan output, through buffers, lockup
# latches and hardened blocks, to the scan input where it starts.
def trace(modules, module, net, scan_in):
    flops, latches, inverted = 0, 0, False
    if module.name not in DRIVERS:
        DRIVERS[module.name] = netlist.drivers(module, modules)
    driven = DRIVERS[module.name]
    for _ in range(1_000_000):
        net = module.aliases.get(net, net)
        base = net.split("[")[0]
        if module.ports.get(base) == "input":
            if base != scan_in:
                raise ValueError(f"reaches input {net} of {module.name}")
            return flops, latches, inverted, net
        if net not in driven:
            raise ValueError(f"net {net} of {module.name} has no driver")
        instance, pin = driven[net]
        cell, pins    = module.instances[instance]
        if cell in modules:
            child = modules[cell]
            inner = trace(modules, child, pin, scan_in)
            flops, latches, inverted = flops + inner[0], latches + inner[1], inverted ^ inner[2]
            start = netlist.port_bits(child, scan_in).index(inner[3])
            net   = pins[scan_in][start]
        elif "SCD" in pins:
            flops += 1
            net    = pins["SCD"][0]
        elif LATCH.search(cell):
            latches += 1
            net      = pins["D"][0]
        elif PASS_THROUGH.search(cell):
            inverted ^= "inv" in PASS_THROUGH.search(cell)[1]
            net       = pins["A"][0]
        else:
            raise ValueError(f"passes through {cell} {instance}")
    raise ValueError("does not end")


# ----------------------------------------------------------------------------
# bench
# ----------------------------------------------------------------------------
def bench(top, chains, cycles, seed, axi_offset):
    inputs = [port for port, kind in top.ports.items() if kind == "input"]
    fixed  = {"clk": "clk", "axi_clk": "axi_clk", "rst_n": "1'b1", "axi_rst_n": "1'b1",
              "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in"}
    rng    = random.Random(seed)
    words  = [rng.getrandbits(chains) for _ in range(cycles)]
    lines  = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        "  logic clk = 1'b0;",
        f"  logic [{chains - 1}:0] scan_in = '0;",
        f"  wire  [{chains - 1}:0] scan_out;",
        f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
        f"  always #{PERIOD_NS // 2} clk = ~clk;",
    ]

    # register clock
    # A negative offset becomes a delay of nearly a whole period. The delayed
    # nonblocking assignment keeps every edge, where a delayed continuous
    # assignment would swallow pulses shorter than its delay.
    delay = round(axi_offset, 3) % PERIOD_NS
    if delay:
        lines += ["  logic axi_clk = 1'b0;", f"  always @(clk) axi_clk <= #{delay:g} clk;"]
    else:
        lines.append("  wire  axi_clk = clk;")

    lines.append(f"  {top.name} dut (")
    connections = [f"    .{port}({fixed.get(port, chr(39) + '0')})" for port in inputs]
    connections.append("    .scan_out(scan_out)")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("  initial begin")
    for index, word in enumerate(words):
        lines.append(f"    pattern[{index}] = {chains}'h{word:x};")
    lines += [
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clk);",
        "      scan_in = pattern[cycle];",
        "      $display(\"SHIFT %0d %b %b\", cycle, scan_in, scan_out);",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def delay_of(applied, seen, chain, chains):
    """Cycles after which the chain's output repeats its input, and the polarity."""
    bit  = chains - 1 - chain
    sent = [word[bit] for word in applied]
    got  = [word[bit] for word in seen]
    for delay in range(1, len(sent) - 32):
        tail = got[delay:]
        if all(value in "01" for value in tail):
            if tail == sent[:len(tail)]:
                return delay, False
            if tail == ["10"[int(value)] for value in sent[:len(tail)]]:
                return delay, True
    return None, None


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--axi-offset", type=float, default=0.0, metavar="NS")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("CHECK_SIM", ""))
    if not simulator:
        fail("CHECK_SIM names no simulator")
    for path in args.netlists + args.model:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    try:
        modules = netlist.read(args.netlists)
    except ValueError as error:
        fail(str(error))
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    if netlist.port_bits(top, "scan_in") != [f"scan_in[{index}]" for index in range(args.chains - 1, -1, -1)]:
        fail(f"{args.top} has no scan_in[{args.chains - 1}:0]")
    clocking = ""
    if top.ports.get("axi_clk") == "input":
        clocking = f" with axi_clk at {args.axi_offset:+g} ns"
    elif args.axi_offset:
        fail(f"{args.top} has no axi_clk input to offset")

    # structure
    lengths  = {}
    polarity = {}
    for chain in range(args.chains):
        try:
            flops, latches, inverted, start = trace(modules, top, f"scan_out[{chain}]", "scan_in")
        except ValueError as error:
            print(f"chain {chain:2}: broken, {error}")
            lengths[chain] = None
            continue
        if start != f"scan_in[{chain}]":
            print(f"chain {chain:2}: starts at {start}")
            lengths[chain] = None
            continue
        lengths[chain]  = flops
        polarity[chain] = inverted

    # simulation
    longest = max([length or 0 for length in lengths.values()] + [1])
    cycles  = longest + 64
    os.makedirs(args.work, exist_ok=True)
    bench_file = os.path.join(args.work, "scan_shift_bench.sv")
    with open(bench_file, "w") as out:
        out.write(bench(top, args.chains, cycles, 1, args.axi_offset))
    command = simulator + shlex.split(os.environ.get("CHECK_SIM_NETLIST", ""))
    command += shlex.split(os.environ.get("CELL_DEFINES", ""))
    command += shlex.split(os.environ.get("CHECK_SIM_TOP", "--top")) + ["scan_shift_bench"]
    command += shlex.split(os.environ.get("CELL_MODELS", "")) + args.model + args.netlists + [bench_file]
    log = os.path.join(args.work, "scan_shift.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log}")
    text = open(log).read()
    if result.returncode != 0 or "SHIFT DONE" not in text:
        fail(f"simulation ended with code {result.returncode} before the last cycle, see {log}")
    rows = re.findall(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", text, re.M)
    if len(rows) != cycles:
        fail(f"{len(rows)} of {cycles} shift cycles printed, see {log}")
    applied = [row[1].lower() for row in rows]
    seen    = [row[2].lower() for row in rows]

    failures = 0
    for chain in range(args.chains):
        delay, inverted = delay_of(applied, seen, chain, args.chains)
        expected = lengths[chain]
        good     = delay is not None and delay == expected and inverted == polarity.get(chain)
        shown    = "no flush" if delay is None else f"flushes after {delay}" + (" inverted" if inverted else "")
        print(f"chain {chain:2}: {expected if expected is not None else '-':>5} flip-flops, {shown:>22}  {'pass' if good else 'FAIL'}")
        failures += not good
    if failures:
        fail(f"{failures} of {args.chains} chains do not flush at their length{clocking}")
    print(f"scan_shift: PASS: {args.chains} chains of {args.top} flush at their lengths{clocking}")


if __name__ == "__main__":
    main()
