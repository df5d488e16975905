// ============================================================================
// xbf_reset.sv : reset synchronizers and partition reset registers
// ============================================================================

module xbf_reset (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       axi_int_rst_n,
  output logic [3:0] part_rst_n
);

  // domain resets
  xbf_reset_sync u_core_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  xbf_reset_sync u_axi_sync (
    .clk       (axi_clk),
    .test_mode (test_mode),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_int_rst_n)
  );

  // partition resets
  // One register a partition, so that each sits beside its own partition's
  // reset pin. They carry no reset of their own and follow core_rst_n.
  logic [3:0] part_rst_q;

  always_ff @(posedge clk) begin
    part_rst_q <= {4{core_rst_n}};
  end

  assign part_rst_n = test_mode ? {4{rst_n}} : part_rst_q;

endmodule
