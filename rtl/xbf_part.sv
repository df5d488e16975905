// ============================================================================
// xbf_part.sv : correlator and beam partition, six channels
// ============================================================================

module xbf_part #(
  parameter int MAC_UNITS = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // vectors
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [63:0] vec_data,
  input  logic [2:0]  vec_channel,
  input  logic        vec_first,
  input  logic [1:0]  vec_tag,

  // weight loads
  input  logic        wgt_valid,
  input  logic [31:0] wgt_data,
  input  logic [2:0]  wgt_channel,
  input  logic [1:0]  wgt_index,

  // burst sums
  output logic        sum_valid,
  input  logic        sum_ready,
  output logic [14:0] sum_data,
  output logic [2:0]  sum_channel,
  output logic [6:0]  sum_word,
  output logic [1:0]  sum_tag,

  // beam samples
  output logic        beam_valid,
  output logic [15:0] beam_data,
  output logic [2:0]  beam_channel,
  output logic        beam_first,

  // configuration
  input  logic [3:0]  cfg_beam_shift
);

endmodule
