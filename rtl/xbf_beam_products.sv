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

  // The real part lies within -2040 to 2040 and fits 12 bits. The imaginary
  // part reaches 2048 with both weight parts and both sample parts at their
  // minimum, so it keeps 13.
  logic [95:0]  next_re;
  logic [103:0] next_im;

  for (genvar s = 0; s < 8; s++) begin : g_station
    logic signed [3:0]  x_re;
    logic signed [3:0]  x_im;
    logic signed [7:0]  w_re;
    logic signed [7:0]  w_im;
    logic signed [11:0] p_re;
    logic signed [12:0] p_im;

    assign x_re = in_data[8*s +: 4];
    assign x_im = in_data[8*s+4 +: 4];
    assign w_re = weights[16*s +: 8];
    assign w_im = weights[16*s+8 +: 8];

    assign p_re = w_re * x_re - w_im * x_im;
    assign p_im = w_re * x_im + w_im * x_re;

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
