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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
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

  // Each unit serves PHASES baselines, one a cycle, and a group of units
  // shares one broadcast register. MAC_UNITS must divide 36 and leave at
  // least two baselines to a unit.
  localparam int PHASES      = 36 / MAC_UNITS;
  localparam int GROUP_UNITS = 6;
  localparam int GROUPS      = (MAC_UNITS + GROUP_UNITS - 1) / GROUP_UNITS;

  // The chains are stitched during layout.
  assign scan_out = 4'd0;

  // ==========================================================================
  // clock and reset
  // ==========================================================================

  logic gated_clk;
  logic clock_enable;
  logic rst_n_q;
  logic rst_local;
  logic busy;

  assign clock_enable = vec_valid | wgt_valid | ~rst_n | busy;

  xbf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    rst_n_q <= rst_n;
  end

  assign rst_local = test_mode ? rst_n : rst_n_q;

  // ==========================================================================
  // boundary register and burst tracking
  // ==========================================================================

  logic        bnd_valid;
  logic [63:0] bnd_data;
  logic [2:0]  bnd_channel;
  logic [5:0]  bnd_select;
  logic        bnd_first;
  logic        bnd_last;
  logic        spacing;
  logic        sums_done;

  xbf_part_input u_input (
    .clk          (gated_clk),
    .rst_n        (rst_local),
    .vec_valid    (vec_valid),
    .vec_ready    (vec_ready),
    .vec_data     (vec_data),
    .vec_channel  (vec_channel),
    .vec_first    (vec_first),
    .vec_tag      (vec_tag),
    .spacing      (spacing),
    .sums_done    (sums_done),
    .bnd_valid    (bnd_valid),
    .bnd_data     (bnd_data),
    .bnd_channel  (bnd_channel),
    .bnd_select   (bnd_select),
    .bnd_first    (bnd_first),
    .bnd_last     (bnd_last),
    .sums_channel (sum_channel),
    .sums_tag     (sum_tag)
  );

  // ==========================================================================
  // broadcast and multiply-accumulate units
  // ==========================================================================

  logic [63:0]       group_data       [GROUPS];
  logic [PHASES-1:0] group_phase      [GROUPS];
  logic              group_accumulate [GROUPS];
  logic              group_restart    [GROUPS];
  logic [1079:0]     sums;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    xbf_part_broadcast #(
      .PHASES (PHASES)
    ) u_broadcast (
      .clk          (gated_clk),
      .rst_n        (rst_local),
      .vector_valid (bnd_valid),
      .vector_data  (bnd_data),
      .vector_first (bnd_first),
      .data         (group_data[g]),
      .phase        (group_phase[g]),
      .accumulate   (group_accumulate[g]),
      .restart      (group_restart[g])
    );
  end

  for (genvar u = 0; u < MAC_UNITS; u++) begin : g_unit
    xbf_mac #(
      .PHASES (PHASES),
      .UNIT   (u)
    ) u_mac (
      .clk        (gated_clk),
      .data       (group_data[u / GROUP_UNITS]),
      .phase      (group_phase[u / GROUP_UNITS]),
      .accumulate (group_accumulate[u / GROUP_UNITS]),
      .restart    (group_restart[u / GROUP_UNITS]),
      .sums       (sums[30*PHASES*u +: 30*PHASES])
    );
  end

  // The next vector is held off until its boundary cycle falls on the last
  // phase of the previous one.
  always_comb begin
    spacing = (PHASES > 2) & bnd_valid;
    for (int k = 0; k < PHASES - 3; k++) begin
      spacing = spacing | group_phase[0][k];
    end
  end

  // ==========================================================================
  // dump buffer
  // ==========================================================================

  logic dump_busy;

  xbf_part_dump u_dump (
    .clk         (gated_clk),
    .rst_n       (rst_local),
    .vector_load (bnd_valid),
    .vector_last (bnd_last),
    .phase_end   (group_phase[0][PHASES-1]),
    .sums        (sums),
    .sum_valid   (sum_valid),
    .sum_ready   (sum_ready),
    .sum_data    (sum_data),
    .sum_word    (sum_word),
    .sums_done   (sums_done),
    .busy        (dump_busy)
  );

  // ==========================================================================
  // beam
  // ==========================================================================

  logic         weights_busy;
  logic [127:0] weights;

  xbf_part_weights u_weights (
    .clk          (gated_clk),
    .rst_n        (rst_local),
    .wgt_valid    (wgt_valid),
    .wgt_data     (wgt_data),
    .wgt_channel  (wgt_channel),
    .wgt_index    (wgt_index),
    .read_select  (bnd_select),
    .read_entry   (weights),
    .busy         (weights_busy)
  );

  // products stage
  logic         products_valid;
  logic [2:0]   products_channel;
  logic         products_first;
  logic [95:0]  product_re;
  logic [103:0] product_im;

  xbf_beam_products u_products (
    .clk        (gated_clk),
    .rst_n      (rst_local),
    .in_valid   (bnd_valid),
    .in_data    (bnd_data),
    .in_channel (bnd_channel),
    .in_first   (bnd_first),
    .weights    (weights),
    .valid      (products_valid),
    .channel    (products_channel),
    .first      (products_first),
    .product_re (product_re),
    .product_im (product_im)
  );

  // adder tree stage
  logic        tree_valid;
  logic [2:0]  tree_channel;
  logic        tree_first;
  logic [14:0] tree_re;
  logic [15:0] tree_im;

  xbf_beam_tree u_tree (
    .clk        (gated_clk),
    .rst_n      (rst_local),
    .in_valid   (products_valid),
    .in_channel (products_channel),
    .in_first   (products_first),
    .product_re (product_re),
    .product_im (product_im),
    .valid      (tree_valid),
    .channel    (tree_channel),
    .first      (tree_first),
    .sum_re     (tree_re),
    .sum_im     (tree_im)
  );

  // beam shift register
  // The shift is registered at the boundary so that the output stage starts
  // from a register and keeps most of its cycle for rounding and saturation.
  logic [3:0] beam_shift_q;

  always_ff @(posedge gated_clk or negedge rst_local) begin
    if (!rst_local) begin
      beam_shift_q <= 4'd0;
    end else begin
      beam_shift_q <= cfg_beam_shift;
    end
  end

  // output stage
  xbf_beam_output u_output (
    .clk          (gated_clk),
    .rst_n        (rst_local),
    .in_valid     (tree_valid),
    .in_channel   (tree_channel),
    .in_first     (tree_first),
    .sum_re       (tree_re),
    .sum_im       (tree_im),
    .shift        (beam_shift_q),
    .beam_valid   (beam_valid),
    .beam_data    (beam_data),
    .beam_channel (beam_channel),
    .beam_first   (beam_first)
  );

  // ==========================================================================
  // activity
  // ==========================================================================

  // A low vec_ready also keeps the clock running for the edge that raises it
  // after reset.
  assign busy = ~vec_ready
              | bnd_valid
              | (|group_phase[0])
              | group_accumulate[0]
              | dump_busy
              | weights_busy
              | products_valid
              | tree_valid
              | beam_valid;

endmodule
