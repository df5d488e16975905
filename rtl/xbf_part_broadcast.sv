// ============================================================================
// xbf_part_broadcast.sv : broadcast register for one group of units
// ============================================================================

module xbf_part_broadcast #(
  parameter int PHASES = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  // boundary register
  input  logic              load,
  input  logic [63:0]       load_data,
  input  logic              load_first,

  // to the units
  output logic [63:0]       data,
  output logic              first,
  output logic [PHASES-1:0] phase
);

  // vector copy
  always_ff @(posedge clk) begin
    if (load) begin
      data  <= load_data;
      first <= load_first;
    end
  end

  // phase sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= (phase << 1) | PHASES'(load);
    end
  end

endmodule
