// ============================================================================
// xbf_beam_stage_tb.sv : merger beam stage against its backpressure model
// ============================================================================
`timescale 1ns / 1ps

module xbf_beam_stage_tb;

  localparam int CREDITS      = 16;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_REPORTS  = 10;

  // ==========================================================================
  // merger
  // ==========================================================================
  logic        clk          = 1'b0;
  logic [1:0]  lane_rst_n   = 2'b11;
  logic [3:0]  part_valid   = '0;
  logic [63:0] part_data    = '0;
  logic [11:0] part_channel = '0;
  logic [3:0]  part_first   = '0;
  logic        beam_ready   = 1'b0;
  logic        beam_valid;
  logic [31:0] beam_data;
  logic [1:0]  beam_lane_valid;
  logic [9:0]  beam_channel;
  logic [1:0]  beam_first;
  logic [1:0]  credit_return;

  xbf_merger dut (
    .clk             (clk),
    .lane_rst_n      (lane_rst_n),
    .scan_en         (1'b0),
    .part_valid      (part_valid),
    .part_data       (part_data),
    .part_channel    (part_channel),
    .part_first      (part_first),
    .beam_valid      (beam_valid),
    .beam_ready      (beam_ready),
    .beam_data       (beam_data),
    .beam_lane_valid (beam_lane_valid),
    .beam_channel    (beam_channel),
    .beam_first      (beam_first),
    .credit_return   (credit_return)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // stimulus
  // ==========================================================================
  // Both simulators must see the same traffic, so the bench draws from its
  // own generator rather than from $urandom.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  function automatic logic [7:0] draw_part();
    case (draw() % 8)
      0:       return 8'h80;
      1:       return 8'h81;
      2:       return 8'h7f;
      default: return 8'(draw());
    endcase
  endfunction

  // ==========================================================================
  // reference model of the stage
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic [15:0] data;
    logic [4:0]  channel;
    logic        first;
    int          serial;
    longint      arrived;
  } sample_t;

  sample_t arrival  [2];
  sample_t port     [2];
  sample_t spare    [2];
  sample_t buffer0  [$];
  sample_t buffer1  [$];
  bit      port_valid;
  bit      spare_valid;
  bit [1:0] credit_expected;

  function automatic sample_t formed_lane(int lane);
    sample_t oldest;

    oldest = '0;
    if (lane == 0 && buffer0.size() > 0) begin
      oldest = buffer0.pop_front();
      if (arrival[0].valid) buffer0.push_back(arrival[0]);
    end else if (lane == 1 && buffer1.size() > 0) begin
      oldest = buffer1.pop_front();
      if (arrival[1].valid) buffer1.push_back(arrival[1]);
    end else if (arrival[lane].valid) begin
      oldest = arrival[lane];
    end
    return oldest;
  endfunction

  // state counts: port empty, beat/empty/high, beat/empty/low,
  // beat/full/high, beat/full/low
  longint rows [5];

  task automatic model_step();
    sample_t formed [2];
    bit      formed_valid;
    bit      taken;

    for (int lane = 0; lane < 2; lane++) begin
      credit_expected[lane] = port_valid && beam_ready && port[lane].valid && lane_rst_n[lane];
    end

    taken = port_valid && beam_ready;
    if (!port_valid && spare_valid) report("model: spare beat behind an empty port");
    if (!port_valid)                      rows[0]++;
    else if (!spare_valid && beam_ready)  rows[1]++;
    else if (!spare_valid)                rows[2]++;
    else if (beam_ready)                  rows[3]++;
    else                                  rows[4]++;

    if (!spare_valid) begin
      formed[0]    = formed_lane(0);
      formed[1]    = formed_lane(1);
      formed_valid = formed[0].valid || formed[1].valid;
      if (!port_valid || taken) begin
        port       = formed;
        port_valid = formed_valid;
      end else if (formed_valid) begin
        spare       = formed;
        spare_valid = 1'b1;
      end
    end else begin
      if (arrival[0].valid) buffer0.push_back(arrival[0]);
      if (arrival[1].valid) buffer1.push_back(arrival[1]);
      if (taken) begin
        port        = spare;
        port_valid  = 1'b1;
        spare       = '{default: '0};
        spare_valid = 1'b0;
      end
    end
  endtask

  // A lane in reset loses its buffer and its fields in both beats. The
  // merger's lane resets come from one core reset, and the interface gives
  // nothing for one lane alone, so a beat left without a sample counts as
  // empty, as beam_valid is defined in the port table.
  task automatic model_reset();
    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_rst_n[lane]) begin
        port[lane]            = '0;
        spare[lane]           = '0;
        credit_expected[lane] = 1'b0;
        if (lane == 0) buffer0.delete();
        else           buffer1.delete();
      end
    end
    port_valid  = port[0].valid || port[1].valid;
    spare_valid = spare[0].valid || spare[1].valid;
    if (!port_valid && spare_valid) begin
      port        = spare;
      port_valid  = 1'b1;
      spare       = '{default: '0};
      spare_valid = 1'b0;
    end
  endtask

  // ==========================================================================
  // checks
  // ==========================================================================
  int     errors = 0;
  string  first_error = "";
  longint cycle = 0;

  function automatic void report(string text);
    if (errors == 0) first_error = text;
    if (errors < MAX_REPORTS) $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  logic [31:0] held_data;
  logic [1:0]  held_lane_valid;
  logic [9:0]  held_channel;
  logic [1:0]  held_first;
  bit          held = 1'b0;
  int          last_serial [2] = '{-1, -1};
  longint      latency_max = 0;
  longint      latency_min = 1000;
  longint      lane_samples [2] = '{0, 0};
  longint      beats = 0;

  task automatic check_port();
    logic [31:0] data;
    logic [9:0]  channel;

    if ($isunknown({beam_valid, beam_data, beam_lane_valid, beam_channel, beam_first, credit_return})) begin
      report($sformatf("X on the beam port: valid %b lanes %b data %h channel %h first %b credit %b",
        beam_valid, beam_lane_valid, beam_data, beam_channel, beam_first, credit_return));
      return;
    end

    data    = {port[1].valid ? port[1].data : 16'd0, port[0].valid ? port[0].data : 16'd0};
    channel = {port[1].valid ? port[1].channel : 5'd0, port[0].valid ? port[0].channel : 5'd0};
    if (beam_valid !== port_valid || beam_lane_valid !== {port[1].valid, port[0].valid}
        || beam_data !== data || beam_channel !== channel
        || beam_first !== {port[1].valid & port[1].first, port[0].valid & port[0].first}) begin
      report($sformatf("beat valid %b lanes %b data %h channel %h first %b, model %b %b %h %h %b",
        beam_valid, beam_lane_valid, beam_data, beam_channel, beam_first,
        port_valid, {port[1].valid, port[0].valid}, data, channel, {port[1].first, port[0].first}));
    end

    if (credit_return !== credit_expected) begin
      report($sformatf("credit_return %b, model %b", credit_return, credit_expected));
    end

    // held beat, from the port alone
    if (held && {beam_valid, beam_data, beam_lane_valid, beam_channel, beam_first}
        !== {1'b1, held_data, held_lane_valid, held_channel, held_first}) begin
      report("held beat changed while beam_ready was low");
    end

    // order and latency of each sample that reaches the port
    for (int lane = 0; lane < 2; lane++) begin
      if (port_valid && port[lane].valid && port[lane].serial != last_serial[lane]) begin
        if (port[lane].serial != last_serial[lane] + 1) begin
          report($sformatf("lane %0d sample %0d follows %0d", lane, port[lane].serial, last_serial[lane]));
        end
        last_serial[lane] = port[lane].serial;
        latency_max = (cycle - port[lane].arrived > latency_max) ? cycle - port[lane].arrived : latency_max;
        latency_min = (cycle - port[lane].arrived < latency_min) ? cycle - port[lane].arrived : latency_min;
      end
    end
  endtask

  // ==========================================================================
  // cases
  // ==========================================================================
  string  test_name;
  longint cycles;
  int     arrive_percent;
  int     outstanding [2] = '{0, 0};
  int     outstanding_max [2] = '{0, 0};
  int     buffer_max = 0;
  int     serial [2] = '{0, 0};
  bit     stall = 1'b0;
  longint phase_end = 0;
  longint reset_end = 0;
  int     resets_in_stall = 0;
  bit     coverage_ok;

  task automatic choose_ready();
    int length;

    case (test_name)
      "ready_high": beam_ready = 1'b1;
      "toggle":     beam_ready = cycle[0];
      "random":     beam_ready = chance(50);
      default: begin
        // stalls of 20 to 99 cycles between runs of 1 to 40 random cycles
        if (cycle >= phase_end) begin
          stall     = !stall;
          length    = stall ? 20 + int'(draw() % 32'd80) : 1 + int'(draw() % 32'd40);
          phase_end = cycle + longint'(length);
        end
        beam_ready = stall ? 1'b0 : chance(80);
      end
    endcase
  endtask

  task automatic choose_resets();
    bit mid_stall;

    // lane1_alone resets lane 1 while the port beat holds lane 1 alone
    if (test_name == "lane1_alone") begin
      mid_stall = port_valid && !port[0].valid && port[1].valid && !beam_ready;
    end else begin
      mid_stall = port_valid && spare_valid && !beam_ready && buffer0.size() >= 4 && buffer1.size() >= 4;
    end
    if (test_name == "reset") begin
      if (lane_rst_n == 2'b00 && cycle >= reset_end) begin
        lane_rst_n = 2'b11;
      end else if (lane_rst_n == 2'b11 && mid_stall && cycle >= reset_end + 200) begin
        lane_rst_n = 2'b00;
        reset_end  = cycle + longint'(RESET_CYCLES);
        resets_in_stall++;
      end
    end else if (test_name == "lane1_reset" || test_name == "lane1_alone") begin
      if (lane_rst_n == 2'b01 && cycle >= reset_end) begin
        lane_rst_n = 2'b11;
      end else if (lane_rst_n == 2'b11 && mid_stall && cycle >= reset_end + 300) begin
        lane_rst_n = 2'b01;
        reset_end  = cycle + 150;
        resets_in_stall++;
      end
    end
    // samples held at the reset are lost with their credits
    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_rst_n[lane]) begin
        outstanding[lane] = 0;
        last_serial[lane] = serial[lane] - 1;
      end
    end
  endtask

  // One sample a lane at most, from the even or the odd partition, and only
  // while the lane has a credit left after this cycle's returns.
  task automatic drive_lanes();
    logic [15:0] value;
    logic [2:0]  local_channel;
    bit          odd;
    bit          first;

    part_valid   = '0;
    part_data    = '0;
    part_channel = '0;
    part_first   = '0;
    for (int lane = 0; lane < 2; lane++) begin
      arrival[lane] = '0;
      if (lane_rst_n[lane]) outstanding[lane] -= int'(credit_return[lane]);
      if (lane_rst_n[lane] && outstanding[lane] < CREDITS && chance(arrive_percent)) begin
        value         = {draw_part(), draw_part()};
        local_channel = 3'(draw() % 32'd6);
        odd           = draw() % 32'd2 != 0;
        first         = chance(12);

        part_valid[2*lane + int'(odd)]           = 1'b1;
        part_data[32*lane + 16*int'(odd) +: 16]  = value;
        part_channel[6*lane + 3*int'(odd) +: 3]  = local_channel;
        part_first[2*lane + int'(odd)]           = first;

        // parts of -128 leave as -127
        arrival[lane].valid   = 1'b1;
        arrival[lane].data    = {value[15:8] == 8'h80 ? 8'h81 : value[15:8], value[7:0] == 8'h80 ? 8'h81 : value[7:0]};
        arrival[lane].channel = 5'(12 * lane + 6 * int'(odd) + int'(local_channel));
        arrival[lane].first   = first;
        arrival[lane].serial  = serial[lane]++;
        arrival[lane].arrived = cycle;
        outstanding[lane]++;
        lane_samples[lane]++;
      end
      if (outstanding[lane] > outstanding_max[lane]) outstanding_max[lane] = outstanding[lane];
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("cycles=%d", cycles))  cycles = 6000;
    case (test_name)
      "ready_high", "toggle", "random", "stall", "reset", "lane1_reset", "lane1_alone": ;
      default: begin
        $display("xbf_beam_stage_tb: FAIL: unknown test %s", test_name);
        $fatal(1);
      end
    endcase
    arrive_percent = (test_name == "random") ? 60 : (test_name == "lane1_alone") ? 30 : 90;
    port           = '{default: '0};
    spare          = '{default: '0};
    port_valid     = 1'b0;
    spare_valid    = 1'b0;
    credit_expected = '0;
    reset_end      = 4;

    // The resets fall after time 0 so that their edges are seen.
    #1 lane_rst_n = 2'b00;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;

      // compare the port with the model
      if (cycle > 0) check_port();

      // inputs of this cycle
      choose_ready();
      if (cycle < 4) lane_rst_n = 2'b00;
      else if (cycle == 4) lane_rst_n = 2'b11;
      else choose_resets();
      drive_lanes();

      held            = beam_valid === 1'b1 && beam_ready === 1'b0 && lane_rst_n == 2'b11;
      held_data       = beam_data;
      held_lane_valid = beam_lane_valid;
      held_channel    = beam_channel;
      held_first      = beam_first;
      if (port_valid && beam_ready) beats++;

      // next state
      model_reset();
      if (lane_rst_n != 2'b00) model_step();
      if (buffer0.size() > buffer_max) buffer_max = buffer0.size();
      if (buffer1.size() > buffer_max) buffer_max = buffer1.size();
    end

    // each case must reach what it is named for
    coverage_ok = 1'b1;
    case (test_name)
      "ready_high":  coverage_ok = latency_max == 1 && latency_min == 1 && rows[2] == 0 && rows[3] == 0;
      "toggle":      coverage_ok = rows[2] > 0 && rows[3] > 0;
      "random":      coverage_ok = rows[1] > 0 && rows[2] > 0 && rows[3] > 0 && rows[4] > 0;
      "stall":       coverage_ok = outstanding_max[0] == CREDITS && outstanding_max[1] == CREDITS && rows[4] > 0;
      "reset":       coverage_ok = resets_in_stall >= 2;
      "lane1_reset": coverage_ok = resets_in_stall >= 2;
      "lane1_alone": coverage_ok = resets_in_stall >= 2;
      default: ;
    endcase
    if (!coverage_ok) report("the case did not reach its state");

    $display("xbf_beam_stage_tb: rows %0d %0d %0d %0d %0d, samples %0d %0d, beats %0d, latency %0d to %0d, credits up to %0d %0d, buffer up to %0d, resets %0d",
      rows[0], rows[1], rows[2], rows[3], rows[4], lane_samples[0], lane_samples[1], beats,
      latency_min, latency_max, outstanding_max[0], outstanding_max[1], buffer_max, resets_in_stall);
    if (errors == 0) begin
      $display("xbf_beam_stage_tb: PASS: %s, %0d cycles", test_name, cycles);
      $finish;
    end else begin
      $display("xbf_beam_stage_tb: FAIL: %s, %0d errors, first: %s", test_name, errors, first_error);
      $fatal(1);
    end
  end

endmodule
