// ============================================================================
// xbf_part.v : stitched netlist with a stuck and a crossed scan chain
// ============================================================================
module xbf_part (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire q_0_0;
 wire q_0_1;
 wire q_0_2;
 wire q_1_0;
 wire q_1_1;
 wire q_1_2;
 wire q_2_0;
 wire q_2_0_buffered;
 wire q_2_1;
 wire q_2_2;
 wire q_3_0;
 wire q_3_1;
 wire q_3_2;

 sky130_fd_sc_hd__sdfrtp_1 flop_0_0 (.D(q_0_0), .Q(q_0_0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__sdfrtp_1 flop_0_1 (.D(q_0_1), .Q(q_0_1), .SCD(q_0_0), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__sdfrtp_1 flop_0_2 (.D(q_0_2), .Q(q_0_2), .SCD(q_0_1), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (.A(q_0_2), .X(scan_out[0]));
 sky130_fd_sc_hd__sdfrtp_1 flop_1_0 (.D(q_1_0), .Q(q_1_0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__sdfrtp_1 flop_1_1 (.D(q_1_1), .Q(q_1_1), .SCD(q_1_0), .SCE(1'b0), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__sdfrtp_1 flop_1_2 (.D(q_1_2), .Q(q_1_2), .SCD(q_1_1), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_1 (.A(q_1_2), .X(scan_out[1]));
 sky130_fd_sc_hd__sdfrtp_1 flop_2_0 (.D(q_2_0), .Q(q_2_0), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__buf_2 link_2 (.A(q_2_0), .X(q_2_0_buffered));
 sky130_fd_sc_hd__sdfrtp_1 flop_2_1 (.D(q_2_1), .Q(q_2_1), .SCD(q_2_0_buffered), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__sdfrtp_1 flop_2_2 (.D(q_2_2), .Q(q_2_2), .SCD(q_2_1), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_2 (.A(q_2_2), .X(scan_out[2]));
 sky130_fd_sc_hd__sdfrtp_1 flop_3_0 (.D(q_3_0), .Q(q_3_0), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__sdfrtp_1 flop_3_1 (.D(q_3_1), .Q(q_3_1), .SCD(q_3_0), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__sdfrtp_1 flop_3_2 (.D(q_3_2), .Q(q_3_2), .SCD(q_3_1), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_3 (.A(q_3_2), .X(scan_out[3]));
endmodule
