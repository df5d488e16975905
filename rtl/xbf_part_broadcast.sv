// ============================================================================
// xbf_part_broadcast.sv : broadcast register for one group of units
// ============================================================================

module xbf_part_broadcast #(
  parameter int PHASES = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  // boundary register
  input  logic              vector_valid,
  input  logic [63:0]       vector_data,
  input  logic              vector_first,

  // to the units
  output logic [63:0]       data,
  output logic [PHASES-1:0] phase,
  output logic              accumulate,
  output logic              restart
);

  logic first;

  // vector copy
  always_ff @(posedge clk) begin
    if (vector_valid) begin
      data  <= vector_data;
      first <= vector_first;
    end
  end

  // phase sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= '0;
      accumulate <= 1'b0;
    end else begin
      phase      <= (phase << 1) | PHASES'(vector_valid);
      accumulate <= |phase;
    end
  end

  // The accumulators work one cycle behind the products, when the copy may
  // already hold the next vector, so the burst start follows them.
  always_ff @(posedge clk) begin
    restart <= first;
  end

endmodule
