// ============================================================================
// xbf_beam_tree.sv : beam adder tree stage over eight stations
// ============================================================================

module xbf_beam_tree (
  input  logic         clk,
  input  logic         rst_n,

  // products
  input  logic         in_valid,
  input  logic [2:0]   in_channel,
  input  logic         in_first,
  input  logic [95:0]  product_re,
  input  logic [103:0] product_im,

  // beam sum
  output logic         valid,
  output logic [2:0]   channel,
  output logic         first,
  output logic [14:0]  sum_re,
  output logic [15:0]  sum_im
);

  // --------------------------------------------------------------------------
  // adder tree
  // --------------------------------------------------------------------------

  // Eight real products stay within -16320 to 16320, so the real sum keeps
  // 15 bits and its 16-bit form is the sign extension. The imaginary sum
  // reaches 16384 and keeps 16.
  logic signed [14:0] next_re;
  logic signed [15:0] next_im;

  always_comb begin
    next_re = '0;
    next_im = '0;
    for (int s = 0; s < 8; s++) begin
      next_re = next_re + 15'(signed'(product_re[12*s +: 12]));
      next_im = next_im + 16'(signed'(product_im[13*s +: 13]));
    end
  end

  // --------------------------------------------------------------------------
  // stage register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    channel <= in_channel;
    first   <= in_first;
    sum_re  <= next_re;
    sum_im  <= next_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

endmodule
