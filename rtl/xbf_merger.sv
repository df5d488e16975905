// ============================================================================
// xbf_merger.sv : beam lanes, sample buffers and output beat
// ============================================================================

module xbf_merger (
  input  logic        clk,
  input  logic        rst_n,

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

  logic                    beat_free;
  logic [1:0]              lane_valid_next;
  logic [SAMPLE_WIDTH-1:0] sample  [2];
  logic [4:0]              channel [2];

  assign beat_free = ~beam_valid | beam_ready;

  for (genvar l = 0; l < 2; l++) begin : lane

    // arriving sample, at most one of the lane's two partitions a cycle
    logic                    arrive_valid;
    logic                    arrive_odd;
    logic [SAMPLE_WIDTH-1:0] arrive;

    assign arrive_valid = part_valid[2*l] | part_valid[2*l+1];
    assign arrive_odd   = part_valid[2*l+1];
    assign arrive       = arrive_odd ?
                          {part_first[2*l+1], 1'b1, part_channel[6*l+5 -: 3], part_data[32*l+31 -: 16]} :
                          {part_first[2*l],   1'b0, part_channel[6*l+2 -: 3], part_data[32*l+15 -: 16]};

    // waiting samples
    logic                    waiting;
    logic [SAMPLE_WIDTH-1:0] oldest;
    logic                    push;
    logic                    pop;

    assign pop  = beat_free & waiting;
    assign push = arrive_valid & (waiting | ~beat_free);

    xbf_fifo #(
      .WIDTH      (SAMPLE_WIDTH),
      .ADDR_WIDTH (4)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push),
      .push_data  (arrive),
      .head_valid (waiting),
      .pop        (pop),
      .head_data  (oldest)
    );

    // next sample of the beat, the oldest first
    assign sample[l]          = waiting ? oldest : arrive;
    assign lane_valid_next[l] = waiting | arrive_valid;
    assign channel[l]         = 5'(12 * l) + (sample[l][19] ? 5'd6 : 5'd0) + 5'(sample[l][18:16]);

    a_one_arrival : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(part_valid[2*l] && part_valid[2*l+1]));

  end

  // output beat, the fields of an empty lane zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid      <= 1'b0;
      beam_lane_valid <= 2'b00;
      beam_data       <= 32'd0;
      beam_channel    <= 10'd0;
      beam_first      <= 2'b00;
    end else if (beat_free) begin
      beam_valid      <= |lane_valid_next;
      beam_lane_valid <= lane_valid_next;
      for (int l = 0; l < 2; l++) begin
        beam_data[16*l +: 16]  <= lane_valid_next[l] ? sample[l][15:0] : 16'd0;
        beam_channel[5*l +: 5] <= lane_valid_next[l] ? channel[l] : 5'd0;
        beam_first[l]          <= lane_valid_next[l] & sample[l][20];
      end
    end
  end

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 2'b00;
    end else begin
      credit_return <= (beam_valid && beam_ready) ? beam_lane_valid : 2'b00;
    end
  end

endmodule
