// ============================================================================
// xbf_dump.sv : visibility dump port, bank arbiter and snoop
// ============================================================================

module xbf_dump (
  input  logic         clk,
  input  logic         rst_n,

  // bank output buffers, bank p in slot p
  input  logic [3:0]   bank_valid,
  output logic [3:0]   bank_take,
  input  logic [11:0]  bank_channel,
  input  logic [23:0]  bank_baseline,
  input  logic [127:0] bank_re,
  input  logic [127:0] bank_im,

  // snoop for the updater
  output logic         snoop_valid,
  input  logic         snoop_ready,
  output logic [4:0]   snoop_channel,
  output logic [5:0]   snoop_baseline,
  output logic [31:0]  snoop_re,
  output logic [31:0]  snoop_im,

  // dump port
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [63:0]  dump_data,
  output logic [4:0]   dump_channel,
  output logic [5:0]   dump_baseline,
  output logic         dump_last
);

  localparam logic [5:0] LAST_BASELINE = 6'd35;

  // round robin from the bank after the last one served
  logic [1:0] next_bank;
  logic [1:0] bank;
  logic       found;

  always_comb begin
    bank  = next_bank;
    found = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      if (!found && bank_valid[2'(next_bank + 2'(offset))]) begin
        bank  = 2'(next_bank + 2'(offset));
        found = 1'b1;
      end
    end
  end

  // A visibility leaves the bank only when the updater can take it too.
  logic room;

  assign room        = ~dump_valid | dump_ready;
  assign snoop_valid = found & room & snoop_ready;
  assign bank_take   = snoop_valid ? (4'b0001 << bank) : 4'b0000;

  assign snoop_channel  = 5'(6 * bank) + 5'(bank_channel[3*bank +: 3]);
  assign snoop_baseline = bank_baseline[6*bank +: 6];
  assign snoop_re       = bank_re[32*bank +: 32];
  assign snoop_im       = bank_im[32*bank +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank <= 2'd0;
    end else if (snoop_valid) begin
      next_bank <= bank + 2'd1;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid    <= 1'b0;
      dump_data     <= 64'd0;
      dump_channel  <= 5'd0;
      dump_baseline <= 6'd0;
      dump_last     <= 1'b0;
    end else if (snoop_valid) begin
      dump_valid    <= 1'b1;
      dump_data     <= {snoop_im, snoop_re};
      dump_channel  <= snoop_channel;
      dump_baseline <= snoop_baseline;
      dump_last     <= (snoop_baseline == LAST_BASELINE);
    end else if (dump_ready) begin
      dump_valid    <= 1'b0;
    end
  end

endmodule
