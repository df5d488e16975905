// ============================================================================
// xbf_mac.sv : complex multiply-accumulate unit for a few baselines
// ============================================================================

module xbf_mac #(
  parameter int PHASES = 2,
  parameter int UNIT   = 0
) (
  input  logic                   clk,

  // broadcast vector
  input  logic [63:0]            data,
  input  logic [PHASES-1:0]      phase,
  input  logic                   accumulate,
  input  logic                   restart,

  // burst sums, {imaginary, real} for each phase
  output logic [30*PHASES-1:0]   sums
);

  // --------------------------------------------------------------------------
  // baseline stations
  // --------------------------------------------------------------------------

  function automatic int station_i(input int baseline);
    int start;

    station_i = 0;
    start     = 0;
    for (int i = 0; i < 8; i++) begin
      if (baseline >= start && baseline < start + 8 - i) begin
        station_i = i;
      end
      start = start + 8 - i;
    end
  endfunction

  function automatic int station_j(input int baseline);
    int i;

    i         = station_i(baseline);
    station_j = i + baseline - (8 * i - i * (i - 1) / 2);
  endfunction

  // --------------------------------------------------------------------------
  // operand selection
  // --------------------------------------------------------------------------

  logic [7:0] operand_a [PHASES];
  logic [7:0] operand_b [PHASES];

  for (genvar k = 0; k < PHASES; k++) begin : g_operand
    localparam int BASELINE = UNIT * PHASES + k;

    assign operand_a[k] = data[8*station_i(BASELINE) +: 8];
    assign operand_b[k] = data[8*station_j(BASELINE) +: 8];
  end

  logic [7:0] station_a;
  logic [7:0] station_b;

  always_comb begin
    station_a = operand_a[PHASES-1];
    station_b = operand_b[PHASES-1];
    for (int k = PHASES - 2; k >= 0; k--) begin
      if (phase[k]) begin
        station_a = operand_a[k];
        station_b = operand_b[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // complex product a * conj(b)
  // --------------------------------------------------------------------------

  logic signed [3:0] a_re;
  logic signed [3:0] a_im;
  logic signed [3:0] b_re;
  logic signed [3:0] b_im;
  logic signed [8:0] next_re;
  logic signed [8:0] next_im;
  logic signed [8:0] product_re;
  logic signed [8:0] product_im;

  assign a_re = station_a[3:0];
  assign a_im = station_a[7:4];
  assign b_re = station_b[3:0];
  assign b_im = station_b[7:4];

  assign next_re = a_re * b_re + a_im * b_im;
  assign next_im = a_im * b_re - a_re * b_im;

  // The product register splits the multiplier from the accumulator adder.
  always_ff @(posedge clk) begin
    product_re <= next_re;
    product_im <= next_im;
  end

  // --------------------------------------------------------------------------
  // accumulators
  // --------------------------------------------------------------------------

  // The accumulators rotate by one place in every phase, so the adder always
  // works on place 0 and the sums are back in baseline order after the last
  // phase of a vector.
  logic signed [14:0] acc_re [PHASES];
  logic signed [14:0] acc_im [PHASES];
  logic signed [14:0] head_re;
  logic signed [14:0] head_im;

  assign head_re = restart ? 15'sd0 : acc_re[0];
  assign head_im = restart ? 15'sd0 : acc_im[0];

  always_ff @(posedge clk) begin
    if (accumulate) begin
      for (int k = 0; k < PHASES - 1; k++) begin
        acc_re[k] <= acc_re[k+1];
        acc_im[k] <= acc_im[k+1];
      end
      acc_re[PHASES-1] <= head_re + 15'(product_re);
      acc_im[PHASES-1] <= head_im + 15'(product_im);
    end
  end

  for (genvar k = 0; k < PHASES; k++) begin : g_sums
    assign sums[30*k +: 30] = {acc_im[k], acc_re[k]};
  end

endmodule
