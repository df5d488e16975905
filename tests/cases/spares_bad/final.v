// ============================================================================
// final.v : case, a spare input open and a revision bit on HI
// ============================================================================

module xbf_top (axi_clk, read_id, read_data);
  input axi_clk;
  input read_id;
  output [7:0] read_data;

  wire clknet_0_axi_clk;
  wire spare_regs_tie_0_low;
  wire [7:0] version;

  sky130_fd_sc_hd__clkbuf_8 clkbuf_0_axi_clk (.A(axi_clk), .X(clknet_0_axi_clk));
  sky130_fd_sc_hd__conb_1 spare_regs_tie_0 (.LO(spare_regs_tie_0_low));
  sky130_fd_sc_hd__nand2_2 spare_regs_1_nand2_2 (.A(spare_regs_tie_0_low));
  sky130_fd_sc_hd__dfrtp_2 spare_regs_2_dfrtp_2 (.CLK(clknet_0_axi_clk), .D(spare_regs_tie_0_low), .RESET_B(spare_regs_tie_0_low));
  sky130_fd_sc_hd__buf_4 spare_regs_3_buf_4 (.A(spare_regs_tie_0_low));

  sky130_fd_sc_hd__conb_1 \u_regs.g_version[0].u_tie.u_cell  (.HI(version[0]));
  sky130_fd_sc_hd__conb_1 \u_regs.g_version[1].u_tie.u_cell  (.LO(version[1]));
  sky130_fd_sc_hd__conb_1 \u_regs.g_version[2].u_tie.u_cell  (.LO(version[2]));
  sky130_fd_sc_hd__conb_1 \u_regs.g_version[3].u_tie.u_cell  (.HI(version[3]));
  sky130_fd_sc_hd__conb_1 \u_regs.g_version[4].u_tie.u_cell  (.LO(version[4]));
  sky130_fd_sc_hd__conb_1 \u_regs.g_version[5].u_tie.u_cell  (.LO(version[5]));
  sky130_fd_sc_hd__conb_1 \u_regs.g_version[6].u_tie.u_cell  (.LO(version[6]));
  sky130_fd_sc_hd__conb_1 \u_regs.g_version[7].u_tie.u_cell  (.LO(version[7]));

  sky130_fd_sc_hd__and2_2 \u_regs.read_0  (.A(version[0]), .B(read_id), .X(read_data[0]));
  sky130_fd_sc_hd__and2_2 \u_regs.read_1  (.A(version[1]), .B(read_id), .X(read_data[1]));
  sky130_fd_sc_hd__and2_2 \u_regs.read_2  (.A(version[2]), .B(read_id), .X(read_data[2]));
  sky130_fd_sc_hd__and2_2 \u_regs.read_3  (.A(version[3]), .B(read_id), .X(read_data[3]));
  sky130_fd_sc_hd__and2_2 \u_regs.read_4  (.A(version[4]), .B(read_id), .X(read_data[4]));
  sky130_fd_sc_hd__and2_2 \u_regs.read_5  (.A(version[5]), .B(read_id), .X(read_data[5]));
  sky130_fd_sc_hd__and2_2 \u_regs.read_6  (.A(version[6]), .B(read_id), .X(read_data[6]));
  sky130_fd_sc_hd__and2_2 \u_regs.read_7  (.A(version[7]), .B(read_id), .X(read_data[7]));
endmodule
