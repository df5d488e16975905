// ============================================================================
// xbf_part_input.sv : partition boundary register and burst tracking
// ============================================================================

module xbf_part_input (
  input  logic        clk,
  input  logic        rst_n,

  // vectors
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [63:0] vec_data,
  input  logic [2:0]  vec_channel,
  input  logic        vec_first,
  input  logic [1:0]  vec_tag,

  // vector spacing and dump progress
  input  logic        spacing,
  input  logic        sums_done,

  // boundary register
  output logic        bnd_valid,
  output logic [63:0] bnd_data,
  output logic [2:0]  bnd_channel,
  output logic [5:0]  bnd_select,
  output logic        bnd_first,
  output logic        bnd_last,

  // completed burst
  output logic [2:0]  sums_channel,
  output logic [1:0]  sums_tag
);

  logic       accept;
  logic       transfer;
  logic       burst_end;
  logic [5:0] burst_count;
  logic [1:0] burst_tag;
  logic       sums_pending;
  logic       dump_full;

  assign transfer  = vec_valid & accept;
  assign burst_end = ~vec_first & (burst_count == 6'd63);

  // --------------------------------------------------------------------------
  // boundary register
  // --------------------------------------------------------------------------

  // The data load follows the ready state, not the transfer, so that the
  // late vec_valid drives no wide enable, and bnd_valid qualifies the
  // contents. The channel is also held one-hot, which selects the weights
  // without a decoder.
  always_ff @(posedge clk) begin
    if (accept) begin
      bnd_data    <= vec_data;
      bnd_channel <= vec_channel;
      bnd_first   <= vec_first;
      bnd_last    <= burst_end;
      for (int c = 0; c < 6; c++) begin
        bnd_select[c] <= (vec_channel == 3'(c));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bnd_valid <= 1'b0;
    end else begin
      bnd_valid <= transfer;
    end
  end

  // --------------------------------------------------------------------------
  // burst tracking
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= 6'd0;
      burst_tag   <= 2'd0;
    end else if (transfer) begin
      if (vec_first) begin
        burst_count <= 6'd1;
        burst_tag   <= vec_tag;
      end else begin
        burst_count <= burst_count + 6'd1;
      end
    end
  end

  // completed burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_pending <= 1'b0;
      sums_channel <= 3'd0;
      sums_tag     <= 2'd0;
    end else if (transfer && burst_end) begin
      sums_pending <= 1'b1;
      sums_channel <= vec_channel;
      sums_tag     <= burst_tag;
    end else if (sums_done) begin
      sums_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // ready
  // --------------------------------------------------------------------------

  assign dump_full = (burst_count == 6'd63) & sums_pending & ~sums_done;

  // Two equal registers hold the ready state: vec_ready drives only the
  // port, whose budget leaves about 2 ns after the clock, and accept drives
  // the wide load enable.
  logic ready_next;

  assign ready_next = ~transfer & ~spacing & ~dump_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_ready <= 1'b0;
      accept    <= 1'b0;
    end else begin
      vec_ready <= ready_next;
      accept    <= ready_next;
    end
  end

endmodule
