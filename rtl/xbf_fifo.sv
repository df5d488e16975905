// ============================================================================
// xbf_fifo.sv : synchronous register FIFO, head visible
// ============================================================================

module xbf_fifo #(
  parameter int WIDTH      = 8,
  parameter int ADDR_WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0]    slots [DEPTH];
  logic [ADDR_WIDTH:0] write_pointer;
  logic [ADDR_WIDTH:0] read_pointer;

  assign head_valid = (write_pointer != read_pointer);
  assign head_data  = slots[read_pointer[ADDR_WIDTH-1:0]];

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer[ADDR_WIDTH-1:0]] <= push_data;
    end
  end

  // usage checks
  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> (write_pointer - read_pointer) != DEPTH[ADDR_WIDTH:0] || pop);
  a_no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> head_valid);

endmodule
