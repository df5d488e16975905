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

  localparam int CHANNELS = 24;

  // hand-over kinds
  localparam logic [1:0] KIND_WGT_DATA = 2'd0;
  localparam logic [1:0] KIND_COMMIT   = 2'd1;
  localparam logic [1:0] KIND_RESTART  = 2'd2;

  // store addresses, {set, channel, pair}
  localparam logic [7:0] LAST_SET0_WORD  = 8'd95;
  localparam logic [7:0] FIRST_SET1_WORD = 8'd128;
  localparam logic [7:0] LAST_SET1_WORD  = 8'd223;

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  logic gated_clk;
  logic clock_enable;

  xbf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Store clear after reset
  // ==========================================================================

  logic       clear_done;
  logic [7:0] clear_addr;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_busy <= 1'b0;
      clear_addr <= '0;
    end else if (clear_busy) begin
      if (clear_addr == LAST_SET1_WORD) begin
        clear_busy <= 1'b0;
        clear_done <= 1'b1;
      end
      clear_addr <= (clear_addr == LAST_SET0_WORD) ? FIRST_SET1_WORD : clear_addr + 8'd1;
    end else if (!clear_done) begin
      clear_busy <= 1'b1;
    end
  end

  // ==========================================================================
  // Hand-over from the register block
  // ==========================================================================

  logic [31:0] active_wide;
  logic [4:0]  window_channel;
  logic [7:0]  window_addr;
  logic [2:0]  window_read_stage;
  logic        hand_new;
  logic        window_request;
  logic        window_blocked;
  logic        window_grant;
  logic        commit_exec;
  logic        restart_exec;

  assign active_wide    = {8'd0, active_set};
  assign window_channel = hand_addr[6:2];

  // A write goes to the shadow set, a read to the set chosen by SET_SEL.
  always_comb begin
    if (hand_write) begin
      window_addr = {~active_wide[window_channel], hand_addr[6:0]};
    end else begin
      window_addr = {active_wide[window_channel] ^ hand_addr[8], hand_addr[6:0]};
    end
  end

  assign hand_new       = hand_req & ~hand_ack & axi_int_rst_n & (window_read_stage == 3'd0);
  assign window_request = hand_new & (hand_kind == KIND_WGT_DATA) & clear_done;
  assign commit_exec    = hand_new & (hand_kind == KIND_COMMIT);
  assign restart_exec   = hand_new & (hand_kind == KIND_RESTART);

  logic [31:0] port0_data_q;

  // An access that the register block withdraws in its own reset is
  // dropped here, and a window read in flight gives no acknowledge.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_ack          <= 1'b0;
      hand_rdata        <= '0;
      window_read_stage <= '0;
    end else if (!axi_int_rst_n) begin
      hand_ack          <= 1'b0;
      window_read_stage <= '0;
    end else begin
      window_read_stage <= {window_read_stage[1:0], window_grant & ~hand_write};
      if (window_read_stage[2]) begin
        hand_ack   <= hand_req;
        hand_rdata <= port0_data_q;
      end else if ((window_grant & hand_write) | commit_exec | restart_exec) begin
        hand_ack <= 1'b1;
      end else if (!hand_req) begin
        hand_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Restart
  // ==========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      int_length_active <= 16'd16;
      restart_req       <= '0;
    end else if (restart_exec) begin
      int_length_active <= cfg_int_length;
      restart_req       <= 4'b1111;
    end else begin
      restart_req <= restart_req & ~restart_ack;
    end
  end

  assign restart_busy = |restart_req;

  // ==========================================================================
  // Cache loads
  // ==========================================================================

  // A load reads pairs 0 to 3 in four cycles, the first being its start,
  // and the next load may start right after. The channel then travels with
  // its words, and the swap ends one cycle after the last word has left,
  // a cycle later than needed, so the held burst start meets a cache entry
  // that was written a cycle before.
  logic [23:0] swap_armed;
  logic [23:0] shadow_ready;
  logic [23:0] load_candidates;
  logic [4:0]  load_select;
  logic        load_start;
  logic        load_active;
  logic [4:0]  load_channel;
  logic [1:0]  load_step;
  logic        load_issue;
  logic [4:0]  load_issue_channel;
  logic [1:0]  load_issue_pair;
  logic        load_last_issue;
  logic        load_done;
  logic [4:0]  load_done_channel;

  assign load_candidates = swap_due & swap_armed & shadow_ready;
  assign load_start      = ~load_active & clear_done & (|load_candidates);

  always_comb begin
    load_select = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (load_candidates[c]) begin
        load_select = 5'(c);
      end
    end
  end

  assign load_issue         = load_start | load_active;
  assign load_issue_channel = load_active ? load_channel : load_select;
  assign load_issue_pair    = load_active ? load_step : 2'd0;
  assign load_last_issue    = load_active & (load_step == 2'd3);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active  <= 1'b0;
      load_channel <= '0;
      load_step    <= '0;
    end else if (load_start) begin
      load_active  <= 1'b1;
      load_channel <= load_select;
      load_step    <= 2'd1;
    end else if (load_active) begin
      load_active <= ~load_last_issue;
      load_step   <= load_step + 2'd1;
    end
  end

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  logic        update_request;
  logic        update_write;
  logic [7:0]  update_addr;
  logic [3:0]  update_mask;
  logic [31:0] update_wdata;

  logic        port0_enable;
  logic        port0_write;
  logic [3:0]  port0_mask;
  logic [7:0]  port0_addr;
  logic [31:0] port0_wdata;

  // clear, then updater, then window
  always_comb begin
    window_grant = 1'b0;
    port0_enable = 1'b0;
    port0_write  = 1'b0;
    port0_mask   = 4'b1111;
    port0_addr   = clear_addr;
    port0_wdata  = '0;
    if (clear_busy) begin
      port0_enable = 1'b1;
      port0_write  = 1'b1;
    end else if (update_request) begin
      port0_enable = 1'b1;
      port0_write  = update_write;
      port0_mask   = update_mask;
      port0_addr   = update_addr;
      port0_wdata  = update_wdata;
    end else if (window_request & ~window_blocked) begin
      window_grant = 1'b1;
      port0_enable = 1'b1;
      port0_write  = hand_write;
      port0_mask   = hand_strb;
      port0_addr   = window_addr;
      port0_wdata  = hand_wdata;
    end
  end

  // ==========================================================================
  // Weight RAM
  // ==========================================================================

  // Requests are registered beside the macro, which takes them one cycle
  // later. Read data is valid after the falling edge of that cycle and is
  // registered at the next rising edge, before any logic.
  logic        port0_enable_q;
  logic        port0_write_q;
  logic [3:0]  port0_mask_q;
  logic [7:0]  port0_addr_q;
  logic [31:0] port0_wdata_q;
  logic        port0_reading;
  logic [31:0] port0_rdata;

  logic        port1_enable_q;
  logic [7:0]  port1_addr_q;
  logic [31:0] port1_rdata;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_enable_q <= 1'b0;
      port0_write_q  <= 1'b0;
      port0_reading  <= 1'b0;
      port1_enable_q <= 1'b0;
    end else begin
      port0_enable_q <= port0_enable;
      port0_write_q  <= port0_write;
      port0_reading  <= port0_enable_q & ~port0_write_q;
      port1_enable_q <= load_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (port0_enable) begin
      port0_mask_q  <= port0_mask;
      port0_addr_q  <= port0_addr;
      port0_wdata_q <= port0_wdata;
    end
    if (load_issue) begin
      port1_addr_q <= {~active_wide[load_issue_channel], load_issue_channel, load_issue_pair};
    end
    if (port0_reading) begin
      port0_data_q <= port0_rdata;
    end
  end

  xbf_weight_ram u_ram (
    .clk       (gated_clk),
    .p0_enable (port0_enable_q),
    .p0_write  (port0_write_q),
    .p0_mask   (port0_mask_q),
    .p0_addr   (port0_addr_q),
    .p0_wdata  (port0_wdata_q),
    .p0_rdata  (port0_rdata),
    .p1_enable (port1_enable_q),
    .p1_addr   (port1_addr_q),
    .p1_rdata  (port1_rdata)
  );

  // ==========================================================================
  // Weight words to the partitions
  // ==========================================================================

  function automatic logic [4:0] partition_and_local(input logic [4:0] channel);
    logic [4:0] result;
    result = '0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 6; k++) begin
        if (channel == 5'(6 * p + k)) begin
          result = {2'(p), 3'(k)};
        end
      end
    end
    return result;
  endfunction

  // word tags, global channel and pair
  logic       tag1_valid;
  logic [4:0] tag1_channel;
  logic [1:0] tag1_pair;
  logic       tag2_valid;
  logic [4:0] tag2_channel;
  logic [1:0] tag2_pair;
  logic [4:0] tag2_target;
  logic       sent_last;
  logic [4:0] sent_channel;

  assign tag2_target = partition_and_local(tag2_channel);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid        <= 1'b0;
      tag1_channel      <= '0;
      tag1_pair         <= '0;
      tag2_valid        <= 1'b0;
      tag2_channel      <= '0;
      tag2_pair         <= '0;
      sent_last         <= 1'b0;
      sent_channel      <= '0;
      load_done         <= 1'b0;
      load_done_channel <= '0;
      wgt_valid         <= '0;
      wgt_data          <= '0;
      wgt_channel       <= '0;
      wgt_index         <= '0;
    end else begin
      tag1_valid        <= load_issue;
      tag1_channel      <= load_issue_channel;
      tag1_pair         <= load_issue_pair;
      tag2_valid        <= tag1_valid;
      tag2_channel      <= tag1_channel;
      tag2_pair         <= tag1_pair;
      sent_last         <= tag2_valid & (tag2_pair == 2'd3);
      sent_channel      <= tag2_channel;
      load_done         <= sent_last;
      load_done_channel <= sent_channel;
      wgt_valid         <= tag2_valid ? (4'b0001 << tag2_target[4:3]) : 4'b0000;
      if (tag2_valid) begin
        wgt_data    <= port1_rdata;
        wgt_channel <= tag2_target[2:0];
        wgt_index   <= tag2_pair;
      end
    end
  end

  // Window writes to a channel wait from its load's start to its swap.
  assign window_blocked = hand_write &
                          ((load_issue & (load_issue_channel == window_channel)) |
                           (tag1_valid & (tag1_channel == window_channel)) |
                           (tag2_valid & (tag2_channel == window_channel)) |
                           (sent_last & (sent_channel == window_channel)) |
                           (load_done & (load_done_channel == window_channel)));

  // ==========================================================================
  // Swap state per channel
  // ==========================================================================

  logic [23:0] swap_due_last;
  logic [23:0] update_pending;
  logic [23:0] base_is_shadow;
  logic        finish_valid;
  logic [4:0]  finish_channel;

  // events of channel c from partition c/6
  logic [23:0] close_event;
  logic [23:0] index0_event;
  logic [23:0] commit_event;
  logic [23:0] finish_event;
  logic [23:0] load_done_event;

  logic [23:0] channel_done;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_done[c]    = burst_done[c / 6] & (burst_channel[5 * (c / 6) +: 5] == 5'(c));
      close_event[c]     = channel_done[c] & burst_close[c / 6] & cfg_update_en;
      index0_event[c]    = channel_done[c] & burst_index0[c / 6];
      commit_event[c]    = commit_exec & hand_wdata[c];
      finish_event[c]    = finish_valid & (finish_channel == 5'(c));
      load_done_event[c] = load_done & (load_done_channel == 5'(c));
    end
  end

  // A close counts as after a commit of the same cycle, so the commit's
  // shadow set becomes the base of the update. The hold in the slice keeps
  // a close or a new arm of a channel from meeting its own load.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_due       <= '0;
      swap_due_last  <= '0;
      swap_armed     <= '0;
      shadow_ready   <= '0;
      update_pending <= '0;
      base_is_shadow <= '0;
      active_set     <= '0;
    end else begin
      swap_due_last <= swap_due;
      for (int c = 0; c < CHANNELS; c++) begin
        if (load_done_event[c]) begin
          active_set[c]   <= ~active_set[c];
          swap_due[c]     <= 1'b0;
          swap_armed[c]   <= 1'b0;
          shadow_ready[c] <= 1'b0;
        end else begin
          if (close_event[c] | commit_event[c]) begin
            swap_due[c] <= 1'b1;
          end

          if (close_event[c]) begin
            shadow_ready[c] <= 1'b0;
          end else if (finish_event[c] | (commit_event[c] & ~swap_due[c])) begin
            shadow_ready[c] <= 1'b1;
          end

          // The arm is spent once the load has read the words, which keeps
          // the channel from a second load before its swap.
          if (load_last_issue & (load_channel == 5'(c))) begin
            swap_armed[c] <= 1'b0;
          end else if (swap_due[c] & index0_event[c] & swap_due_last[c]) begin
            swap_armed[c] <= 1'b1;
          end
        end

        if (close_event[c]) begin
          update_pending[c] <= 1'b1;
          base_is_shadow[c] <= swap_due[c] | commit_event[c];
        end else if (finish_event[c]) begin
          update_pending[c] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Updater
  // ==========================================================================

  logic update_busy;

  xbf_updater u_updater (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .cfg_update_shift (cfg_update_shift),
    .cfg_ref_station  (cfg_ref_station),
    .snoop_valid      (snoop_valid),
    .snoop_ready      (snoop_ready),
    .snoop_channel    (snoop_channel),
    .snoop_baseline   (snoop_baseline),
    .snoop_re         (snoop_re),
    .snoop_im         (snoop_im),
    .update_pending   (update_pending),
    .active_set       (active_set),
    .base_is_shadow   (base_is_shadow),
    .port_free        (clear_done),
    .port_request     (update_request),
    .port_write       (update_write),
    .port_addr        (update_addr),
    .port_mask        (update_mask),
    .port_wdata       (update_wdata),
    .base_word        (port0_data_q),
    .finish_valid     (finish_valid),
    .finish_channel   (finish_channel),
    .busy             (update_busy)
  );

  // ==========================================================================
  // Clock enable
  // ==========================================================================

  // Every input that can start work enables the clock at once. The other
  // terms are state with a step still to take, the one-cycle copy of
  // swap_due included, because a swap is armed against it.
  logic busy;

  assign busy = ~clear_done | hand_ack | (|window_read_stage) | port0_enable_q | port0_reading |
                port1_enable_q | tag1_valid | tag2_valid | sent_last | load_done | (|wgt_valid) |
                load_active | (|load_candidates) | (|(swap_due ^ swap_due_last)) | (|restart_req) |
                update_busy;

  assign clock_enable = hand_req | (|burst_done) | snoop_valid | busy;

endmodule
