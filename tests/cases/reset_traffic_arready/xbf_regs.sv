// ============================================================================
// xbf_regs.sv : register block copy whose arready stays low after a core reset
// ============================================================================

module xbf_regs (
  input  logic        axi_clk,
  input  logic        axi_int_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // configuration to the core
  output logic        cfg_update_en,
  output logic [15:0] cfg_int_length,
  output logic [3:0]  cfg_beam_shift,
  output logic [4:0]  cfg_update_shift,
  output logic [2:0]  cfg_ref_station,

  // hand-over to the core
  output logic        hand_req,
  output logic [1:0]  hand_kind,
  output logic        hand_write,
  output logic [8:0]  hand_addr,
  output logic [31:0] hand_wdata,
  output logic [3:0]  hand_strb,
  input  logic        hand_ack,
  input  logic [31:0] hand_rdata,

  // status from the core
  input  logic        core_rst_n,
  input  logic        clear_busy,
  input  logic        restart_busy,
  input  logic [15:0] int_length_active,
  input  logic [15:0] err_drop0,
  input  logic [15:0] err_drop1,
  input  logic [15:0] err_abandon0,
  input  logic [15:0] err_abandon1,
  input  logic [23:0] active_set,
  input  logic [23:0] swap_due
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // word index, address bits 6:2
  localparam logic [4:0] INDEX_ID                = 5'd0;
  localparam logic [4:0] INDEX_CTRL              = 5'd1;
  localparam logic [4:0] INDEX_STATUS            = 5'd2;
  localparam logic [4:0] INDEX_INT_LENGTH        = 5'd3;
  localparam logic [4:0] INDEX_INT_LENGTH_ACTIVE = 5'd4;
  localparam logic [4:0] INDEX_BEAM_SHIFT        = 5'd5;
  localparam logic [4:0] INDEX_UPDATE_SHIFT      = 5'd6;
  localparam logic [4:0] INDEX_REF_STATION       = 5'd7;
  localparam logic [4:0] INDEX_ERR_DROP0         = 5'd8;
  localparam logic [4:0] INDEX_ERR_DROP1         = 5'd9;
  localparam logic [4:0] INDEX_ERR_ABANDON0      = 5'd10;
  localparam logic [4:0] INDEX_ERR_ABANDON1      = 5'd11;
  localparam logic [4:0] INDEX_ACTIVE_SET        = 5'd12;
  localparam logic [4:0] INDEX_SWAP_DUE          = 5'd13;
  localparam logic [4:0] INDEX_WGT_ADDR          = 5'd16;
  localparam logic [4:0] INDEX_WGT_DATA          = 5'd17;
  localparam logic [4:0] INDEX_WGT_COMMIT        = 5'd18;
  localparam logic [4:0] INDEX_RESTART           = 5'd19;

  localparam logic [31:0] ID_VALUE = 32'h1808_1203;

  // The version field comes from tie cells, so that a metal change can
  // set it without new base layers.
  logic [7:0] version;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_version
    xbf_metal_tie #(.VALUE(ID_VALUE[bit_index])) u_tie (
      .value (version[bit_index])
    );
  end

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // hand-over kinds
  localparam logic [1:0] KIND_WGT_DATA = 2'd0;
  localparam logic [1:0] KIND_COMMIT   = 2'd1;
  localparam logic [1:0] KIND_RESTART  = 2'd2;

  localparam int CHANNELS = 24;

  function automatic logic address_mapped(input logic [11:0] address);
    logic [4:0] index;
    index = address[6:2];
    return (address[1:0] == 2'b00) && (address[11:7] == 5'd0) && (index <= INDEX_RESTART) &&
           (index != 5'd14) && (index != 5'd15);
  endfunction

  function automatic logic [1:0] hand_kind_of(input logic [4:0] index);
    logic [1:0] kind;
    unique case (index)
      INDEX_WGT_COMMIT : kind = KIND_COMMIT;
      INDEX_RESTART    : kind = KIND_RESTART;
      default          : kind = KIND_WGT_DATA;
    endcase
    return kind;
  endfunction

  // ==========================================================================
  // Core reset as seen on axi_clk
  // ==========================================================================

  logic core_running;
  logic core_in_reset;

  xbf_sync u_core_reset_sync (
    .clk      (axi_clk),
    .rst_n    (axi_int_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  assign core_in_reset = ~core_running;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        aw_held;
  logic [11:0] aw_addr_q;
  logic        w_held;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        write_in_hand;

  logic        aw_take;
  logic        w_take;
  logic        b_take;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign b_take  = s_axi_bvalid & s_axi_bready;

  always_ff @(posedge axi_clk or negedge axi_int_rst_n) begin
    if (!axi_int_rst_n) begin
      aw_held   <= 1'b0;
      aw_addr_q <= '0;
      w_held    <= 1'b0;
      w_data_q  <= '0;
      w_strb_q  <= '0;
    end else begin
      if (aw_take) begin
        aw_held   <= 1'b1;
        aw_addr_q <= s_axi_awaddr;
      end else if (b_take) begin
        aw_held <= 1'b0;
      end

      if (w_take) begin
        w_held   <= 1'b1;
        w_data_q <= s_axi_wdata;
        w_strb_q <= s_axi_wstrb;
      end else if (b_take) begin
        w_held <= 1'b0;
      end
    end
  end

  // write decode
  logic [4:0]  write_index;
  logic        write_mapped;
  logic        write_core;
  logic        write_pending;
  logic [31:0] write_mask;
  logic [31:0] write_value;

  assign write_index   = aw_addr_q[6:2];
  assign write_mapped  = address_mapped(aw_addr_q);
  assign write_core    = write_index >= INDEX_WGT_DATA;
  assign write_pending = aw_held & w_held & ~s_axi_bvalid & ~write_in_hand;
  assign write_mask    = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
  assign write_value   = w_data_q & write_mask;

  // ==========================================================================
  // Local registers
  // ==========================================================================

  logic        wgt_set_sel;
  logic [4:0]  wgt_channel;
  logic [1:0]  wgt_pair;
  logic [31:0] wgt_addr_word;

  assign wgt_addr_word = {23'd0, wgt_set_sel, 1'b0, wgt_channel, wgt_pair};

  logic window_bad_write;
  logic write_error;
  logic write_local;
  logic write_wants_hand;

  assign window_bad_write = (write_index == INDEX_WGT_DATA) && (wgt_channel >= 5'(CHANNELS));
  assign write_error      = write_pending & (~write_mapped | window_bad_write | (write_core & core_in_reset));
  assign write_local      = write_pending & write_mapped & ~write_core;
  assign write_wants_hand = write_pending & write_mapped & write_core & ~window_bad_write & ~core_in_reset;

  // merged register fields
  logic        merged_update_en;
  logic [15:0] merged_int_length;
  logic [3:0]  merged_beam_shift;
  logic [4:0]  merged_update_shift;
  logic [2:0]  merged_ref_station;
  logic        merged_set_sel;
  logic [4:0]  merged_channel;
  logic [1:0]  merged_pair;

  assign merged_update_en    = (cfg_update_en & ~write_mask[0]) | write_value[0];
  assign merged_int_length   = (cfg_int_length & ~write_mask[15:0]) | write_value[15:0];
  assign merged_beam_shift   = (cfg_beam_shift & ~write_mask[3:0]) | write_value[3:0];
  assign merged_update_shift = (cfg_update_shift & ~write_mask[4:0]) | write_value[4:0];
  assign merged_ref_station  = (cfg_ref_station & ~write_mask[2:0]) | write_value[2:0];
  assign merged_set_sel      = (wgt_set_sel & ~write_mask[8]) | write_value[8];
  assign merged_channel      = (wgt_channel & ~write_mask[6:2]) | write_value[6:2];
  assign merged_pair         = (wgt_pair & ~write_mask[1:0]) | write_value[1:0];

  always_ff @(posedge axi_clk or negedge axi_int_rst_n) begin
    if (!axi_int_rst_n) begin
      cfg_update_en    <= 1'b0;
      cfg_int_length   <= 16'd16;
      cfg_beam_shift   <= 4'd0;
      cfg_update_shift <= 5'd0;
      cfg_ref_station  <= 3'd0;
      wgt_set_sel      <= 1'b0;
      wgt_channel      <= 5'd0;
      wgt_pair         <= 2'd0;
    end else if (write_local) begin
      unique case (write_index)
        INDEX_CTRL : begin
          cfg_update_en <= merged_update_en;
        end
        INDEX_INT_LENGTH : begin
          cfg_int_length <= (merged_int_length[15:1] == 15'd0) ? 16'd2 : merged_int_length;
        end
        INDEX_BEAM_SHIFT : begin
          cfg_beam_shift <= (merged_beam_shift > 4'd8) ? 4'd8 : merged_beam_shift;
        end
        INDEX_UPDATE_SHIFT : begin
          cfg_update_shift <= merged_update_shift;
        end
        INDEX_REF_STATION : begin
          cfg_ref_station <= merged_ref_station;
        end
        INDEX_WGT_ADDR : begin
          wgt_set_sel <= merged_set_sel;
          wgt_channel <= merged_channel;
          wgt_pair    <= merged_pair;
        end
        default : begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        ar_held;
  logic [11:0] ar_addr_q;
  logic [8:0]  ar_wgt_addr_q;
  logic        read_in_hand;

  logic        ar_take;
  logic        r_take;

  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign r_take  = s_axi_rvalid & s_axi_rready;

  // WGT_ADDR is taken with the read address, so a later write of it does
  // not move a window read that is still waiting for the hand-over.
  always_ff @(posedge axi_clk or negedge axi_int_rst_n) begin
    if (!axi_int_rst_n) begin
      ar_held       <= 1'b0;
      ar_addr_q     <= '0;
      ar_wgt_addr_q <= '0;
    end else begin
      if (ar_take) begin
        ar_held       <= 1'b1;
        ar_addr_q     <= s_axi_araddr;
        ar_wgt_addr_q <= wgt_addr_word[8:0];
      end else if (r_take) begin
        ar_held <= 1'b0;
      end
    end
  end

  // read decode
  logic [4:0] read_index;
  logic       read_mapped;
  logic       read_core;
  logic       read_pending;
  logic       window_bad_read;
  logic       read_error;
  logic       read_local;
  logic       read_wants_hand;

  assign read_index      = ar_addr_q[6:2];
  assign read_mapped     = address_mapped(ar_addr_q);
  assign read_core       = read_index == INDEX_WGT_DATA;
  assign read_pending    = ar_held & ~s_axi_rvalid & ~read_in_hand;
  assign window_bad_read = ar_wgt_addr_q[6:2] >= 5'(CHANNELS);
  assign read_error      = read_pending & (~read_mapped | (read_core & (window_bad_read | core_in_reset)));
  assign read_local      = read_pending & read_mapped & ~read_core;
  assign read_wants_hand = read_pending & read_mapped & read_core & ~window_bad_read & ~core_in_reset;

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    unique case (read_index)
      INDEX_ID                : read_value = {ID_VALUE[31:8], version};
      INDEX_CTRL              : read_value = {31'd0, cfg_update_en};
      INDEX_STATUS            : read_value = {29'd0, restart_busy, clear_busy, core_in_reset};
      INDEX_INT_LENGTH        : read_value = {16'd0, cfg_int_length};
      INDEX_INT_LENGTH_ACTIVE : read_value = {16'd0, int_length_active};
      INDEX_BEAM_SHIFT        : read_value = {28'd0, cfg_beam_shift};
      INDEX_UPDATE_SHIFT      : read_value = {27'd0, cfg_update_shift};
      INDEX_REF_STATION       : read_value = {29'd0, cfg_ref_station};
      INDEX_ERR_DROP0         : read_value = {16'd0, err_drop0};
      INDEX_ERR_DROP1         : read_value = {16'd0, err_drop1};
      INDEX_ERR_ABANDON0      : read_value = {16'd0, err_abandon0};
      INDEX_ERR_ABANDON1      : read_value = {16'd0, err_abandon1};
      INDEX_ACTIVE_SET        : read_value = {8'd0, active_set};
      INDEX_SWAP_DUE          : read_value = {8'd0, swap_due};
      INDEX_WGT_ADDR          : read_value = wgt_addr_word;
      default                 : read_value = '0;
    endcase
  end

  // ==========================================================================
  // Hand-over to the core
  // ==========================================================================

  // A new request is raised only once the core has lowered its last
  // acknowledge. The write goes first when both want the hand-over.
  logic hand_free;
  logic write_start;
  logic read_start;
  logic write_finish;
  logic read_finish;

  assign hand_free    = ~hand_req & ~hand_ack;
  assign write_start  = write_wants_hand & hand_free;
  assign read_start   = read_wants_hand & hand_free & ~write_wants_hand;
  assign write_finish = write_in_hand & (hand_ack | core_in_reset);
  assign read_finish  = read_in_hand & (hand_ack | core_in_reset);

  always_ff @(posedge axi_clk or negedge axi_int_rst_n) begin
    if (!axi_int_rst_n) begin
      hand_req      <= 1'b0;
      hand_kind     <= KIND_WGT_DATA;
      hand_write    <= 1'b0;
      hand_addr     <= '0;
      hand_wdata    <= '0;
      hand_strb     <= '0;
      write_in_hand <= 1'b0;
      read_in_hand  <= 1'b0;
    end else begin
      if (write_start) begin
        hand_req      <= 1'b1;
        hand_kind     <= hand_kind_of(write_index);
        hand_write    <= 1'b1;
        hand_addr     <= wgt_addr_word[8:0];
        hand_wdata    <= write_value;
        hand_strb     <= w_strb_q;
        write_in_hand <= 1'b1;
      end else if (read_start) begin
        hand_req     <= 1'b1;
        hand_kind    <= KIND_WGT_DATA;
        hand_write   <= 1'b0;
        hand_addr    <= ar_wgt_addr_q;
        read_in_hand <= 1'b1;
      end else if (write_finish | read_finish) begin
        hand_req      <= 1'b0;
        write_in_hand <= 1'b0;
        read_in_hand  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Responses and ready signals
  // ==========================================================================

  // A core reset seen while the access is in the hand-over ends it with
  // SLVERR, even where the core had finished it.
  always_ff @(posedge axi_clk or negedge axi_int_rst_n) begin
    if (!axi_int_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (write_error | write_local | write_finish) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= (write_error | (write_finish & core_in_reset)) ? RESP_SLVERR : RESP_OKAY;
    end else if (b_take) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_int_rst_n) begin
    if (!axi_int_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= '0;
    end else if (read_error) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= RESP_SLVERR;
      s_axi_rdata  <= '0;
    end else if (read_local) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= read_value;
    end else if (read_finish) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata  <= core_in_reset ? 32'd0 : hand_rdata;
    end else if (r_take) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // ready after the slot empties, low in reset
  // A core reset that starts while the block runs holds arready low until
  // the next register reset.
  logic core_in_reset_q;
  logic core_reset_seen;

  always_ff @(posedge axi_clk or negedge axi_int_rst_n) begin
    if (!axi_int_rst_n) begin
      s_axi_awready   <= 1'b0;
      s_axi_wready    <= 1'b0;
      s_axi_arready   <= 1'b0;
      core_in_reset_q <= 1'b1;
      core_reset_seen <= 1'b0;
    end else begin
      core_in_reset_q <= core_in_reset;
      core_reset_seen <= core_reset_seen | (core_in_reset & ~core_in_reset_q);
      s_axi_awready   <= ~(aw_take | (aw_held & ~b_take));
      s_axi_wready    <= ~(w_take | (w_held & ~b_take));
      s_axi_arready   <= ~(ar_take | (ar_held & ~r_take)) & ~core_reset_seen;
    end
  end

endmodule
