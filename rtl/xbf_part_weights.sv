// ============================================================================
// xbf_part_weights.sv : beam weight cache of the six channels
// ============================================================================

module xbf_part_weights (
  input  logic         clk,
  input  logic         rst_n,

  // weight loads
  input  logic         wgt_valid,
  input  logic [31:0]  wgt_data,
  input  logic [2:0]   wgt_channel,
  input  logic [1:0]   wgt_index,

  // entry of one channel, station s in bits 16s+15:16s
  input  logic [5:0]   read_select,
  output logic [127:0] read_entry,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // load register
  // --------------------------------------------------------------------------

  logic        load_valid;
  logic [31:0] load_data;
  logic [2:0]  load_channel;
  logic [1:0]  load_index;

  always_ff @(posedge clk) begin
    load_data    <= wgt_data;
    load_channel <= wgt_channel;
    load_index   <= wgt_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= wgt_valid;
    end
  end

  // --------------------------------------------------------------------------
  // cache
  // --------------------------------------------------------------------------

  logic [127:0] cache [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 6; c++) begin
        cache[c] <= '0;
      end
    end else if (load_valid) begin
      for (int c = 0; c < 6; c++) begin
        for (int i = 0; i < 4; i++) begin
          if (load_channel == 3'(c) && load_index == 2'(i)) begin
            cache[c][32*i +: 32] <= load_data;
          end
        end
      end
    end
  end

  always_comb begin
    read_entry = '0;
    for (int c = 0; c < 6; c++) begin
      read_entry = read_entry | (cache[c] & {128{read_select[c]}});
    end
  end

  assign busy = load_valid;

endmodule
