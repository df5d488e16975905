// ============================================================================
// xbf_skid.sv : skid buffer copy whose valid register lost its reset
// ============================================================================

module xbf_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             out_free;
  logic             spare_next;

  assign take     = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // occupancy
  always_comb begin
    spare_next = spare_valid;
    if (out_free) begin
      spare_next = 1'b0;
    end else if (take) begin
      spare_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      spare_valid <= spare_next;
      in_ready    <= ~spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_valid <= spare_valid | take;
    end
  end

  // data, qualified by the valid bits
  always_ff @(posedge clk) begin
    if (out_free && spare_valid) begin
      out_data <= spare_data;
    end else if (out_free && take) begin
      out_data <= in_data;
    end
    if (!out_free && take) begin
      spare_data <= in_data;
    end
  end

endmodule
