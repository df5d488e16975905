// ============================================================================
// xbf_sync.sv : two-stage synchronizer for one bit
// ============================================================================

module xbf_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], data_in};
    end
  end

  assign data_out = stages[1];

endmodule
