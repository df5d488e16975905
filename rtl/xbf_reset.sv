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

endmodule
