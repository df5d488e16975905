// ============================================================================
// bench_axi_phase.sv : drive and sample points of a read after a clk wait
// ============================================================================
`timescale 1ns/1ps

module bench_axi_phase;

  logic clk     = 1'b0;
  logic axi_clk = 1'b0;
  logic arvalid = 1'b0;
  logic rready  = 1'b0;
  logic arready = 1'b1;
  logic held    = 1'b0;
  logic rvalid  = 1'b0;
  realtime edge_time;
  realtime offset;

  // clocks from one process
  initial forever begin
    #5 clk = 1'b1;
    axi_clk = ~axi_clk;
    #5 clk = 1'b0;
  end

  // read slave, arready registered
  always_ff @(posedge axi_clk) begin
    if (arvalid & arready) held <= 1'b1;
    else if (rvalid & rready) held <= 1'b0;
    if (rvalid & rready) rvalid <= 1'b0;
    else if (held) rvalid <= 1'b1;
    arready <= ~((arvalid & arready) | (held & ~(rvalid & rready)));
  end

  // master timing points
  task automatic drive_point();
    @(posedge axi_clk);
    #0.1;
  endtask

  task automatic sample_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  // read started at once, as after a reset
  task automatic read_now(output bit accepted);
    accepted = 1'b0;
    arvalid  = 1'b1;
    for (int step = 0; step < 16; step++) begin
      sample_point();
      if (arready) begin
        accepted = 1'b1;
        break;
      end
      drive_point();
    end
    arvalid = 1'b0;
  endtask

  initial begin
    bit accepted;

    repeat (4) drive_point();
    @(posedge axi_clk);
    edge_time = $realtime;
    @(posedge clk);
    offset = $realtime - edge_time;
    #0.1;
    $display("bench_axi_phase: clk edge after the axi_clk edge at offset %0.1f ns, axi_clk %b at the read start",
             offset, axi_clk);

    read_now(accepted);
    if (accepted) begin
      $display("bench_axi_phase: read accepted at %0.1f ns", $realtime);
    end else begin
      $display("bench_axi_phase: read lost, arready not seen in 16 axi_clk cycles, slave holds the address: %b", held);
    end
    $finish;
  end

endmodule
