// ============================================================================
// xbf_top.v : case, register clock into core clock without a lockup latch
// ============================================================================

module xbf_top (clk, axi_clk, scan_en, scan_in, scan_out);
  input clk;
  input axi_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire register_q;
  wire core_q;

  sky130_fd_sc_hd__sdfxtp_1 register_flop (.CLK(axi_clk), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .Q(register_q));
  sky130_fd_sc_hd__sdfxtp_1 core_flop (.CLK(clk), .D(1'b0), .SCD(register_q), .SCE(scan_en), .Q(core_q));
  sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (.A(core_q), .X(scan_out[0]));
endmodule
