// ============================================================================
// xbf_part12_tb.sv : partition alone, burst sums and beam samples
// ============================================================================

module xbf_part12_tb #(
  parameter int UNITS = 12
);

  import xbf_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime DRIVE_DELAY  = 0.1ns;
  localparam int      BEAM_LATENCY = 4;
  localparam int      READY_GAP    = (UNITS == 12) ? 2 : 1;

  // ==========================================================================
  // Ports
  // ==========================================================================

  real         period_ns;
  logic        clk;
  logic        rst_n;
  logic [3:0]  scan_out;

  logic        vec_valid;
  logic        vec_ready;
  logic [63:0] vec_data;
  logic [2:0]  vec_channel;
  logic        vec_first;
  logic [1:0]  vec_tag;

  logic        wgt_valid;
  logic [31:0] wgt_data;
  logic [2:0]  wgt_channel;
  logic [1:0]  wgt_index;

  logic        sum_valid;
  logic        sum_ready;
  logic [14:0] sum_data;
  logic [2:0]  sum_channel;
  logic [6:0]  sum_word;
  logic [1:0]  sum_tag;

  logic        beam_valid;
  logic [15:0] beam_data;
  logic [2:0]  beam_channel;
  logic        beam_first;
  logic [3:0]  beam_shift;

  // The mutant check's netlist of the partition has no parameters, so the
  // run at the default size defines XBF_PART_DEFAULT_UNITS and sets none.
`ifdef XBF_PART_DEFAULT_UNITS
  xbf_part dut (
`else
  xbf_part #(.MAC_UNITS(UNITS)) dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_data       (vec_data),
    .vec_channel    (vec_channel),
    .vec_first      (vec_first),
    .vec_tag        (vec_tag),
    .wgt_valid      (wgt_valid),
    .wgt_data       (wgt_data),
    .wgt_channel    (wgt_channel),
    .wgt_index      (wgt_index),
    .sum_valid      (sum_valid),
    .sum_ready      (sum_ready),
    .sum_data       (sum_data),
    .sum_channel    (sum_channel),
    .sum_word       (sum_word),
    .sum_tag        (sum_tag),
    .beam_valid     (beam_valid),
    .beam_data      (beam_data),
    .beam_channel   (beam_channel),
    .beam_first     (beam_first),
    .cfg_beam_shift (beam_shift)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [63:0] data;
    int          channel;
    bit          first;
    logic [1:0]  tag;
    int          gap;
  } item_t;

  typedef struct {
    int          channel;
    int          word;
    logic [14:0] data;
    logic [1:0]  tag;
  } sum_expect_t;

  item_t        vector_queue [$];
  beam_expect_t beam_queue   [$];
  sum_expect_t  sum_queue    [$];
  bit           presenting;
  int           gap_left;
  int           sum_ready_percent;
  longint       cycle;
  longint       release_cycle;
  longint       last_transfer_cycle;
  longint       last_sum_pending_cycle;
  int           errors;
  int           seed;
  int           bursts_done;
  int           beam_count;
  int           sum_count;

  // weight cache and the open burst
  int           weight_re [PART_CHANNELS][STATIONS];
  int           weight_im [PART_CHANNELS][STATIONS];
  bit           open_valid;
  int           open_channel;
  int           open_count;
  logic [1:0]   open_tag;
  int           open_re [BASELINES];
  int           open_im [BASELINES];

  // ==========================================================================
  // Clock and reporting
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    clk   = 0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      cycle++;
      clk = 1;
      #(period_ns / 2.0 * 1ns);
      clk = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle > 200000) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  initial begin
    vec_valid  = 0;
    vec_data   = 0;
    vec_channel = 0;
    vec_first  = 0;
    vec_tag    = 0;
    presenting = 0;
    gap_left   = -1;
    sum_ready  = 1;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      sum_ready = (sum_ready_percent >= 100 || $urandom_range(99) < sum_ready_percent);
      if (presenting) continue;
      vec_valid = 0;
      if (vector_queue.size() == 0) continue;
      if (gap_left < 0) gap_left = vector_queue[0].gap;
      if (gap_left > 0) begin
        gap_left--;
        continue;
      end
      gap_left    = -1;
      presenting  = 1;
      vec_valid   = 1;
      vec_data    = vector_queue[0].data;
      vec_channel = 3'(vector_queue[0].channel);
      vec_first   = vector_queue[0].first;
      vec_tag     = vector_queue[0].tag;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // The partition registers its reset once more, so ready may rise a few
  // cycles after the release.
  always @(negedge clk) begin
    if (rst_n && cycle > release_cycle + 3) monitor();
    else if (!rst_n && vec_ready) fail("vec_ready high in reset");
  end

  function automatic void monitor();
    bit ready_low_expected;

    // ready after a transfer, and while the dump buffer blocks the 64th vector
    if (sum_queue.size() > 0 && open_valid && open_count == BURST_LENGTH - 1) begin
      last_sum_pending_cycle = cycle;
    end
    ready_low_expected = cycle - last_transfer_cycle <= READY_GAP;
    if (ready_low_expected && vec_ready) fail("vec_ready high right after a transfer");
    if (!ready_low_expected && !vec_ready && cycle - last_sum_pending_cycle > 2) fail("vec_ready low without cause");

    if (vec_valid && vec_ready) take_vector();
    if (beam_valid) take_beam();
    if (sum_valid && sum_ready) take_sum();

    if (beam_queue.size() > 0 && cycle - beam_queue[0].cycle > BEAM_LATENCY) begin
      fail($sformatf("no beam sample %0d cycles after the vector", BEAM_LATENCY));
      void'(beam_queue.pop_front());
    end
  endfunction

  function automatic void take_vector();
    item_t        item;
    beam_expect_t expect_entry;

    item = vector_queue.pop_front();
    presenting = 0;
    last_transfer_cycle = cycle;

    // beam sample with the cached weights
    beam_sum(item.data, weight_re[item.channel], weight_im[item.channel], expect_entry.sum_re, expect_entry.sum_im);
    expect_entry.channel     = item.channel;
    expect_entry.first       = item.first;
    expect_entry.shift       = beam_shift;
    expect_entry.shift_other = beam_shift;
    expect_entry.cycle       = cycle;
    beam_queue.push_back(expect_entry);

    // burst sums
    if (item.first) begin
      open_valid   = 1;
      open_channel = item.channel;
      open_count   = 0;
      open_tag     = item.tag;
      for (int b = 0; b < BASELINES; b++) begin
        open_re[b] = 0;
        open_im[b] = 0;
      end
    end
    if (!open_valid || open_channel != item.channel) begin
      fail("bench sent a vector outside its burst");
      return;
    end
    correlate(item.data, open_re, open_im);
    open_count++;
    if (open_count == BURST_LENGTH) begin
      for (int b = 0; b < BASELINES; b++) begin
        sum_expect_t entry;
        entry.channel = open_channel;
        entry.tag     = open_tag;
        entry.word    = 2*b;
        entry.data    = open_re[b][14:0];
        sum_queue.push_back(entry);
        entry.word    = 2*b + 1;
        entry.data    = open_im[b][14:0];
        sum_queue.push_back(entry);
      end
      open_valid = 0;
      bursts_done++;
    end
  endfunction

  function automatic void take_beam();
    beam_expect_t expected;
    if (beam_queue.size() == 0) begin
      fail("beam sample without a vector");
      return;
    end
    expected = beam_queue.pop_front();
    beam_count++;
    if (cycle - expected.cycle != BEAM_LATENCY) fail($sformatf("beam latency %0d", cycle - expected.cycle));
    if (int'(beam_channel) != expected.channel || beam_first != expected.first ||
        beam_data !== beam_sample(expected.sum_re, expected.sum_im, expected.shift)) begin
      fail($sformatf("beam 0x%04x channel %0d first %0d, expected 0x%04x channel %0d first %0d",
                     beam_data, beam_channel, beam_first,
                     beam_sample(expected.sum_re, expected.sum_im, expected.shift), expected.channel, expected.first));
    end
  endfunction

  function automatic void take_sum();
    sum_expect_t expected;
    if (sum_queue.size() == 0) begin
      fail("burst sum without a burst");
      return;
    end
    expected = sum_queue.pop_front();
    sum_count++;
    if (int'(sum_channel) != expected.channel || int'(sum_word) != expected.word ||
        sum_data !== expected.data || sum_tag !== expected.tag) begin
      fail($sformatf("sum channel %0d word %0d data %0d tag %0d, expected channel %0d word %0d data %0d tag %0d",
                     sum_channel, sum_word, $signed(sum_data), sum_tag,
                     expected.channel, expected.word, $signed(expected.data), expected.tag));
    end
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (vector_queue.size() != 0 || beam_queue.size() != 0 || sum_queue.size() != 0 || presenting) begin
      @(posedge clk);
      waited++;
      if (waited > 50000) begin
        fail("partition stuck");
        return;
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // Loads every weight of the six channels while no vector is in the
  // partition, the four words of a channel in a random order.
  task automatic load_weights();
    for (int c = 0; c < PART_CHANNELS; c++) begin
      int order [PAIRS];
      foreach (order[k]) order[k] = k;
      order.shuffle();
      foreach (order[k]) begin
        logic [31:0] word;
        int          pair;
        pair = order[k];
        word = {$urandom};
        @(posedge clk);
        #(DRIVE_DELAY);
        wgt_valid   = 1;
        wgt_data    = word;
        wgt_channel = 3'(c);
        wgt_index   = 2'(pair);
        weight_re[c][2*pair]   = weight_field(word, 0);
        weight_im[c][2*pair]   = weight_field(word, 1);
        weight_re[c][2*pair+1] = weight_field(word, 2);
        weight_im[c][2*pair+1] = weight_field(word, 3);
      end
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    wgt_valid = 0;
    repeat (4) @(posedge clk);
  endtask

  function automatic void push_burst(int channel, int count, int gap_percent);
    logic [1:0] tag;
    tag = 2'($urandom);
    for (int v = 0; v < count; v++) begin
      item_t item;
      item.data    = {$urandom, $urandom};
      item.channel = channel;
      item.first   = (v == 0);
      item.tag     = tag;
      item.gap     = ($urandom_range(99) < gap_percent) ? $urandom_range(3, 1) : 0;
      vector_queue.push_back(item);
    end
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_n                  = 0;
    release_cycle          = 1000;
    wgt_valid              = 0;
    wgt_data               = 0;
    wgt_channel            = 0;
    wgt_index              = 0;
    beam_shift             = 0;
    sum_ready_percent      = 100;
    errors                 = 0;
    last_transfer_cycle    = -100;
    last_sum_pending_cycle = -100;
    open_valid             = 0;
    for (int c = 0; c < PART_CHANNELS; c++) begin
      for (int s = 0; s < STATIONS; s++) begin
        weight_re[c][s] = 0;
        weight_im[c][s] = 0;
      end
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("partition with %0d units, seed %0d", UNITS, seed);
    repeat (10) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n         = 1;
    release_cycle = cycle;
    repeat (4) @(posedge clk);

    // zero cache after reset, then each shift with loaded weights
    push_burst(0, BURST_LENGTH, 0);
    wait_idle();
    for (int shift = 0; shift <= 8; shift++) begin
      load_weights();
      beam_shift = 4'(shift);
      for (int k = 0; k < 3; k++) push_burst($urandom_range(PART_CHANNELS - 1), BURST_LENGTH, 20);
      wait_idle();
    end

    // abandoned bursts, and sums held back while the 64th vector waits
    load_weights();
    beam_shift = 4'(3);
    sum_ready_percent = 15;
    for (int k = 0; k < 12; k++) begin
      int channel;
      channel = $urandom_range(PART_CHANNELS - 1);
      if ($urandom_range(2) == 0) push_burst(channel, $urandom_range(BURST_LENGTH - 1, 1), 0);
      push_burst(channel, BURST_LENGTH, 0);
    end
    wait_idle();
    sum_ready_percent = 100;

    if (bursts_done < 40) fail("too few bursts");
    $display("bursts %0d, beam samples %0d, sum words %0d", bursts_done, beam_count, sum_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
