// ============================================================================
// final.v : case, mapped pins off their nets and an open spare
// ============================================================================

module xbf_top (axi_clk, beam_in, read_id, beam_out, read_data);
  input axi_clk;
  input [2:1] beam_in;
  input read_id;
  output beam_out;
  output [7:0] read_data;

  wire beam_1;
  wire beam_2;
  wire clamp_nor;
  wire clamp_buf;
  wire arrive_2;
  wire pick_2;
  wire spare_merger_tie_0_low;
  wire [7:0] version;

  sky130_fd_sc_hd__dfxtp_1 \u_merger.beam_data[1]$_DFFE_PP0P_  (.CLK(axi_clk), .D(beam_in[1]), .Q(beam_1));
  sky130_fd_sc_hd__dfxtp_1 \u_merger.beam_data[2]$_DFFE_PP0P_  (.CLK(axi_clk), .D(beam_in[2]), .Q(beam_2));

  sky130_fd_sc_hd__conb_1 spare_merger_tie_0 (.LO(spare_merger_tie_0_low));
  sky130_fd_sc_hd__nand2_2 spare_merger_1_nand2_2 (.A(spare_merger_tie_0_low));
  sky130_fd_sc_hd__nor2_2 spare_merger_2_nor2_2 (.A(beam_1), .B(beam_1), .Y(clamp_nor));
  sky130_fd_sc_hd__inv_2 spare_merger_3_inv_2 (.A(spare_merger_tie_0_low));
  sky130_fd_sc_hd__buf_4 spare_merger_4_buf_4 (.A(clamp_nor), .X(clamp_buf));
  sky130_fd_sc_hd__buf_2 output_0 (.A(clamp_buf), .X(beam_out));

  sky130_fd_sc_hd__buf_2 \u_merger.arrive_2  (.A(beam_2), .X(arrive_2));
  sky130_fd_sc_hd__nand2_2 \u_merger.pick_2  (.A(arrive_2), .B(read_id), .Y(pick_2));

  sky130_fd_sc_hd__conb_1 \u_regs.g_version[0].u_tie.u_cell  (.LO(version[0]));
  sky130_fd_sc_hd__conb_1 \u_regs.g_version[1].u_tie.u_cell  (.HI(version[1]));
  sky130_fd_sc_hd__conb_1 \u_regs.g_version[2].u_tie.u_cell  (.LO(version[2]));
  sky130_fd_sc_hd__conb_1 \u_regs.g_version[3].u_tie.u_cell  (.LO(version[3]));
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
