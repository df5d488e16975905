#!/usr/bin/env python3
# ============================================================================
# generate.py : small top netlists for the reset stage check
# ============================================================================
import argparse
import os

PREFIX = "sky130_fd_sc_hd__"
STAGES = ["west0", "west1", "slice0", "slice1", "slice2", "slice3", "bank0", "bank1", "bank2", "bank3",
          "weights", "hand", "merger0", "merger1", "dump", "part0", "part1", "part2", "part3"]

# two registers of each region
REGISTERS = {
    "west0":   ["u_west0.credits[0]$_DFFE_PP0P_", "u_west0.u_skid.spare_valid$_DFF_PP0_"],
    "west1":   ["u_west1.credits[0]$_DFFE_PP0P_", "u_west1.u_skid.spare_valid$_DFF_PP0_"],
    "slice0":  ["u_slice0.armed[0]$_DFFE_PP0P_", "u_slice0.burst_end$_DFF_PP0_"],
    "slice1":  ["u_slice1.armed[0]$_DFFE_PP0P_", "u_slice1.burst_end$_DFF_PP0_"],
    "slice2":  ["u_slice2.armed[0]$_DFFE_PP0P_", "u_slice2.burst_end$_DFF_PP0_"],
    "slice3":  ["u_slice3.armed[0]$_DFFE_PP0P_", "u_slice3.burst_end$_DFF_PP0_"],
    "bank0":   ["u_bank0.dump_valid[0]$_DFF_PP0_", "u_bank0.dump_word[0]$_DFFE_PP0P_"],
    "bank1":   ["u_bank1.dump_valid[0]$_DFF_PP0_", "u_bank1.dump_word[0]$_DFFE_PP0P_"],
    "bank2":   ["u_bank2.dump_valid[0]$_DFF_PP0_", "u_bank2.dump_word[0]$_DFFE_PP0P_"],
    "bank3":   ["u_bank3.dump_valid[0]$_DFF_PP0_", "u_bank3.dump_word[0]$_DFFE_PP0P_"],
    "weights": ["u_weights.active_set[0]$_DFFE_PP0P_", "u_weights.u_updater.state[0]$_DFF_PP0_"],
    "hand":    ["u_weights.hand_ack$_DFFE_PP0P_", "u_weights.window_read_stage[0]$_DFF_PP0_"],
    "merger0": ["u_merger.beam_valid$_DFFE_PP0P_", "u_merger.lane[0].valid_q$_DFFE_PP0P_"],
    "merger1": ["u_merger.lane[1].valid_q$_DFFE_PP0P_", "u_merger.lane[1].u_fifo.read_pointer[0]$_DFFE_PP0P_"],
    "dump":    ["u_dump.dump_baseline[0]$_DFFE_PP0P_", "u_dump.busy$_DFF_PP0_"],
}
GATED = {"weights", "hand"}

CASES = {
    "base":      "every region on its own stage",
    "swapped":   "regions west0 and dump swapped",
    "direct":    "region bank2 on core_rst_n",
    "gated":     "stage u_rst_bank1 behind the weight store's clock gate",
    "copy":      "register block copy taken from core_rst_n",
    "partition": "partition register 2 fed by u_rst_part3",
    "merged":    "stages of both merger lanes merged into one",
    "unknown":   "a cell outside the kit",
    "unread":    "a statement that is not a netlist",
}


def name(text):
    return f"\\{text} " if any(char in text for char in ".[]$") else text


def cell(master, instance, **pins):
    connections = ", ".join(f".{pin}({name(net)})" for pin, net in pins.items())
    return f"  {master if master.startswith('xbf') else PREFIX + master} {name(instance)} ({connections});"


def netlist(case):
    nets  = ["core_rst_n", "axi_int_rst_n", "gated_clk", "spare_tie_low"]
    cells = []

    # synchronizers
    for sync, clock, port, output in (("core", "clk", "rst_n", "core_rst_n"), ("axi", "axi_clk", "axi_rst_n", "axi_int_rst_n")):
        first, second = f"u_reset.u_{sync}_sync.stages[0]", f"u_reset.u_{sync}_sync.stages[1]"
        nets += [first, second]
        cells.append(cell("dfxtp_1", first + "$_DFF_P_", CLK=clock, D=port, Q=first))
        cells.append(cell("dfxtp_1", second + "$_DFF_P_", CLK=clock, D=first, Q=second))
        cells.append(cell("mux2_1", f"{sync}_sync_mux", A0=second, A1=port, S="test_mode", X=output))
    cells.append(cell("sdlclkp_4", "u_weights.u_gate", CLK="clk", GATE="1'b1", SCE="1'b0", GCLK="gated_clk"))

    # stages and their trees
    tree = {}
    for region in STAGES:
        if case == "merged" and region == "merger1":
            tree[region] = tree["merger0"]
            continue
        stage, local, buffered = f"u_rst_{region}.stage_q", f"{region}_rst_n", f"{region}_rst_tree"
        nets += [stage, local, buffered]
        clock = "gated_clk" if case == "gated" and region == "bank1" else "clk"
        cells.append(cell("dfxtp_1", stage + "$_DFF_P_", CLK=clock, D="core_rst_n", Q=stage))
        cells.append(cell("mux2_1", f"{region}_stage_mux", A0=stage, A1="rst_n", S="test_mode", X=local))
        if region == "slice1":
            nets.append(f"{region}_rst_b")
            cells.append(cell("inv_2", f"{region}_rst_inv_0", A=local, Y=f"{region}_rst_b"))
            cells.append(cell("inv_4", f"{region}_rst_inv_1", A=f"{region}_rst_b", Y=buffered))
        else:
            cells.append(cell("buf_4", f"{region}_rst_buf", A=local, X=buffered))
        tree[region] = buffered
    if case == "swapped":
        tree["west0"], tree["dump"] = tree["dump"], tree["west0"]
    if case == "direct":
        tree["bank2"] = "core_rst_n"

    # region registers
    for region, registers in REGISTERS.items():
        clock = "gated_clk" if region in GATED else "clk"
        for register in registers:
            cells.append(cell("dfrtp_1", register, CLK=clock, D="1'b0", RESET_B=tree[region]))

    # register block
    copy = "core_rst_n" if case == "copy" else tree["hand"]
    nets.append("u_regs.u_core_reset_sync.stages[0]")
    cells.append(cell("dfrtp_1", "u_regs.u_core_reset_sync.stages[0]$_DFF_PP0_", CLK="axi_clk", D=copy,
                      RESET_B="axi_int_rst_n", Q="u_regs.u_core_reset_sync.stages[0]"))
    cells.append(cell("dfstp_1", "u_regs.bresp_valid$_DFF_PP1_", CLK="axi_clk", D="1'b0", SET_B="axi_int_rst_n"))

    # partitions
    for index in range(4):
        register, pin = f"u_reset.part_rst_q[{index}]", f"part_rst_n[{index}]"
        source = tree["part3"] if case == "partition" and index == 2 else tree[f"part{index}"]
        nets += [register, pin]
        cells.append(cell("dfxtp_1", register + "$_DFF_P_", CLK="clk", D=source, Q=register))
        cells.append(cell("mux2_1", f"part_mux_{index}", A0=register, A1="rst_n", S="test_mode", X=pin))
        cells.append(cell("xbf_part", f"u_part{index}", clk="clk", rst_n=pin, test_mode="test_mode"))

    # spare cluster
    cells.append(cell("conb_1", "spare_regs_1_tie_0", LO="spare_tie_low"))
    cells.append(cell("dfrtp_2", "spare_regs_1_1_dfrtp_2", CLK="axi_clk", D="spare_tie_low", RESET_B="spare_tie_low"))

    if case == "unknown":
        cells.append(cell("buf_3", "u_dump.stray_buffer", A="dump_rst_n", X="dump_stray"))
    if case == "unread":
        cells.append("  always @(posedge clk) stray <= core_rst_n;")

    lines = [
        "// " + "=" * 76,
        f"// netlist.v : case, {CASES[case]}",
        "// " + "=" * 76,
        "// Generated by tests/cases/reset_stages_base/generate.py.",
        "",
        "module xbf_top (clk, axi_clk, rst_n, axi_rst_n, test_mode);",
        "  input clk;",
        "  input axi_clk;",
        "  input rst_n;",
        "  input axi_rst_n;",
        "  input test_mode;",
        "",
    ]
    lines += [f"  wire {name(net)};" for net in nets]
    lines += [""] + cells + ["", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the reset stage cases.")
    parser.add_argument("--out", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()
    for case in CASES:
        folder = os.path.join(arguments.out, f"reset_stages_{case}")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "netlist.v"), "w") as file:
            file.write(netlist(case))


if __name__ == "__main__":
    main()
