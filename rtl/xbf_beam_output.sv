// ============================================================================
// xbf_beam_output.sv : beam output stage, scaling to 8-bit parts
// ============================================================================

module xbf_beam_output (
  input  logic        clk,
  input  logic        rst_n,

  // beam sum
  input  logic        in_valid,
  input  logic [2:0]  in_channel,
  input  logic        in_first,
  input  logic [14:0] sum_re,
  input  logic [15:0] sum_im,
  input  logic [3:0]  shift,

  // beam sample
  output logic        beam_valid,
  output logic [15:0] beam_data,
  output logic [2:0]  beam_channel,
  output logic        beam_first
);

  // --------------------------------------------------------------------------
  // truncation
  // --------------------------------------------------------------------------

  // Bits shift+7 to shift of each part are kept, so higher bits wrap and
  // lower bits are dropped.
  logic [15:0] extended_re;
  logic [7:0]  sample_re;
  logic [7:0]  sample_im;

  assign extended_re = {sum_re[14], sum_re};
  assign sample_re   = 8'(extended_re >> shift);
  assign sample_im   = 8'(sum_im >> shift);

  // --------------------------------------------------------------------------
  // output register
  // --------------------------------------------------------------------------

  // The fields of a cycle without a sample are zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid   <= 1'b0;
      beam_data    <= 16'd0;
      beam_channel <= 3'd0;
      beam_first   <= 1'b0;
    end else begin
      beam_valid   <= in_valid;
      beam_data    <= in_valid ? {sample_im, sample_re} : 16'd0;
      beam_channel <= in_valid ? in_channel : 3'd0;
      beam_first   <= in_valid & in_first;
    end
  end

endmodule
