// ============================================================================
// xbf_merger.sv : merger returning credits at the spare fill
// ============================================================================

module xbf_merger (
  input  logic        clk,
  input  logic [1:0]  lane_rst_n,
  input  logic        scan_en,

  // partition beam pins, partition p in slot p
  input  logic [3:0]  part_valid,
  input  logic [63:0] part_data,
  input  logic [11:0] part_channel,
  input  logic [3:0]  part_first,

  // beam port
  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [31:0] beam_data,
  output logic [1:0]  beam_lane_valid,
  output logic [9:0]  beam_channel,
  output logic [1:0]  beam_first,

  // one credit a lane sample that leaves
  output logic [1:0]  credit_return
);

  localparam int SAMPLE_WIDTH = 21;

  logic                    beat_ready;
  logic                    port_free;
  logic                    skid_valid;
  logic [1:0]              lane_valid_next;
  logic [1:0]              skid_lane_valid;
  logic [SAMPLE_WIDTH-1:0] sample  [2];
  logic [4:0]              channel [2];

  // The beat is formed whenever the skid register is empty, so beam_ready
  // reaches only the port register, skid_valid and the credits, not the
  // lane buffers.
  assign beat_ready = ~skid_valid;
  assign port_free  = ~beam_valid | beam_ready;

  // port and skid clocks
  // The port register's clock runs when a held beat is taken or a beat
  // arrives at an empty port, and the skid register's when a beat is
  // formed while the port is stalled. beam_ready then reaches two gate
  // enables in place of the registers' load multiplexers.
  logic port_load;
  logic skid_load;
  logic port_clk;
  logic skid_clk;

  assign port_load = beam_valid ? beam_ready : |lane_valid_next;
  assign skid_load = beat_ready & beam_valid & ~beam_ready;

  xbf_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  xbf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  for (genvar l = 0; l < 2; l++) begin : lane

    // arriving sample, at most one of the lane's two partitions a cycle
    logic                    arrive_valid;
    logic                    arrive_odd;
    logic [3:0]              arrive_channel;
    logic [SAMPLE_WIDTH-1:0] arrive;

    // The lane's channel (0 to 11) is stored in place of the odd bit and the
    // partition's channel, so that no adder follows the slot read.
    assign arrive_valid   = part_valid[2*l] | part_valid[2*l+1];
    assign arrive_odd     = part_valid[2*l+1];
    assign arrive_channel = arrive_odd ? 4'd6 + 4'(part_channel[6*l+5 -: 3]) : 4'(part_channel[6*l+2 -: 3]);
    assign arrive         = arrive_odd ?
                            {part_first[2*l+1], arrive_channel, part_data[32*l+31 -: 16]} :
                            {part_first[2*l],   arrive_channel, part_data[32*l+15 -: 16]};

    // waiting samples
    logic                    waiting;
    logic [SAMPLE_WIDTH-1:0] oldest;
    logic                    push;
    logic                    pop;

    assign pop  = beat_ready & waiting;
    assign push = arrive_valid & (waiting | ~beat_ready);

    // Slots are written only in cycles with an arriving sample.
    xbf_slot_fifo #(
      .WIDTH       (SAMPLE_WIDTH),
      .ADDR_WIDTH  (4)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (lane_rst_n[l]),
      .scan_en     (scan_en),
      .push_window (arrive_valid),
      .push        (push),
      .push_data   (arrive),
      .head_valid  (waiting),
      .pop         (pop),
      .head_data   (oldest)
    );

    // next sample of the beat, the oldest first
    assign sample[l]          = waiting ? oldest : arrive;
    assign lane_valid_next[l] = waiting | arrive_valid;
    assign channel[l]         = 5'(12 * l) + 5'(sample[l][19:16]);

    a_one_arrival : assert property (@(posedge clk) disable iff (lane_rst_n[l] !== 1'b1)
      !(part_valid[2*l] && part_valid[2*l+1]));

    // parts of -128 leave as -127
    // Clamped here, each bit 0 drives one register bit, off the tighter paths into the 16 slots.
    logic [15:0] sample_clamped;

    for (genvar part = 0; part < 2; part++) begin : g_clamp
      logic [7:0] value;

      assign value                       = sample[l][8*part +: 8];
      assign sample_clamped[8*part +: 8] = {value[7:1], value[0] | (value[7] & ~|value[6:1])};
    end

    // lane fields of the next beat, zero for an empty lane
    logic [15:0] beat_data;
    logic [4:0]  beat_channel;
    logic        beat_first;

    assign beat_data    = lane_valid_next[l] ? sample_clamped : 16'd0;
    assign beat_channel = lane_valid_next[l] ? channel[l] : 5'd0;
    assign beat_first   = lane_valid_next[l] & sample[l][20];

    // skid register
    logic        skid_sample_valid;
    logic [15:0] skid_data;
    logic [4:0]  skid_channel;
    logic        skid_first;

    always_ff @(posedge skid_clk or negedge lane_rst_n[l]) begin
      if (!lane_rst_n[l]) begin
        skid_sample_valid <= 1'b0;
        skid_data         <= 16'd0;
        skid_channel      <= 5'd0;
        skid_first        <= 1'b0;
      end else begin
        skid_sample_valid <= lane_valid_next[l];
        skid_data         <= beat_data;
        skid_channel      <= beat_channel;
        skid_first        <= beat_first;
      end
    end

    assign skid_lane_valid[l] = skid_sample_valid;

    // port register
    logic        valid_q;
    logic [15:0] data_q;
    logic [4:0]  channel_q;
    logic        first_q;
    logic        credit_q;

    always_ff @(posedge port_clk or negedge lane_rst_n[l]) begin
      if (!lane_rst_n[l]) begin
        valid_q   <= 1'b0;
        data_q    <= 16'd0;
        channel_q <= 5'd0;
        first_q   <= 1'b0;
      end else begin
        valid_q   <= skid_valid ? skid_sample_valid : lane_valid_next[l];
        data_q    <= skid_valid ? skid_data : beat_data;
        channel_q <= skid_valid ? skid_channel : beat_channel;
        first_q   <= skid_valid ? skid_first : beat_first;
      end
    end

    // credits
    always_ff @(posedge clk or negedge lane_rst_n[l]) begin
      if (!lane_rst_n[l]) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= (beam_valid & beam_ready & valid_q) | (skid_load & lane_valid_next[l]);
      end
    end

    assign beam_lane_valid[l]     = valid_q;
    assign beam_data[16*l +: 16]  = data_q;
    assign beam_channel[5*l +: 5] = channel_q;
    assign beam_first[l]          = first_q;
    assign credit_return[l]       = credit_q;

  end

  // The beat's valid bits go with lane 0's reset.
  always_ff @(posedge port_clk or negedge lane_rst_n[0]) begin
    if (!lane_rst_n[0]) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= skid_valid ? |skid_lane_valid : |lane_valid_next;
    end
  end

  always_ff @(posedge clk or negedge lane_rst_n[0]) begin
    if (!lane_rst_n[0]) begin
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        skid_valid <= ~beam_ready;
      end else begin
        skid_valid <= beam_valid & ~beam_ready & |lane_valid_next;
      end
    end
  end

  // port checks
  // The port clock stops only on an empty port, whose fields are all zero.
  a_port_window : assert property (@(posedge clk) disable iff (lane_rst_n !== 2'b11)
    port_free && !port_load |-> !skid_valid && {beam_data, beam_lane_valid, beam_channel, beam_first} == '0);
  a_skid_behind_beat : assert property (@(posedge clk) disable iff (lane_rst_n !== 2'b11)
    skid_valid |-> beam_valid);
  a_beat_held : assert property (@(posedge clk) disable iff (lane_rst_n !== 2'b11)
    beam_valid && !beam_ready |=> beam_valid && $stable({beam_data, beam_lane_valid, beam_channel, beam_first}));

endmodule
