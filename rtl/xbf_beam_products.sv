// ============================================================================
// xbf_beam_products.sv : beam products stage, weight times station
// ============================================================================

module xbf_beam_products (
  input  logic         clk,
  input  logic         rst_n,

  // boundary register
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic [2:0]   in_channel,
  input  logic         in_first,
  input  logic [127:0] weights,

  // products, station s in re[12s+11:12s] and im[13s+12:13s]
  output logic         valid,
  output logic [2:0]   channel,
  output logic         first,
  output logic [95:0]  product_re,
  output logic [103:0] product_im
);

  // --------------------------------------------------------------------------
  // complex products
  // --------------------------------------------------------------------------

  // Each 4-bit sample part is recoded into two radix-4 digits, so every
  // product takes two rows of -2w to 2w. The digits come from the boundary
  // register alone and are ready before the weights leave the cache read,
  // which is the late input here. A row is inverted for a negative digit,
  // and the missing ones are added as a small correction term.
  //
  // The real part lies within -2040 to 2040 and fits 12 bits. The imaginary
  // part reaches 2048 with both weight parts and both sample parts at their
  // minimum, so it keeps 13.
  logic [95:0]  next_re;
  logic [103:0] next_im;

  // digits {negative, double, single} of the high and the low half
  function automatic logic [5:0] recode(input logic [3:0] sample);
    logic [2:0] low;
    logic [2:0] high;

    low    = {sample[1:0], 1'b0};
    high   = sample[3:1];
    recode = {high[2],
              (high == 3'b100) | (high == 3'b011),
              high[1] ^ high[0],
              low[2],
              (low == 3'b100) | (low == 3'b011),
              low[1] ^ low[0]};
  endfunction

  // weight times one digit, inverted when negative
  function automatic logic [9:0] row(input logic [7:0] weight,
                                     input logic [1:0] select,
                                     input logic       negate);
    logic [9:0] magnitude;

    magnitude = '0;
    if (select[1]) begin
      magnitude = {weight[7], weight, 1'b0};
    end
    if (select[0]) begin
      magnitude = {{2{weight[7]}}, weight};
    end
    row = magnitude ^ {10{negate}};
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_station
    logic [5:0]         digits_re;
    logic [5:0]         digits_im;
    logic [7:0]         w_re;
    logic [7:0]         w_im;
    logic [3:0]         negate_re;
    logic [3:0]         negate_im;
    logic signed [9:0]  row_re [4];
    logic signed [9:0]  row_im [4];
    logic [3:0]         correct_re;
    logic [3:0]         correct_im;
    logic signed [11:0] p_re;
    logic signed [12:0] p_im;

    assign digits_re = recode(in_data[8*s +: 4]);
    assign digits_im = recode(in_data[8*s+4 +: 4]);
    assign w_re      = weights[16*s +: 8];
    assign w_im      = weights[16*s+8 +: 8];

    // real, w_re * x_re - w_im * x_im, rows 0 and 1 low digits
    assign negate_re = {~digits_im[5], digits_re[5], ~digits_im[2], digits_re[2]};
    assign row_re[0] = row(w_re, digits_re[1:0], negate_re[0]);
    assign row_re[1] = row(w_im, digits_im[1:0], negate_re[1]);
    assign row_re[2] = row(w_re, digits_re[4:3], negate_re[2]);
    assign row_re[3] = row(w_im, digits_im[4:3], negate_re[3]);

    // imaginary, w_re * x_im + w_im * x_re
    assign negate_im = {digits_re[5], digits_im[5], digits_re[2], digits_im[2]};
    assign row_im[0] = row(w_re, digits_im[1:0], negate_im[0]);
    assign row_im[1] = row(w_im, digits_re[1:0], negate_im[1]);
    assign row_im[2] = row(w_re, digits_im[4:3], negate_im[2]);
    assign row_im[3] = row(w_im, digits_re[4:3], negate_im[3]);

    // sums of the missing ones, weight 4 for the high digits
    assign correct_re = {negate_re[3] & negate_re[2], negate_re[3] ^ negate_re[2],
                         negate_re[1] & negate_re[0], negate_re[1] ^ negate_re[0]};
    assign correct_im = {negate_im[3] & negate_im[2], negate_im[3] ^ negate_im[2],
                         negate_im[1] & negate_im[0], negate_im[1] ^ negate_im[0]};

    assign p_re = 12'(row_re[0]) + 12'(row_re[1])
                + (12'(row_re[2]) << 2) + (12'(row_re[3]) << 2)
                + 12'(correct_re);
    assign p_im = 13'(row_im[0]) + 13'(row_im[1])
                + (13'(row_im[2]) << 2) + (13'(row_im[3]) << 2)
                + 13'(correct_im);

    assign next_re[12*s +: 12] = p_re;
    assign next_im[13*s +: 13] = p_im;
  end

  // --------------------------------------------------------------------------
  // stage register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    channel    <= in_channel;
    first      <= in_first;
    product_re <= next_re;
    product_im <= next_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

endmodule
