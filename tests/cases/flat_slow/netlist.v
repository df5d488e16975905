// ============================================================================
// netlist.v : two-level netlist whose paths cannot meet a 0.4 ns clock
// ============================================================================
module xbf_case_part (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire data_q;
 wire mid_d;
 wire mid_q;

 sky130_fd_sc_hd__dfxtp_1 flop_in (.CLK(clk), .D(data_in), .Q(data_q));
 sky130_fd_sc_hd__inv_1 inverter (.A(data_q), .Y(mid_d));
 sky130_fd_sc_hd__dfxtp_1 flop_mid (.CLK(clk), .D(mid_d), .Q(mid_q));
 sky130_fd_sc_hd__buf_2 out_buffer (.A(mid_q), .X(data_out));
endmodule

module xbf_case (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire launch_q;
 wire n1;
 wire n2;
 wire part_out;
 wire capture_q;

 sky130_fd_sc_hd__dfxtp_1 flop_launch (.CLK(clk), .D(data_in), .Q(launch_q));
 sky130_fd_sc_hd__inv_1 inverter_1 (.A(launch_q), .Y(n1));
 sky130_fd_sc_hd__inv_1 inverter_2 (.A(n1), .Y(n2));
 xbf_case_part u_part0 (.clk(clk), .data_in(n2), .data_out(part_out));
 sky130_fd_sc_hd__dfxtp_1 flop_capture (.CLK(clk), .D(part_out), .Q(capture_q));
 sky130_fd_sc_hd__buf_2 out_buffer (.A(capture_q), .X(data_out));
endmodule
