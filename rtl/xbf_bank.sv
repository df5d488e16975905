// ============================================================================
// xbf_bank.sv : visibility bank, read-modify-write and dump reads
// ============================================================================

module xbf_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // burst sums from the partition
  input  logic        sum_valid,
  output logic        sum_ready,
  input  logic [14:0] sum_data,
  input  logic [2:0]  sum_channel,
  input  logic [6:0]  sum_word,
  input  logic [1:0]  sum_tag,

  // visibilities to the dump unit
  output logic        out_valid,
  input  logic        out_take,
  output logic [2:0]  out_channel,
  output logic [5:0]  out_baseline,
  output logic [31:0] out_re,
  output logic [31:0] out_im
);

  localparam int         SKID_WIDTH = 30;
  localparam logic [6:0] LAST_WORD  = 7'd71;

  function automatic logic [8:0] word_address(input logic [2:0] channel, input logic [6:0] word);
    word_address = {channel, 6'd0} + {3'd0, channel, 3'd0} + {2'd0, word};
  endfunction

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  logic gated_clk;
  logic busy;

  xbf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (sum_valid | busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  logic                  head_valid;
  logic                  head_pop;
  logic [SKID_WIDTH-1:0] head;
  logic [1:0]            head_tag;
  logic                  head_last;
  logic [2:0]            head_channel;
  logic [8:0]            head_address;
  logic [14:0]           head_data;

  xbf_skid #(
    .WIDTH (SKID_WIDTH)
  ) u_skid (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (sum_valid),
    .in_ready  (sum_ready),
    .in_data   ({sum_tag, (sum_word == LAST_WORD), sum_channel, word_address(sum_channel, sum_word), sum_data}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head)
  );

  assign head_tag     = head[29:28];
  assign head_last    = head[27];
  assign head_channel = head[26:24];
  assign head_address = head[23:15];
  assign head_data    = head[14:0];

  // ==========================================================================
  // Port 1 schedule
  // ==========================================================================

  // A closed channel takes no sums until its dump has read every word, so
  // the dump never reads a word that port 0 writes in the same cycle.
  logic [5:0] pending;
  logic       head_pending;
  logic       rmw_read;

  always_comb begin
    head_pending = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (head_channel == 3'(k)) begin
        head_pending = pending[k];
      end
    end
  end

  assign head_pop = head_valid & ~head_pending;
  assign rmw_read = head_pop & ~head_tag[0];

  // dump reads in the cycles left free
  logic       close_valid;
  logic [2:0] close_channel;
  logic [6:0] dump_word;
  logic       imag_ahead;
  logic       dump_read;
  logic       dump_done;

  // The imaginary word is read only when the output register will be free
  // for it two cycles later: empty now, with no other imaginary word ahead.
  assign dump_read = close_valid & ~rmw_read & (~dump_word[0] | (~out_valid & ~imag_ahead));
  assign dump_done = dump_read & (dump_word == LAST_WORD);

  // ==========================================================================
  // Memory
  // ==========================================================================

  logic        p0_enable;
  logic [8:0]  p0_address;
  logic [31:0] p0_wdata;
  logic [8:0]  p1_address;
  logic [31:0] p1_rdata;

  assign p1_address = rmw_read ? head_address : word_address(close_channel, dump_word);

  xbf_bank_ram u_ram (
    .clk       (gated_clk),
    .p0_enable (p0_enable),
    .p0_write  (1'b1),
    .p0_mask   (4'hf),
    .p0_addr   (p0_address),
    .p0_wdata  (p0_wdata),
    .p0_rdata  (),
    .p1_enable (rmw_read | dump_read),
    .p1_addr   (p1_address),
    .p1_rdata  (p1_rdata)
  );

  // Read data is valid only in the second half of the cycle after the read,
  // so it is registered before any logic.
  logic [31:0] read_data;

  always_ff @(posedge gated_clk) begin
    read_data <= p1_rdata;
  end

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================

  logic [1:0]  rmw_valid;
  logic [8:0]  rmw_address [2];
  logic [14:0] rmw_data    [2];
  logic [1:0]  rmw_restart;
  logic [1:0]  rmw_close;
  logic [2:0]  rmw_channel [2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_valid <= 2'b00;
    end else begin
      rmw_valid <= {rmw_valid[0], head_pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    rmw_address[0] <= head_address;
    rmw_data[0]    <= head_data;
    rmw_restart[0] <= head_tag[0];
    rmw_close[0]   <= head_tag[1] & head_last;
    rmw_channel[0] <= head_channel;
    rmw_address[1] <= rmw_address[0];
    rmw_data[1]    <= rmw_data[0];
    rmw_restart[1] <= rmw_restart[0];
    rmw_close[1]   <= rmw_close[0];
    rmw_channel[1] <= rmw_channel[0];
  end

  // burst index 0 writes the sum, every other burst adds it
  logic        write_valid;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        write_close;
  logic [2:0]  write_channel;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rmw_valid[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    write_address <= rmw_address[1];
    write_data    <= (rmw_restart[1] ? 32'd0 : read_data) + {{17{rmw_data[1][14]}}, rmw_data[1]};
    write_close   <= rmw_close[1];
    write_channel <= rmw_channel[1];
  end

  // port 0 driven from registers
  assign p0_enable  = write_valid;
  assign p0_address = write_address;
  assign p0_wdata   = write_data;

  // ==========================================================================
  // Closed channels
  // ==========================================================================

  // pending from the last word's read until the dump has read the channel
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 6'd0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (head_pop && head_tag[1] && head_last && (head_channel == 3'(k))) begin
          pending[k] <= 1'b1;
        end else if (dump_done && (close_channel == 3'(k))) begin
          pending[k] <= 1'b0;
        end
      end
    end
  end

  // queued in close order once the last word is written
  xbf_fifo #(
    .WIDTH      (3),
    .ADDR_WIDTH (3)
  ) u_close_fifo (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .push       (write_valid & write_close),
    .push_data  (write_channel),
    .head_valid (close_valid),
    .pop        (dump_done),
    .head_data  (close_channel)
  );

  // ==========================================================================
  // Dump reads
  // ==========================================================================

  logic [1:0] dump_valid;
  logic [1:0] dump_imag;
  logic [5:0] dump_baseline [2];
  logic [2:0] dump_channel  [2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_word  <= 7'd0;
      dump_valid <= 2'b00;
    end else begin
      if (dump_done) begin
        dump_word <= 7'd0;
      end else if (dump_read) begin
        dump_word <= dump_word + 7'd1;
      end
      dump_valid <= {dump_valid[0], dump_read};
    end
  end

  assign imag_ahead = (dump_valid[0] & dump_imag[0]) | (dump_valid[1] & dump_imag[1]);

  always_ff @(posedge gated_clk) begin
    dump_imag[0]     <= dump_word[0];
    dump_baseline[0] <= dump_word[6:1];
    dump_channel[0]  <= close_channel;
    dump_imag[1]     <= dump_imag[0];
    dump_baseline[1] <= dump_baseline[0];
    dump_channel[1]  <= dump_channel[0];
  end

  // visibility assembly
  logic [31:0] real_part;

  always_ff @(posedge gated_clk) begin
    if (dump_valid[1] && !dump_imag[1]) begin
      real_part <= read_data;
    end
  end

  // output register
  logic out_load;

  assign out_load = dump_valid[1] & dump_imag[1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      out_channel  <= dump_channel[1];
      out_baseline <= dump_baseline[1];
      out_re       <= real_part;
      out_im       <= read_data;
    end
  end

  // ==========================================================================
  // Clock enable
  // ==========================================================================

  assign busy = ~sum_ready | head_valid | (|rmw_valid) | write_valid | close_valid | (|dump_valid) | out_valid;

  a_out_free : assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1)
    out_load |-> !out_valid);
  a_port_conflict : assert property (@(posedge gated_clk) disable iff (rst_n !== 1'b1)
    !(p0_enable && (rmw_read || dump_read) && (p0_address == p1_address)));

endmodule
