// ============================================================================
// xbf_west.sv : input stream stage, routing, error counts, beam credits
// ============================================================================

module xbf_west #(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // input port
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [63:0] vec_data,
  input  logic [4:0]  vec_channel,
  input  logic        vec_first,

  // head vector to the two slices
  output logic        head_valid_even,
  output logic        head_valid_odd,
  output logic [63:0] head_data,
  output logic [2:0]  head_local,
  output logic        head_first,
  output logic        credit_ok,

  // slice outcomes
  input  logic        take_even,
  input  logic        take_odd,
  input  logic        transfer_even,
  input  logic        transfer_odd,
  input  logic        drop_even,
  input  logic        drop_odd,
  input  logic        abandon_even,
  input  logic        abandon_odd,

  // lane credit back from the merger
  input  logic        credit_return,

  // error counters
  output logic [15:0] err_drop,
  output logic [15:0] err_abandon
);

  localparam logic [4:0] FIRST_CHANNEL = 5'(12 * STREAM);
  localparam int         SKID_WIDTH    = 70;
  localparam logic [4:0] CREDITS       = 5'd16;

  // channel decode ahead of the skid buffer, the other stream's channels
  // wrapping to 20 and above
  logic [4:0] offset;
  logic       foreign;
  logic       odd;
  logic [2:0] local_channel;

  assign offset        = vec_channel - FIRST_CHANNEL;
  assign foreign       = (offset >= 5'd12);
  assign odd           = (offset >= 5'd6);
  assign local_channel = odd ? 3'(offset - 5'd6) : offset[2:0];

  // skid buffer
  logic                  head_valid;
  logic                  head_foreign;
  logic                  head_odd;
  logic                  pop;
  logic [SKID_WIDTH-1:0] head_word;

  xbf_skid #(
    .WIDTH (SKID_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (vec_valid),
    .in_ready  (vec_ready),
    .in_data   ({vec_first, foreign, odd, local_channel, vec_data}),
    .out_valid (head_valid),
    .out_ready (pop),
    .out_data  (head_word)
  );

  assign head_first   = head_word[69];
  assign head_foreign = head_word[68];
  assign head_odd     = head_word[67];
  assign head_local   = head_word[66:64];
  assign head_data    = head_word[63:0];

  // routing
  logic drop_foreign;

  assign head_valid_even = head_valid & ~head_foreign & ~head_odd;
  assign head_valid_odd  = head_valid & ~head_foreign & head_odd;
  assign drop_foreign    = head_valid & head_foreign;
  assign pop             = drop_foreign | take_even | take_odd;

  // error counters, saturating
  logic drop_event;
  logic abandon_event;

  assign drop_event    = drop_foreign | drop_even | drop_odd;
  assign abandon_event = abandon_even | abandon_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_drop    <= 16'd0;
      err_abandon <= 16'd0;
    end else begin
      if (drop_event && (err_drop != 16'hffff)) begin
        err_drop <= err_drop + 16'd1;
      end
      if (abandon_event && (err_abandon != 16'hffff)) begin
        err_abandon <= err_abandon + 16'd1;
      end
    end
  end

  // beam credits
  logic [4:0] credits;
  logic       transfer;

  assign transfer  = transfer_even | transfer_odd;
  assign credit_ok = (credits != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else if (transfer && !credit_return) begin
      credits <= credits - 5'd1;
    end else if (credit_return && !transfer) begin
      credits <= credits + 5'd1;
    end
  end

  a_credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credits <= CREDITS);

endmodule
