// ============================================================================
// final.v : two registers, a clock buffer and port buffers
// ============================================================================
module xbf_part (clk, a, y);
  input clk;
  input a;
  output y;

  wire clk_leaf;
  wire a_buffered;
  wire first_q;
  wire first_n;
  wire second_q;

  sky130_fd_sc_hd__clkbuf_1 clkbuf_0_clk (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__buf_1 input1 (.A(a), .X(a_buffered));
  sky130_fd_sc_hd__dfxtp_1 \u_input.data_q$_DFF_P_  (.CLK(clk_leaf), .D(a_buffered), .Q(first_q));
  sky130_fd_sc_hd__inv_1 _001_ (.A(first_q), .Y(first_n));
  sky130_fd_sc_hd__dfxtp_1 \g_unit[0].u_mac.acc_q$_DFF_P_  (.CLK(clk_leaf), .D(first_n), .Q(second_q));
  sky130_fd_sc_hd__buf_1 output2 (.A(second_q), .X(y));
endmodule
