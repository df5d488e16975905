// ============================================================================
// xbf_slice.sv : distributor slice, burst tracking and drop rules
// ============================================================================

module xbf_slice #(
  parameter int PARTITION = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // head vector of the stream
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic [2:0]  head_local,
  input  logic        head_first,
  input  logic        credit_ok,

  // outcome for the stream
  output logic        take,
  output logic        transfer,
  output logic        drop,
  output logic        abandon,

  // partition vector pins
  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [63:0] vec_data,
  output logic [2:0]  vec_channel,
  output logic        vec_first,
  output logic [1:0]  vec_tag,

  // integration framing and swaps
  input  logic [5:0]  swap_due,
  input  logic [15:0] int_length_last,
  input  logic        restart_req,
  output logic        restart_ack,
  output logic        burst_done,
  output logic [4:0]  burst_channel,
  output logic        burst_index0,
  output logic        burst_close
);

  localparam logic [4:0] FIRST_CHANNEL = 5'(6 * PARTITION);

  // open burst
  logic       open_valid;
  logic [2:0] open_channel;
  logic [5:0] open_count;
  logic [1:0] open_tag;

  // burst index of each channel
  logic [15:0] burst_index [6];
  logic [5:0]  armed;

  // state of the head's channel
  logic [15:0] head_index;
  logic        hold;

  always_comb begin
    head_index = 16'd0;
    hold       = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (head_local == 3'(k)) begin
        head_index = burst_index[k];
        hold       = armed[k] & swap_due[k];
      end
    end
  end

  // drop and hold rules
  logic continues;
  logic restart_now;
  logic burst_end;

  assign continues   = open_valid & (head_local == open_channel);
  assign restart_now = restart_req & ~open_valid;

  assign vec_valid   = head_valid & credit_ok & (head_first ? ~hold : continues);
  assign transfer    = vec_valid & vec_ready;
  assign drop        = head_valid & ~head_first & ~continues;
  assign take        = transfer | drop;
  assign abandon     = transfer & head_first & open_valid;
  assign burst_end   = transfer & ~head_first & (open_count == 6'd63);
  assign restart_ack = restart_now;

  // partition pins
  assign vec_data    = head_data;
  assign vec_channel = head_local;
  assign vec_first   = head_first;

  // A restart taken in this cycle clears the counters first, so a burst
  // starting in the same cycle is already index 0.
  assign vec_tag[0]  = restart_now | (head_index == 16'd0);
  assign vec_tag[1]  = ~restart_now & (head_index >= int_length_last);

  // burst tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid   <= 1'b0;
      open_channel <= 3'd0;
      open_count   <= 6'd0;
      open_tag     <= 2'b00;
    end else if (transfer && head_first) begin
      open_valid   <= 1'b1;
      open_channel <= head_local;
      open_count   <= 6'd1;
      open_tag     <= vec_tag;
    end else if (transfer) begin
      open_valid   <= ~burst_end;
      open_count   <= open_count + 6'd1;
    end
  end

  // burst counters and hold arming, the head's channel being the open one
  // at a burst end
  logic [15:0] next_index;

  assign next_index = open_tag[1] ? 16'd0 : head_index + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        burst_index[k] <= 16'd0;
      end
      armed <= 6'd0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (restart_now) begin
          burst_index[k] <= 16'd0;
        end else if (burst_end && (open_channel == 3'(k))) begin
          burst_index[k] <= next_index;
        end
        if (!swap_due[k]) begin
          armed[k] <= 1'b0;
        end else if (burst_end && (open_channel == 3'(k)) && open_tag[0]) begin
          armed[k] <= 1'b1;
        end
      end
    end
  end

  // burst completion event, one cycle after the last transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_done    <= 1'b0;
      burst_channel <= 5'd0;
      burst_index0  <= 1'b0;
      burst_close   <= 1'b0;
    end else begin
      burst_done <= burst_end;
      if (burst_end) begin
        burst_channel <= FIRST_CHANNEL + 5'(open_channel);
        burst_index0  <= open_tag[0];
        burst_close   <= open_tag[1];
      end
    end
  end

endmodule
