// ============================================================================
// xbf_regs.sv : AXI4-Lite register block on axi_clk
// ============================================================================

module xbf_regs (
  input  logic        axi_clk,
  input  logic        axi_int_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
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
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // configuration to the core
  output logic        cfg_update_en,
  output logic [15:0] cfg_int_length,
  output logic [3:0]  cfg_beam_shift,
  output logic [4:0]  cfg_update_shift,
  output logic [2:0]  cfg_ref_station,

  // hand-over to the core
  output logic        hand_req,
  output logic [1:0]  hand_kind,
  output logic        hand_write,
  output logic [8:0]  hand_addr,
  output logic [31:0] hand_wdata,
  output logic [3:0]  hand_strb,
  input  logic        hand_ack,
  input  logic [31:0] hand_rdata,

  // status from the core
  input  logic        core_rst_n,
  input  logic        clear_busy,
  input  logic        restart_busy,
  input  logic [15:0] int_length_active,
  input  logic [15:0] err_drop0,
  input  logic [15:0] err_drop1,
  input  logic [15:0] err_abandon0,
  input  logic [15:0] err_abandon1,
  input  logic [23:0] active_set,
  input  logic [23:0] swap_due
);

endmodule
