// ============================================================================
// xbf_weights.sv : weight store, swap control and cache loads
// ============================================================================

module xbf_weights (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_int_rst_n,
  input  logic        scan_en,

  // configuration
  input  logic        cfg_update_en,
  input  logic [15:0] cfg_int_length,
  input  logic [4:0]  cfg_update_shift,
  input  logic [2:0]  cfg_ref_station,

  // hand-over from the register block
  input  logic        hand_req,
  input  logic [1:0]  hand_kind,
  input  logic        hand_write,
  input  logic [8:0]  hand_addr,
  input  logic [31:0] hand_wdata,
  input  logic [3:0]  hand_strb,
  output logic        hand_ack,
  output logic [31:0] hand_rdata,

  // burst completions from the slices, one port a partition
  input  logic [3:0]  burst_done,
  input  logic [19:0] burst_channel,
  input  logic [3:0]  burst_index0,
  input  logic [3:0]  burst_close,

  // swaps and restarts to the slices
  output logic [23:0] swap_due,
  output logic [3:0]  restart_req,
  input  logic [3:0]  restart_ack,
  output logic [15:0] int_length_active,

  // dump snoop for the updater
  input  logic        snoop_valid,
  output logic        snoop_ready,
  input  logic [4:0]  snoop_channel,
  input  logic [5:0]  snoop_baseline,
  input  logic [31:0] snoop_re,
  input  logic [31:0] snoop_im,

  // cache loads to the partitions
  output logic [3:0]  wgt_valid,
  output logic [31:0] wgt_data,
  output logic [2:0]  wgt_channel,
  output logic [1:0]  wgt_index,

  // status
  output logic        clear_busy,
  output logic        restart_busy,
  output logic [23:0] active_set
);

endmodule
