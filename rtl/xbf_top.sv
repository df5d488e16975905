// ============================================================================
// xbf_top.sv : beamformer and cross-correlator subsystem
// ============================================================================

module xbf_top (
  // clocks, resets, test
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // input stream 0
  input  logic        vec0_valid,
  output logic        vec0_ready,
  input  logic [63:0] vec0_data,
  input  logic [4:0]  vec0_channel,
  input  logic        vec0_first,

  // input stream 1
  input  logic        vec1_valid,
  output logic        vec1_ready,
  input  logic [63:0] vec1_data,
  input  logic [4:0]  vec1_channel,
  input  logic        vec1_first,

  // beam
  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [31:0] beam_data,
  output logic [1:0]  beam_lane_valid,
  output logic [9:0]  beam_channel,
  output logic [1:0]  beam_first,

  // visibility dump
  output logic        dump_valid,
  input  logic        dump_ready,
  output logic [63:0] dump_data,
  output logic [4:0]  dump_channel,
  output logic [5:0]  dump_baseline,
  output logic        dump_last,

  // AXI4-Lite registers
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

endmodule
