// ============================================================================
// xbf_updater.sv : weight update from the visibility dump
// ============================================================================

module xbf_updater (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic [4:0]  cfg_update_shift,
  input  logic [2:0]  cfg_ref_station,

  // dump snoop
  input  logic        snoop_valid,
  output logic        snoop_ready,
  input  logic [4:0]  snoop_channel,
  input  logic [5:0]  snoop_baseline,
  input  logic [31:0] snoop_re,
  input  logic [31:0] snoop_im,

  // channel state
  input  logic [23:0] update_pending,
  input  logic [23:0] active_set,
  input  logic [23:0] base_is_shadow,

  // weight store port 0
  input  logic        port_free,
  output logic        port_request,
  output logic        port_write,
  output logic [7:0]  port_addr,
  output logic [3:0]  port_mask,
  output logic [31:0] port_wdata,
  input  logic [31:0] base_word,

  // completion
  output logic        finish_valid,
  output logic [4:0]  finish_channel,
  output logic        busy
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [5:0] LAST_BASELINE = 6'd35;

  // One queued update. Its correction terms are already shifted and limited
  // to 10 bits, then to 9, which gives the same saturated weight.
  typedef struct packed {
    logic       update;
    logic       finish;
    logic [4:0] channel;
    logic [2:0] station;
    logic       base_set;
    logic       shadow_set;
    logic [8:0] term_re;
    logic [8:0] term_im;
  } entry_t;

  // baseline index to station pair {i, j}
  function automatic logic [5:0] baseline_stations(input logic [5:0] baseline);
    logic [5:0] stations;
    stations = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        if (baseline == 6'(8 * i - (i * (i - 1)) / 2 + (j - i))) begin
          stations = {3'(i), 3'(j)};
        end
      end
    end
    return stations;
  endfunction

  // Arithmetic shift of D or of -D, limited to -256..255. The negation is
  // folded in after the shift, because (-x) >>> n equals ~(x >>> n) plus one
  // where the n bits shifted out of x are all zero. No 33-bit adder is needed.
  function automatic logic [8:0] correction_term(input logic [31:0] value,
                                                 input logic        negate,
                                                 input logic [4:0]  shift);
    logic [31:0] shifted;
    logic [31:0] flipped;
    logic        low_zero;
    logic [9:0]  limited;
    logic [10:0] adjusted;
    logic [8:0]  term;

    shifted  = 32'(signed'(value) >>> shift);
    low_zero = (value & ~(32'hFFFF_FFFF << shift)) == 32'd0;
    flipped  = negate ? ~shifted : shifted;

    if (flipped[31:9] == {23{flipped[31]}}) begin
      limited = flipped[9:0];
    end else begin
      limited = flipped[31] ? 10'h200 : 10'h1FF;
    end

    adjusted = {limited[9], limited} + {10'd0, negate & low_zero};

    if (adjusted[10:8] == {3{adjusted[10]}}) begin
      term = adjusted[8:0];
    end else begin
      term = adjusted[10] ? 9'h100 : 9'h0FF;
    end
    return term;
  endfunction

  // base plus term, saturated to 8 bits
  function automatic logic [7:0] saturated_sum(input logic [7:0] base, input logic [8:0] term);
    logic [9:0] sum;
    logic [7:0] result;
    sum = {{2{base[7]}}, base} + {term[8], term};
    if (sum[9:7] == {3{sum[9]}}) begin
      result = sum[7:0];
    end else begin
      result = sum[9] ? 8'h80 : 8'h7F;
    end
    return result;
  endfunction

  // ==========================================================================
  // Snoop register
  // ==========================================================================

  // The register keeps its snoop while the queue is full, and ready is low
  // then, so it acts as a fifth place.
  logic        held_valid;
  logic [4:0]  held_channel;
  logic [5:0]  held_baseline;
  logic [31:0] held_re;
  logic [31:0] held_im;
  logic        held_stall;
  logic        snoop_take;

  assign snoop_take = snoop_valid & snoop_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= snoop_take | held_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_take) begin
      held_channel  <= snoop_channel;
      held_baseline <= snoop_baseline;
      held_re       <= snoop_re;
      held_im       <= snoop_im;
    end
  end

  // ==========================================================================
  // Entry build
  // ==========================================================================

  // A channel's update runs from baseline 0 of the dump that follows its
  // close, so the tail of an earlier dump of the channel is never taken.
  logic [23:0] running;
  logic [31:0] pending_wide;
  logic [31:0] running_wide;
  logic [31:0] active_wide;
  logic [31:0] base_shadow_wide;

  assign pending_wide     = {8'd0, update_pending};
  assign running_wide     = {8'd0, running};
  assign active_wide      = {8'd0, active_set};
  assign base_shadow_wide = {8'd0, base_is_shadow};

  logic [5:0] stations;
  logic [2:0] first_station;
  logic [2:0] second_station;
  logic       first_is_ref;
  logic       involves_ref;
  logic       counted;
  logic       run_start;
  logic       run_end;
  entry_t     built;
  logic       entry_wanted;
  logic       push;

  assign stations       = baseline_stations(held_baseline);
  assign first_station  = stations[5:3];
  assign second_station = stations[2:0];
  assign first_is_ref   = first_station == cfg_ref_station;
  assign involves_ref   = first_is_ref | (second_station == cfg_ref_station);

  assign run_start = held_valid & pending_wide[held_channel] & (held_baseline == 6'd0);
  assign counted   = run_start | (held_valid & pending_wide[held_channel] & running_wide[held_channel]);
  assign run_end   = counted & (held_baseline == LAST_BASELINE);

  // For s < r the stored baseline is (s, r), so D takes its conjugate.
  always_comb begin
    built.update     = counted & involves_ref;
    built.finish     = run_end;
    built.channel    = held_channel;
    built.station    = first_is_ref ? second_station : first_station;
    built.base_set   = active_wide[held_channel] ^ base_shadow_wide[held_channel];
    built.shadow_set = ~active_wide[held_channel];
    built.term_re    = correction_term(held_re, 1'b0, cfg_update_shift);
    built.term_im    = correction_term(held_im, ~first_is_ref, cfg_update_shift);
  end

  assign entry_wanted = built.update | built.finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else if ((run_start | run_end) & ~held_stall) begin
      running[held_channel] <= ~run_end;
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  entry_t     queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  entry_t     head;
  logic       pop;

  assign head       = queue[queue_read];
  assign held_stall = entry_wanted & (queue_count == 3'(QUEUE_DEPTH)) & ~pop;
  assign push       = entry_wanted & ~held_stall;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= built;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Ready means that one more snoop may come. It is low while the queue is
  // full and the snoop register is taken, whether or not that snoop gives
  // an entry.
  logic [2:0] count_next;

  assign count_next = queue_count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_ready <= 1'b1;
    end else begin
      snoop_ready <= ~((count_next == 3'(QUEUE_DEPTH)) & (snoop_take | held_stall));
    end
  end

  // ==========================================================================
  // Read, add, write
  // ==========================================================================

  // The base word is read in the issue cycle t and arrives in cycle t+3,
  // when the entry has reached stage 3 and writes its half of the shadow
  // word. A read is issued only in a cycle without such a write, so the two
  // interleave and an update takes two port cycles.
  entry_t     stage [1:3];
  logic [3:1] stage_valid;
  logic       write_now;
  logic       read_now;

  assign write_now = stage_valid[3] & stage[3].update;
  assign pop       = (queue_count != 3'd0) & ~write_now & port_free;
  assign read_now  = pop & head.update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], pop};
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= head;
    stage[2] <= stage[1];
    stage[3] <= stage[2];
  end

  // new weight
  logic [15:0] base_weight;
  logic [15:0] new_weight;

  assign base_weight = stage[3].station[0] ? base_word[31:16] : base_word[15:0];
  assign new_weight  = {saturated_sum(base_weight[15:8], stage[3].term_im),
                        saturated_sum(base_weight[7:0], stage[3].term_re)};

  // port request
  always_comb begin
    port_request = write_now | read_now;
    port_write   = write_now;
    port_wdata   = {new_weight, new_weight};
    if (write_now) begin
      port_addr = {stage[3].shadow_set, stage[3].channel, stage[3].station[2:1]};
      port_mask = stage[3].station[0] ? 4'b1100 : 4'b0011;
    end else begin
      port_addr = {head.base_set, head.channel, head.station[2:1]};
      port_mask = 4'b1111;
    end
  end

  assign finish_valid   = stage_valid[3] & stage[3].finish;
  assign finish_channel = stage[3].channel;

  assign busy = held_valid | (queue_count != 3'd0) | (|stage_valid);

endmodule
