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
# bench in traffic
# ----------------------------------------------------------------------------
# Handshakes are sampled 1 ns before the clock edge and inputs driven 0.1 ns
# after it, so that a netlist's flip-flops, which change in the edge's own
# time step, race with neither.
TRAFFIC_INPUTS = ["clk", "axi_clk", "rst_n", "axi_rst_n", "test_mode", "scan_en", "scan_in", "beam_ready", "dump_ready",
                  "s_axi_awvalid", "s_axi_awaddr", "s_axi_awprot", "s_axi_wvalid", "s_axi_wdata", "s_axi_wstrb",
                  "s_axi_bready", "s_axi_arvalid", "s_axi_araddr", "s_axi_arprot", "s_axi_rready"] + \
                 [f"vec{stream}_{field}" for stream in (0, 1) for field in ("valid", "data", "channel", "first")]
RESETS = ["rst_n aligned", "rst_n between", "axi_rst_n aligned", "axi_rst_n between"]

STREAM = """
  // stream {stream}
  int  burst_count{stream} [2];
  int  burst_channel{stream} [2];
  bit  burst_side{stream};
  bit  restart{stream};
  bit  taken{stream};

  always @(clk_sample) taken{stream} = vec{stream}_valid === 1'b1 && vec{stream}_ready === 1'b1;

  always @(posedge clk) begin
    #(DRIVE);
    if (!traffic_on) begin
      vec{stream}_valid = 1'b0;
    end else if (!vec{stream}_valid || taken{stream}) begin
      if (restart{stream}) begin
        burst_count{stream} = '{{0, 0}};
        restart{stream}     = 1'b0;
      end
      if ($urandom_range(99) < VALID_PCT) begin
        if (burst_count{stream}[burst_side{stream}] == 0) begin
          burst_channel{stream}[burst_side{stream}] = 6 * ({stream} * 2 + burst_side{stream}) + $urandom_range(5);
        end
        vec{stream}_channel = 5'(burst_channel{stream}[burst_side{stream}]);
        vec{stream}_first   = burst_count{stream}[burst_side{stream}] == 0;
        vec{stream}_data    = {{$urandom, $urandom}};
        vec{stream}_valid   = 1'b1;
        burst_count{stream}[burst_side{stream}] = (burst_count{stream}[burst_side{stream}] + 1) % 64;
        burst_side{stream} = ~burst_side{stream};
      end else begin
        vec{stream}_valid = 1'b0;
      end
    end
  end
"""

TRAFFIC = """
  // clocks, with the sample points 1 ns before each edge
  initial forever begin
    #(HALF - SAMPLE);
    -> clk_sample;
    if (!axi_clk) -> axi_sample;
    #(SAMPLE);
    clk     = 1'b1;
    axi_clk = ~axi_clk;
    cycle++;
    #(HALF);
    clk = 1'b0;
  end

  task automatic problem(input string text);
    problems++;
    $display("PROBLEM|%s|%s", phase_name, text);
  endtask

  // ready inputs of the output ports
  always @(posedge clk) begin
    #(DRIVE);
    beam_ready = traffic_on && $urandom_range(99) < BEAM_READY_PCT;
    dump_ready = traffic_on && $urandom_range(99) < DUMP_READY_PCT;
  end

  always @(clk_sample) if (beam_valid === 1'b1 && beam_ready === 1'b1) beam_beats++;
{streams}
  // AXI4-Lite master
  task automatic axi_drive_point();
    @(posedge axi_clk);
    #(DRIVE);
  endtask

  task automatic axi_stop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    axi_idle      = 1'b1;
  endtask

  // A register reset drops the access, whose response is lost with the
  // register block's state.
  task automatic axi_read(input logic [11:0] address, input bit now, output logic [1:0] response);
    int  waited;
    longint started;
    response = 2'bxx;
    axi_idle = 1'b0;
    if (!now) axi_drive_point();
    started       = cycle;
    axi_started++;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_arprot  = 3'($urandom);
    waited        = 0;
    forever begin
      @(axi_sample);
      if (!axi_rst_n) begin
        axi_lost++;
        axi_stop();
        return;
      end
      if (s_axi_arready === 1'b1) break;
      if (++waited > AXI_BOUND) begin
        problem($sformatf("AXI read of 0x%03x started in cycle %0d not accepted within %0d axi_clk cycles", address, started, AXI_BOUND));
        axi_stop();
        return;
      end
    end
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    forever begin
      s_axi_rready = axi_pause || $urandom_range(99) < RREADY_PCT;
      @(axi_sample);
      if (!axi_rst_n) begin
        axi_lost++;
        axi_stop();
        return;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) break;
      if (++waited > AXI_BOUND) begin
        problem($sformatf("AXI read of 0x%03x started in cycle %0d has no response within %0d axi_clk cycles", address, started, AXI_BOUND));
        axi_stop();
        return;
      end
      axi_drive_point();
    end
    response = s_axi_rresp;
    if (response !== RESP_OKAY && response !== RESP_SLVERR) begin
      problem($sformatf("AXI read of 0x%03x started in cycle %0d: response %b", address, started, response));
    end else if (response === RESP_OKAY && $isunknown(s_axi_rdata)) begin
      problem($sformatf("AXI read of 0x%03x started in cycle %0d: data %h", address, started, s_axi_rdata));
    end else if (address == ADDR_ID && response === RESP_OKAY && s_axi_rdata[31:8] !== ID_FIELDS) begin
      problem($sformatf("ID read in cycle %0d: 0x%08x", started, s_axi_rdata));
    end
    if (waited > axi_worst) axi_worst = waited;
    axi_done++;
    axi_drive_point();
    axi_stop();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int  waited;
    bit  address_done;
    bit  data_done;
    longint started;
    axi_idle = 1'b0;
    axi_drive_point();
    started       = cycle;
    axi_started++;
    address_done  = 1'b0;
    data_done     = 1'b0;
    waited        = 0;
    s_axi_awaddr  = address;
    s_axi_awprot  = 3'($urandom);
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    while (!(address_done && data_done)) begin
      s_axi_awvalid = !address_done && (data_done || $urandom_range(1));
      s_axi_wvalid  = !data_done && (address_done || !s_axi_awvalid || $urandom_range(1));
      @(axi_sample);
      if (!axi_rst_n) begin
        axi_lost++;
        axi_stop();
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      if (++waited > AXI_BOUND) begin
        problem($sformatf("AXI write to 0x%03x started in cycle %0d not accepted within %0d axi_clk cycles", address, started, AXI_BOUND));
        axi_stop();
        return;
      end
      axi_drive_point();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    forever begin
      s_axi_bready = axi_pause || $urandom_range(99) < RREADY_PCT;
      @(axi_sample);
      if (!axi_rst_n) begin
        axi_lost++;
        axi_stop();
        return;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) break;
      if (++waited > AXI_BOUND) begin
        problem($sformatf("AXI write to 0x%03x started in cycle %0d has no response within %0d axi_clk cycles", address, started, AXI_BOUND));
        axi_stop();
        return;
      end
      axi_drive_point();
    end
    if (s_axi_bresp !== RESP_OKAY && s_axi_bresp !== RESP_SLVERR) begin
      problem($sformatf("AXI write to 0x%03x started in cycle %0d: response %b", address, started, s_axi_bresp));
    end
    if (waited > axi_worst) axi_worst = waited;
    axi_done++;
    axi_drive_point();
    axi_stop();
  endtask

  // register traffic: ID, STATUS and window reads, WGT_ADDR writes
  initial begin
    logic [1:0] response;
    int         choice;
    wait (traffic_on);
    forever begin
      if (axi_pause || !axi_rst_n) begin
        @(posedge axi_clk);
      end else begin
        choice = $urandom_range(99);
        if (choice < 25)      axi_read(ADDR_ID, 0, response);
        else if (choice < 45) axi_read(ADDR_STATUS, 0, response);
        else if (choice < 80) axi_read(ADDR_WGT_DATA, 0, response);
        else                  axi_write(ADDR_WGT_ADDR, {{$urandom_range(1), 1'b0, 5'($urandom_range(23)), 2'($urandom)}});
        repeat ($urandom_range(2)) @(posedge axi_clk);
      end
    end
  end

  // control outputs known at every clk edge
  always @(clk_sample) begin
    if (watch) begin
{unknown}
    end
  end

  // One reset alone, from an axi_clk edge or from the clk edge between two,
  // with a window read started at its release.
  task automatic reset_alone(input bit register_reset, input bit between);
    logic [1:0] response;
    longint     release_cycle;
    longint     ready_cycle [2];
    longint     beats_before;
    int         problems_before;
    int         started_before;
    int         late;
    bit         start_axi_clk;
    @(posedge axi_clk);
    #(DRIVE);
    if (between) begin
      @(posedge clk);
      #(DRIVE);
    end
    start_axi_clk   = axi_clk;
    problems_before = problems;
    started_before  = axi_started;
    axi_pause       = 1'b1;
    if (register_reset) begin
      axi_rst_n = 1'b0;
    end else begin
      rst_n    = 1'b0;
      restart0 = 1'b1;
      restart1 = 1'b1;
    end
    repeat (RESET_CLK) @(posedge clk);
    #(DRIVE);

    // release and first read
    late = 0;
    while (!axi_idle) begin
      @(posedge clk);
      late++;
    end
    if (late != 0) problem($sformatf("the access before the reset ended %0d cycles after the release time", late));
    if (register_reset) axi_rst_n = 1'b1;
    else rst_n = 1'b1;
    release_cycle = cycle;
    beats_before  = beam_beats;
    ready_cycle   = '{{-1, -1}};

    // The sample before the edge that starts cycle n + 1 sees cycle n.
    fork
      axi_read(ADDR_WGT_DATA, 1, response);
      for (int count = 0; count < READY_BOUND && (ready_cycle[0] < 0 || ready_cycle[1] < 0); count++) begin
        @(clk_sample);
        if (ready_cycle[0] < 0 && vec0_ready === 1'b1) ready_cycle[0] = count;
        if (ready_cycle[1] < 0 && vec1_ready === 1'b1) ready_cycle[1] = count;
      end
    join
    axi_pause = 1'b0;
    for (int stream = 0; stream < 2; stream++) begin
      if (ready_cycle[stream] < 0) problem($sformatf("vec%0d_ready not high within %0d cycles of the release", stream, READY_BOUND));
    end

    // traffic afterwards
    repeat (OBSERVE) @(posedge clk);
    if (beam_beats - beats_before < MIN_BEATS) begin
      problem($sformatf("%0d beam beats in %0d cycles after the release, fewer than %0d", beam_beats - beats_before, OBSERVE, MIN_BEATS));
    end
    $display("RESULT|%s|%b|%0d|%b|%0d|%0d|%0d|%0d|%0d", phase_name, start_axi_clk, release_cycle, response,
             ready_cycle[0], ready_cycle[1], beam_beats - beats_before, axi_started - started_before, problems - problems_before);
  endtask

  initial begin
    repeat (RESET_CLK) @(posedge clk);
    @(posedge axi_clk);
    #(DRIVE);
    rst_n      = 1'b1;
    axi_rst_n  = 1'b1;
    traffic_on = 1'b1;
    repeat (SETTLE) @(posedge clk);
    watch = 1'b1;
    repeat (WARM) @(posedge clk);
    $display("WARM|%0d|%0d", beam_beats, axi_done);
    if (beam_beats < MIN_BEATS) problem($sformatf("%0d beam beats in %0d cycles after power-on", beam_beats, WARM));

    phase_name = "rst_n aligned";
    reset_alone(0, 0);
    phase_name = "rst_n between";
    reset_alone(0, 1);
    phase_name = "axi_rst_n aligned";
    reset_alone(1, 0);
    phase_name = "axi_rst_n between";
    reset_alone(1, 1);
    $display("ACCESSES|%0d|%0d|%0d|%0d", axi_started, axi_done, axi_lost, axi_worst);
    $display("TRAFFIC DONE");
    $finish;
  end
endmodule
"""


def traffic_bench(top, ports, settings):
    names   = {name for _, name, _ in ports}
    missing = [name for name in TRAFFIC_INPUTS if name not in names]
    if missing:
        fail(f"{top} lacks the ports of a traffic run: {' '.join(missing)}")
    lines = [
        "`timescale 1ns/1ps",
        "module reset_traffic_bench;",
        f"  localparam realtime HALF           = {settings.period_ns / 2.0};",
        "  localparam realtime SAMPLE         = 1.0;",
        "  localparam realtime DRIVE          = 0.1;",
        f"  localparam int      RESET_CLK      = {RESET_CLK};",
        "  localparam int      SETTLE         = 4;",
        f"  localparam int      WARM           = {settings.observe};",
        f"  localparam int      OBSERVE        = {settings.observe};",
        f"  localparam int      AXI_BOUND      = {settings.axi_bound};",
        f"  localparam int      READY_BOUND    = {settings.ready_bound};",
        f"  localparam int      MIN_BEATS      = {settings.min_beats};",
        "  localparam int      VALID_PCT      = 80;",
        "  localparam int      BEAM_READY_PCT = 70;",
        "  localparam int      DUMP_READY_PCT = 70;",
        "  localparam int      RREADY_PCT     = 60;",
        "  localparam logic [11:0] ADDR_ID       = 12'h000;",
        "  localparam logic [11:0] ADDR_STATUS   = 12'h008;",
        "  localparam logic [11:0] ADDR_WGT_ADDR = 12'h040;",
        "  localparam logic [11:0] ADDR_WGT_DATA = 12'h044;",
        "  localparam logic [23:0] ID_FIELDS     = 24'h180812;",
        "  localparam logic [1:0]  RESP_OKAY     = 2'b00;",
        "  localparam logic [1:0]  RESP_SLVERR   = 2'b10;",
        "",
        "  logic   clk        = 1'b0;",
        "  logic   axi_clk    = 1'b0;",
        "  logic   rst_n      = 1'b0;",
        "  logic   axi_rst_n  = 1'b0;",
        "  bit     traffic_on = 1'b0;",
        "  bit     watch      = 1'b0;",
        "  bit     axi_pause  = 1'b0;",
        "  bit     axi_idle   = 1'b1;",
        "  longint cycle      = 0;",
        "  longint beam_beats = 0;",
        "  int     problems   = 0;",
        "  int     axi_started = 0;",
        "  int     axi_done    = 0;",
        "  int     axi_lost    = 0;",
        "  int     axi_worst   = 0;",
        "  string  phase_name  = \"power-on\";",
        "  event   clk_sample;",
        "  event   axi_sample;",
        "",
    ]
    for kind, name, high in ports:
        width = "" if high is None else f"[{high}:0] "
        if kind == "output":
            lines.append(f"  wire  {width}{name};")
        elif name not in ("clk", "axi_clk", "rst_n", "axi_rst_n"):
            lines.append(f"  logic {width}{name} = '0;")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines.append("  );")
    unknown = []
    for name in [name for kind, name, _ in ports if kind == "output" and CONTROL.search(name)]:
        unknown += [
            f"      if ($isunknown({name}) && !unknown_seen[\"{name}\"]) begin",
            f"        unknown_seen[\"{name}\"] = 1'b1;",
            f"        problems++;",
            f"        $display(\"UNKNOWN|%s|%0d|{name}|%b\", phase_name, cycle, {name});",
            "      end",
        ]
    lines.append("\n  bit unknown_seen [string];")
    text = TRAFFIC.format(streams="".join(STREAM.format(stream=stream) for stream in (0, 1)), unknown="\n".join(unknown))
    return "\n".join(lines) + "\n" + text


def traffic_verdict(top, text, log):
    results  = {fields[0]: fields[1:] for fields in (line.split("|")[1:] for line in text.splitlines() if line.startswith("RESULT|"))}
    problems = [line.split("|")[1:] for line in text.splitlines() if line.startswith("PROBLEM|")]
    unknown  = [line.split("|")[1:] for line in text.splitlines() if line.startswith("UNKNOWN|")]
    warm     = re.search(r"^WARM\|(\d+)\|(\d+)$", text, re.M)
    accesses = re.search(r"^ACCESSES\|(\d+)\|(\d+)\|(\d+)\|(\d+)$", text, re.M)
    responses = {"00": "OKAY", "01": "EXOKAY", "10": "SLVERR", "11": "DECERR"}

    if warm:
        print(f"after power-on: {warm[1]} beam beats, {warm[2]} register accesses done")
    print(f"{'reset':<18} {'start':>11} {'release':>8} {'read':>7} {'ready 0':>8} {'ready 1':>8} {'beats':>6} "
          f"{'accesses':>9}  result")
    for name in RESETS:
        if name not in results:
            print(f"{name:<18} {'not run':>11}")
            continue
        start, release, response, ready0, ready1, beats, started, count = results[name]
        start = "on axi_clk" if start == "1" else "between"
        verdict = "pass" if count == "0" else f"FAIL, {count} problems"
        print(f"{name:<18} {start:>11} {release:>8} {responses.get(response, response):>7} {ready0:>8} {ready1:>8} "
              f"{beats:>6} {started:>9}  {verdict}")
    for phase, cycle, name, value in unknown:
        print(f"unknown: {name} = {value} in cycle {cycle} ({phase})")
    for phase, message in problems:
        print(f"problem: {message} ({phase})")
    if accesses:
        print(f"register accesses: {accesses[1]} started, {accesses[2]} answered, {accesses[3]} cut by axi_rst_n, "
              f"longest {accesses[4]} axi_clk cycles")

    failures = len(problems) + len(unknown)
    if failures or len(results) != len(RESETS) or not accesses:
        first = (problems[0][1] if problems else f"{unknown[0][2]} unknown in cycle {unknown[0][1]}") if failures \
            else f"the run ended early, see {log}"
        fail(f"{failures} problems in traffic around the resets of {top}, first: {first}")
    print(f"reset_check: PASS: {len(RESETS)} resets of {top} in traffic, every access answered and every control output known")


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", action="store_true")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--traffic", action="store_true")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--observe", type=int, default=1500)
    parser.add_argument("--axi-bound", type=int, default=200)
    parser.add_argument("--ready-bound", type=int, default=64)
    parser.add_argument("--min-beats", type=int, default=200)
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
    bench_name = "reset_traffic_bench" if args.traffic else "reset_bench"
    bench_file = os.path.join(args.work, f"{bench_name}.sv")
    with open(bench_file, "w") as out:
        out.write(traffic_bench(args.top, ports, args) if args.traffic else bench(args.top, ports))

    command = list(simulator)
    if args.netlist:
        command += shlex.split(os.environ.get("CHECK_SIM_NETLIST", "")) + shlex.split(os.environ.get("CELL_DEFINES", ""))
    command += shlex.split(os.environ.get("CHECK_SIM_TOP", "--top")) + [bench_name]
    command += models + args.sources + [bench_file]
    log = os.path.join(args.work, "traffic.log" if args.traffic else "reset.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log}")
    text = open(log).read()
    if args.traffic:
        if result.returncode != 0:
            errors = [line for line in text.splitlines() if re.match(r"\s*(error|ERROR|Error)", line)]
            fail(f"simulation ended with code {result.returncode}: {errors[0].strip() if errors else 'no error line'}, see {log}")
        traffic_verdict(args.top, text, log)
        return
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
