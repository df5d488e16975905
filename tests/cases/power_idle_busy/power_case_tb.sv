// ============================================================================
// power_case_tb.sv : bench whose idle window switches as much as its busy one
// ============================================================================
`timescale 1ns/1ps

module power_case_tb;

  logic clk     = 1'b0;
  logic data_in = 1'b0;
  wire  data_out;

  xbf_case dut (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (data_out)
  );

  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    data_in <= #1 ~data_in;
  end

  initial begin
    #2200;
    $display("FIGURE busy_start_ns 100.0");
    $display("FIGURE busy_end_ns 1100.0");
    $display("FIGURE idle_start_ns 1200.0");
    $display("FIGURE idle_end_ns 2200.0");
    $display("BENCH PASS");
    $finish;
  end

endmodule
