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

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst_n;
  logic       axi_int_rst_n;
  logic [3:0] part_rst_n;

  xbf_reset u_reset (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .axi_int_rst_n (axi_int_rst_n),
    .part_rst_n    (part_rst_n)
  );

  // ==========================================================================
  // Registers and weight store
  // ==========================================================================

  logic        cfg_update_en;
  logic [15:0] cfg_int_length;
  logic [3:0]  cfg_beam_shift;
  logic [4:0]  cfg_update_shift;
  logic [2:0]  cfg_ref_station;

  logic        hand_req;
  logic [1:0]  hand_kind;
  logic        hand_write;
  logic [8:0]  hand_addr;
  logic [31:0] hand_wdata;
  logic [3:0]  hand_strb;
  logic        hand_ack;
  logic [31:0] hand_rdata;

  logic        clear_busy;
  logic        restart_busy;
  logic [15:0] int_length_active;
  logic [15:0] err_drop     [2];
  logic [15:0] err_abandon  [2];
  logic [23:0] active_set;
  logic [23:0] swap_due;

  xbf_regs u_regs (
    .axi_clk           (axi_clk),
    .axi_int_rst_n     (axi_int_rst_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .cfg_update_en     (cfg_update_en),
    .cfg_int_length    (cfg_int_length),
    .cfg_beam_shift    (cfg_beam_shift),
    .cfg_update_shift  (cfg_update_shift),
    .cfg_ref_station   (cfg_ref_station),
    .hand_req          (hand_req),
    .hand_kind         (hand_kind),
    .hand_write        (hand_write),
    .hand_addr         (hand_addr),
    .hand_wdata        (hand_wdata),
    .hand_strb         (hand_strb),
    .hand_ack          (hand_ack),
    .hand_rdata        (hand_rdata),
    .core_rst_n        (core_rst_n),
    .clear_busy        (clear_busy),
    .restart_busy      (restart_busy),
    .int_length_active (int_length_active),
    .err_drop0         (err_drop[0]),
    .err_drop1         (err_drop[1]),
    .err_abandon0      (err_abandon[0]),
    .err_abandon1      (err_abandon[1]),
    .active_set        (active_set),
    .swap_due          (swap_due)
  );

  logic [3:0]  burst_done;
  logic [19:0] burst_channel;
  logic [3:0]  burst_index0;
  logic [3:0]  burst_close;
  logic [3:0]  restart_req;
  logic [3:0]  restart_ack;

  logic        snoop_valid;
  logic        snoop_ready;
  logic [4:0]  snoop_channel;
  logic [5:0]  snoop_baseline;
  logic [31:0] snoop_re;
  logic [31:0] snoop_im;

  logic [3:0]  wgt_valid;
  logic [31:0] wgt_data;
  logic [2:0]  wgt_channel;
  logic [1:0]  wgt_index;

  xbf_weights u_weights (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .axi_int_rst_n     (axi_int_rst_n),
    .scan_en           (scan_en),
    .cfg_update_en     (cfg_update_en),
    .cfg_int_length    (cfg_int_length),
    .cfg_update_shift  (cfg_update_shift),
    .cfg_ref_station   (cfg_ref_station),
    .hand_req          (hand_req),
    .hand_kind         (hand_kind),
    .hand_write        (hand_write),
    .hand_addr         (hand_addr),
    .hand_wdata        (hand_wdata),
    .hand_strb         (hand_strb),
    .hand_ack          (hand_ack),
    .hand_rdata        (hand_rdata),
    .burst_done        (burst_done),
    .burst_channel     (burst_channel),
    .burst_index0      (burst_index0),
    .burst_close       (burst_close),
    .swap_due          (swap_due),
    .restart_req       (restart_req),
    .restart_ack       (restart_ack),
    .int_length_active (int_length_active),
    .snoop_valid       (snoop_valid),
    .snoop_ready       (snoop_ready),
    .snoop_channel     (snoop_channel),
    .snoop_baseline    (snoop_baseline),
    .snoop_re          (snoop_re),
    .snoop_im          (snoop_im),
    .wgt_valid         (wgt_valid),
    .wgt_data          (wgt_data),
    .wgt_channel       (wgt_channel),
    .wgt_index         (wgt_index),
    .clear_busy        (clear_busy),
    .restart_busy      (restart_busy),
    .active_set        (active_set)
  );

  // ==========================================================================
  // Input streams
  // ==========================================================================

  // per stream
  logic        head_valid_even [2];
  logic        head_valid_odd  [2];
  logic [63:0] head_data       [2];
  logic [2:0]  head_local      [2];
  logic        head_first      [2];
  logic        credit_ok       [2];
  logic [1:0]  credit_return;

  // per partition
  logic [3:0]  take;
  logic [3:0]  transfer;
  logic [3:0]  drop;
  logic [3:0]  abandon;

  xbf_west #(
    .STREAM (0)
  ) u_west0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .vec_valid       (vec0_valid),
    .vec_ready       (vec0_ready),
    .vec_data        (vec0_data),
    .vec_channel     (vec0_channel),
    .vec_first       (vec0_first),
    .head_valid_even (head_valid_even[0]),
    .head_valid_odd  (head_valid_odd[0]),
    .head_data       (head_data[0]),
    .head_local      (head_local[0]),
    .head_first      (head_first[0]),
    .credit_ok       (credit_ok[0]),
    .take_even       (take[0]),
    .take_odd        (take[1]),
    .transfer_even   (transfer[0]),
    .transfer_odd    (transfer[1]),
    .drop_even       (drop[0]),
    .drop_odd        (drop[1]),
    .abandon_even    (abandon[0]),
    .abandon_odd     (abandon[1]),
    .credit_return   (credit_return[0]),
    .err_drop        (err_drop[0]),
    .err_abandon     (err_abandon[0])
  );

  xbf_west #(
    .STREAM (1)
  ) u_west1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .vec_valid       (vec1_valid),
    .vec_ready       (vec1_ready),
    .vec_data        (vec1_data),
    .vec_channel     (vec1_channel),
    .vec_first       (vec1_first),
    .head_valid_even (head_valid_even[1]),
    .head_valid_odd  (head_valid_odd[1]),
    .head_data       (head_data[1]),
    .head_local      (head_local[1]),
    .head_first      (head_first[1]),
    .credit_ok       (credit_ok[1]),
    .take_even       (take[2]),
    .take_odd        (take[3]),
    .transfer_even   (transfer[2]),
    .transfer_odd    (transfer[3]),
    .drop_even       (drop[2]),
    .drop_odd        (drop[3]),
    .abandon_even    (abandon[2]),
    .abandon_odd     (abandon[3]),
    .credit_return   (credit_return[1]),
    .err_drop        (err_drop[1]),
    .err_abandon     (err_abandon[1])
  );

  // ==========================================================================
  // Distributor slices
  // ==========================================================================

  logic [15:0] int_length_last;

  assign int_length_last = int_length_active - 16'd1;

  logic [3:0]  part_vec_valid;
  logic [3:0]  part_vec_ready;
  logic [63:0] part_vec_data    [4];
  logic [2:0]  part_vec_channel [4];
  logic [3:0]  part_vec_first;
  logic [1:0]  part_vec_tag     [4];

  xbf_slice #(
    .PARTITION (0)
  ) u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid_even[0]),
    .head_data       (head_data[0]),
    .head_local      (head_local[0]),
    .head_first      (head_first[0]),
    .credit_ok       (credit_ok[0]),
    .take            (take[0]),
    .transfer        (transfer[0]),
    .drop            (drop[0]),
    .abandon         (abandon[0]),
    .vec_valid       (part_vec_valid[0]),
    .vec_ready       (part_vec_ready[0]),
    .vec_data        (part_vec_data[0]),
    .vec_channel     (part_vec_channel[0]),
    .vec_first       (part_vec_first[0]),
    .vec_tag         (part_vec_tag[0]),
    .swap_due        (swap_due[5:0]),
    .int_length_last (int_length_last),
    .restart_req     (restart_req[0]),
    .restart_ack     (restart_ack[0]),
    .burst_done      (burst_done[0]),
    .burst_channel   (burst_channel[4:0]),
    .burst_index0    (burst_index0[0]),
    .burst_close     (burst_close[0])
  );

  xbf_slice #(
    .PARTITION (1)
  ) u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid_odd[0]),
    .head_data       (head_data[0]),
    .head_local      (head_local[0]),
    .head_first      (head_first[0]),
    .credit_ok       (credit_ok[0]),
    .take            (take[1]),
    .transfer        (transfer[1]),
    .drop            (drop[1]),
    .abandon         (abandon[1]),
    .vec_valid       (part_vec_valid[1]),
    .vec_ready       (part_vec_ready[1]),
    .vec_data        (part_vec_data[1]),
    .vec_channel     (part_vec_channel[1]),
    .vec_first       (part_vec_first[1]),
    .vec_tag         (part_vec_tag[1]),
    .swap_due        (swap_due[11:6]),
    .int_length_last (int_length_last),
    .restart_req     (restart_req[1]),
    .restart_ack     (restart_ack[1]),
    .burst_done      (burst_done[1]),
    .burst_channel   (burst_channel[9:5]),
    .burst_index0    (burst_index0[1]),
    .burst_close     (burst_close[1])
  );

  xbf_slice #(
    .PARTITION (2)
  ) u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid_even[1]),
    .head_data       (head_data[1]),
    .head_local      (head_local[1]),
    .head_first      (head_first[1]),
    .credit_ok       (credit_ok[1]),
    .take            (take[2]),
    .transfer        (transfer[2]),
    .drop            (drop[2]),
    .abandon         (abandon[2]),
    .vec_valid       (part_vec_valid[2]),
    .vec_ready       (part_vec_ready[2]),
    .vec_data        (part_vec_data[2]),
    .vec_channel     (part_vec_channel[2]),
    .vec_first       (part_vec_first[2]),
    .vec_tag         (part_vec_tag[2]),
    .swap_due        (swap_due[17:12]),
    .int_length_last (int_length_last),
    .restart_req     (restart_req[2]),
    .restart_ack     (restart_ack[2]),
    .burst_done      (burst_done[2]),
    .burst_channel   (burst_channel[14:10]),
    .burst_index0    (burst_index0[2]),
    .burst_close     (burst_close[2])
  );

  xbf_slice #(
    .PARTITION (3)
  ) u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid_odd[1]),
    .head_data       (head_data[1]),
    .head_local      (head_local[1]),
    .head_first      (head_first[1]),
    .credit_ok       (credit_ok[1]),
    .take            (take[3]),
    .transfer        (transfer[3]),
    .drop            (drop[3]),
    .abandon         (abandon[3]),
    .vec_valid       (part_vec_valid[3]),
    .vec_ready       (part_vec_ready[3]),
    .vec_data        (part_vec_data[3]),
    .vec_channel     (part_vec_channel[3]),
    .vec_first       (part_vec_first[3]),
    .vec_tag         (part_vec_tag[3]),
    .swap_due        (swap_due[23:18]),
    .int_length_last (int_length_last),
    .restart_req     (restart_req[3]),
    .restart_ack     (restart_ack[3]),
    .burst_done      (burst_done[3]),
    .burst_channel   (burst_channel[19:15]),
    .burst_index0    (burst_index0[3]),
    .burst_close     (burst_close[3])
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0]  part_sum_valid;
  logic [3:0]  part_sum_ready;
  logic [14:0] part_sum_data    [4];
  logic [2:0]  part_sum_channel [4];
  logic [6:0]  part_sum_word    [4];
  logic [1:0]  part_sum_tag     [4];

  logic [3:0]  part_beam_valid;
  logic [63:0] part_beam_data;
  logic [11:0] part_beam_channel;
  logic [3:0]  part_beam_first;

  assign scan_out[3:0] = 4'd0;

  xbf_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .vec_valid      (part_vec_valid[0]),
    .vec_ready      (part_vec_ready[0]),
    .vec_data       (part_vec_data[0]),
    .vec_channel    (part_vec_channel[0]),
    .vec_first      (part_vec_first[0]),
    .vec_tag        (part_vec_tag[0]),
    .wgt_valid      (wgt_valid[0]),
    .wgt_data       (wgt_data),
    .wgt_channel    (wgt_channel),
    .wgt_index      (wgt_index),
    .sum_valid      (part_sum_valid[0]),
    .sum_ready      (part_sum_ready[0]),
    .sum_data       (part_sum_data[0]),
    .sum_channel    (part_sum_channel[0]),
    .sum_word       (part_sum_word[0]),
    .sum_tag        (part_sum_tag[0]),
    .beam_valid     (part_beam_valid[0]),
    .beam_data      (part_beam_data[15:0]),
    .beam_channel   (part_beam_channel[2:0]),
    .beam_first     (part_beam_first[0]),
    .cfg_beam_shift (cfg_beam_shift)
  );

  xbf_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .vec_valid      (part_vec_valid[1]),
    .vec_ready      (part_vec_ready[1]),
    .vec_data       (part_vec_data[1]),
    .vec_channel    (part_vec_channel[1]),
    .vec_first      (part_vec_first[1]),
    .vec_tag        (part_vec_tag[1]),
    .wgt_valid      (wgt_valid[1]),
    .wgt_data       (wgt_data),
    .wgt_channel    (wgt_channel),
    .wgt_index      (wgt_index),
    .sum_valid      (part_sum_valid[1]),
    .sum_ready      (part_sum_ready[1]),
    .sum_data       (part_sum_data[1]),
    .sum_channel    (part_sum_channel[1]),
    .sum_word       (part_sum_word[1]),
    .sum_tag        (part_sum_tag[1]),
    .beam_valid     (part_beam_valid[1]),
    .beam_data      (part_beam_data[31:16]),
    .beam_channel   (part_beam_channel[5:3]),
    .beam_first     (part_beam_first[1]),
    .cfg_beam_shift (cfg_beam_shift)
  );

  xbf_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .vec_valid      (part_vec_valid[2]),
    .vec_ready      (part_vec_ready[2]),
    .vec_data       (part_vec_data[2]),
    .vec_channel    (part_vec_channel[2]),
    .vec_first      (part_vec_first[2]),
    .vec_tag        (part_vec_tag[2]),
    .wgt_valid      (wgt_valid[2]),
    .wgt_data       (wgt_data),
    .wgt_channel    (wgt_channel),
    .wgt_index      (wgt_index),
    .sum_valid      (part_sum_valid[2]),
    .sum_ready      (part_sum_ready[2]),
    .sum_data       (part_sum_data[2]),
    .sum_channel    (part_sum_channel[2]),
    .sum_word       (part_sum_word[2]),
    .sum_tag        (part_sum_tag[2]),
    .beam_valid     (part_beam_valid[2]),
    .beam_data      (part_beam_data[47:32]),
    .beam_channel   (part_beam_channel[8:6]),
    .beam_first     (part_beam_first[2]),
    .cfg_beam_shift (cfg_beam_shift)
  );

  xbf_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .vec_valid      (part_vec_valid[3]),
    .vec_ready      (part_vec_ready[3]),
    .vec_data       (part_vec_data[3]),
    .vec_channel    (part_vec_channel[3]),
    .vec_first      (part_vec_first[3]),
    .vec_tag        (part_vec_tag[3]),
    .wgt_valid      (wgt_valid[3]),
    .wgt_data       (wgt_data),
    .wgt_channel    (wgt_channel),
    .wgt_index      (wgt_index),
    .sum_valid      (part_sum_valid[3]),
    .sum_ready      (part_sum_ready[3]),
    .sum_data       (part_sum_data[3]),
    .sum_channel    (part_sum_channel[3]),
    .sum_word       (part_sum_word[3]),
    .sum_tag        (part_sum_tag[3]),
    .beam_valid     (part_beam_valid[3]),
    .beam_data      (part_beam_data[63:48]),
    .beam_channel   (part_beam_channel[11:9]),
    .beam_first     (part_beam_first[3]),
    .cfg_beam_shift (cfg_beam_shift)
  );

  // ==========================================================================
  // Beam merger
  // ==========================================================================

  xbf_merger u_merger (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .part_valid      (part_beam_valid),
    .part_data       (part_beam_data),
    .part_channel    (part_beam_channel),
    .part_first      (part_beam_first),
    .beam_valid      (beam_valid),
    .beam_ready      (beam_ready),
    .beam_data       (beam_data),
    .beam_lane_valid (beam_lane_valid),
    .beam_channel    (beam_channel),
    .beam_first      (beam_first),
    .credit_return   (credit_return)
  );

  // ==========================================================================
  // Visibility banks
  // ==========================================================================

  logic [3:0]   bank_valid;
  logic [3:0]   bank_take;
  logic [11:0]  bank_channel;
  logic [23:0]  bank_baseline;
  logic [127:0] bank_re;
  logic [127:0] bank_im;

  xbf_bank u_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sum_valid    (part_sum_valid[0]),
    .sum_ready    (part_sum_ready[0]),
    .sum_data     (part_sum_data[0]),
    .sum_channel  (part_sum_channel[0]),
    .sum_word     (part_sum_word[0]),
    .sum_tag      (part_sum_tag[0]),
    .out_valid    (bank_valid[0]),
    .out_take     (bank_take[0]),
    .out_channel  (bank_channel[2:0]),
    .out_baseline (bank_baseline[5:0]),
    .out_re       (bank_re[31:0]),
    .out_im       (bank_im[31:0])
  );

  xbf_bank u_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sum_valid    (part_sum_valid[1]),
    .sum_ready    (part_sum_ready[1]),
    .sum_data     (part_sum_data[1]),
    .sum_channel  (part_sum_channel[1]),
    .sum_word     (part_sum_word[1]),
    .sum_tag      (part_sum_tag[1]),
    .out_valid    (bank_valid[1]),
    .out_take     (bank_take[1]),
    .out_channel  (bank_channel[5:3]),
    .out_baseline (bank_baseline[11:6]),
    .out_re       (bank_re[63:32]),
    .out_im       (bank_im[63:32])
  );

  xbf_bank u_bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sum_valid    (part_sum_valid[2]),
    .sum_ready    (part_sum_ready[2]),
    .sum_data     (part_sum_data[2]),
    .sum_channel  (part_sum_channel[2]),
    .sum_word     (part_sum_word[2]),
    .sum_tag      (part_sum_tag[2]),
    .out_valid    (bank_valid[2]),
    .out_take     (bank_take[2]),
    .out_channel  (bank_channel[8:6]),
    .out_baseline (bank_baseline[17:12]),
    .out_re       (bank_re[95:64]),
    .out_im       (bank_im[95:64])
  );

  xbf_bank u_bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sum_valid    (part_sum_valid[3]),
    .sum_ready    (part_sum_ready[3]),
    .sum_data     (part_sum_data[3]),
    .sum_channel  (part_sum_channel[3]),
    .sum_word     (part_sum_word[3]),
    .sum_tag      (part_sum_tag[3]),
    .out_valid    (bank_valid[3]),
    .out_take     (bank_take[3]),
    .out_channel  (bank_channel[11:9]),
    .out_baseline (bank_baseline[23:18]),
    .out_re       (bank_re[127:96]),
    .out_im       (bank_im[127:96])
  );

  // ==========================================================================
  // Dump port
  // ==========================================================================

  xbf_dump u_dump (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_valid     (bank_valid),
    .bank_take      (bank_take),
    .bank_channel   (bank_channel),
    .bank_baseline  (bank_baseline),
    .bank_re        (bank_re),
    .bank_im        (bank_im),
    .snoop_valid    (snoop_valid),
    .snoop_ready    (snoop_ready),
    .snoop_channel  (snoop_channel),
    .snoop_baseline (snoop_baseline),
    .snoop_re       (snoop_re),
    .snoop_im       (snoop_im),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_data      (dump_data),
    .dump_channel   (dump_channel),
    .dump_baseline  (dump_baseline),
    .dump_last      (dump_last)
  );

endmodule
