// ============================================================================
// xbf_reset_sync.sv : reset synchronizer, both edges timed
// ============================================================================

module xbf_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Assertion is synchronized as well as release, so that every internal
  // reset changes on a timed clock edge. test_mode passes the port through
  // for scan.
  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_in_n};
  end

  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
