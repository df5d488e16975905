// ============================================================================
// xbf_part_dump.sv : burst-sum dump buffer and sum port
// ============================================================================

module xbf_part_dump (
  input  logic          clk,
  input  logic          rst_n,

  // burst end
  input  logic          vector_load,
  input  logic          vector_last,
  input  logic          phase_end,
  input  logic [1079:0] sums,

  // sum port
  output logic          sum_valid,
  input  logic          sum_ready,
  output logic [14:0]   sum_data,
  output logic [6:0]    sum_word,

  // progress
  output logic          sums_done,
  output logic          busy
);

  // --------------------------------------------------------------------------
  // copy at the burst end
  // --------------------------------------------------------------------------

  logic last;
  logic products_done;
  logic copy;

  always_ff @(posedge clk) begin
    if (vector_load) begin
      last <= vector_last;
    end
  end

  // The copy waits one cycle after the last products for the accumulators.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products_done <= 1'b0;
      copy          <= 1'b0;
    end else begin
      products_done <= phase_end & last;
      copy          <= products_done;
    end
  end

  // Each entry holds one baseline as {imaginary, real}.
  logic [29:0] buffer [36];

  always_ff @(posedge clk) begin
    if (copy) begin
      for (int b = 0; b < 36; b++) begin
        buffer[b] <= sums[30*b +: 30];
      end
    end
  end

  // --------------------------------------------------------------------------
  // word output
  // --------------------------------------------------------------------------

  logic        full;
  logic        move;
  logic [6:0]  next_word;
  logic [29:0] entry;
  logic [14:0] next_data;

  assign move      = full & (~sum_valid | sum_ready);
  assign next_word = sum_valid ? sum_word + 7'd1 : 7'd0;
  assign entry     = (next_word[6:1] < 6'd36) ? buffer[next_word[6:1]] : '0;
  assign next_data = next_word[0] ? entry[29:15] : entry[14:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full      <= 1'b0;
      sum_valid <= 1'b0;
      sum_data  <= 15'd0;
      sum_word  <= 7'd0;
    end else begin
      if (copy) begin
        full <= 1'b1;
      end else if (move && next_word == 7'd71) begin
        full <= 1'b0;
      end

      if (move) begin
        sum_valid <= 1'b1;
        sum_data  <= next_data;
        sum_word  <= next_word;
      end else if (sum_ready) begin
        sum_valid <= 1'b0;
      end
    end
  end

  assign sums_done = sum_valid & sum_ready & (sum_word == 7'd71);
  assign busy      = products_done | copy | full | sum_valid;

endmodule
