// Precoder core: links, stores, lanes, merge and the SPI port of one chip.
module furth_core #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        symbol_start,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        ring_in_clk,
  input  logic [23:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_clk,
  output logic [23:0] ring_out_data,
  output logic        ring_out_frame,
  input  logic        sym_in_clk,
  input  logic [7:0]  sym_in_data,
  input  logic        sym_in_frame,
  output logic        sym_out_clk,
  output logic [9:0]  sym_out_data,
  output logic        sym_out_frame,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // Clocks and resets
  logic                   ring_clk;
  logic                   sym_clk;
  logic                   spi_clk;
  logic                   core_rst_n;
  logic                   datapath_rst_n;
  logic                   datapath_rst_source;
  logic                   ring_raw_rst_n;
  logic                   sym_raw_rst_n;

  // SPI register file
  logic [3:0]             cfg_delay;
  logic                   reset_core;
  logic                   reset_ring;
  logic                   reset_sym;
  logic                   coef_cmd_valid;
  logic [1:0]             coef_cmd_op;
  logic [13:0]            coef_addr;
  logic [63:0]            coef_wdata;
  logic                   coef_busy;
  logic                   clear_busy;
  logic                   clear_hold;
  logic                   symbol_active;
  logic                   coef_rdata_valid;
  logic [63:0]            coef_rdata;
  logic                   ring_overflow_set;
  logic                   sym_overflow_set;
  logic                   ring_mark_set;
  logic                   sym_mark_set;
  logic                   overrun_set;

  // Schedule
  logic                   en_q;
  logic                   en_next;
  logic [3:0]             cycle;
  logic [3:0][11:0]       tone;
  logic [3:0]             tone_valid;
  logic [3:0]             previous_valid;
  logic [3:0]             older_valid;
  logic                   ring_first;
  logic                   tone_first;
  logic                   older_tone_first;
  logic                   preamble;
  logic                   active;
  logic                   restart;
  logic                   strobe;
  logic                   strobe_level;
  logic                   coef_drop;
  logic                   sym_ready;
  logic                   ring_ready;
  logic [1:0]             broadcast_phase;
  logic                   accumulate_first;

  // Links
  logic                   sym_store_clk;
  logic                   sym_store_men;
  logic                   sym_store_wen;
  logic [8:0]             sym_store_addr;
  logic [31:0]            sym_store_din;
  logic [8:0]             tone_count_gray;
  logic                   sym_mark_toggle;
  logic [7:0]             sym_mark_count;
  logic                   ring_store_clk;
  logic                   ring_store_men;
  logic                   ring_store_wen;
  logic [8:0]             ring_store_addr;
  logic [31:0]            ring_store_din;
  logic [6:0]             slot_count_gray;
  logic                   ring_mark_toggle;
  logic [5:0]             ring_mark_count;
  logic [5:0]             ring_mark_place;

  // Datapath
  logic [63:0]            west_word;
  logic [63:0]            east_word;
  logic [23:0]            west_symbol;
  logic [23:0]            east_symbol;
  logic [11:0][23:0]      upstream;
  logic [LANES-1:0][36:0] acc_re;
  logic [LANES-1:0][36:0] acc_im;
  logic [LANES-1:0]       acc_re_carry;
  logic [LANES-1:0]       acc_im_carry;
  logic [11:0][23:0]      ring_beats;
  logic [3:0][27:0]       sym_lines;

  // TEST CLOCKS
  furth_clock_mux u_ring_clock_mux (
    .clk_func (ring_in_clk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (ring_clk)
  );

  furth_clock_mux u_sym_clock_mux (
    .clk_func (sym_in_clk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (sym_clk)
  );

  furth_clock_mux u_spi_clock_mux (
    .clk_func (spi_sclk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (spi_clk)
  );

  // RESETS
  // RESET bits come from registers that scan shifts through, so test mode keeps them off the reset paths.
  assign datapath_rst_source = rst_n && !(reset_core && !test_mode);
  assign ring_raw_rst_n = rst_n && !(reset_ring && !test_mode);
  assign sym_raw_rst_n = rst_n && !(reset_sym && !test_mode);

  furth_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  furth_reset_sync u_datapath_reset_sync (
    .clk       (clk),
    .rst_n     (datapath_rst_source),
    .test_mode (test_mode),
    .rst_n_out (datapath_rst_n)
  );

  // SPI PORT
  spi_port u_spi (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .spi_sclk          (spi_clk),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .cfg_ring_pos      (),
    .cfg_delay         (cfg_delay),
    .reset_core        (reset_core),
    .reset_ring        (reset_ring),
    .reset_sym         (reset_sym),
    .coef_cmd_valid    (coef_cmd_valid),
    .coef_cmd_op       (coef_cmd_op),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_busy         (coef_busy),
    .clear_busy        (clear_busy),
    .coef_rdata_valid  (coef_rdata_valid),
    .coef_rdata        (coef_rdata),
    .ring_overflow_set (ring_overflow_set),
    .sym_overflow_set  (sym_overflow_set),
    .ring_mark_set     (ring_mark_set),
    .sym_mark_set      (sym_mark_set),
    .overrun_set       (overrun_set),
    .symbol_active     (symbol_active),
    .symbol_started    (restart)
  );

  // RECEIVERS
  sym_rx u_sym_rx (
    .sym_in_clk      (sym_clk),
    .raw_rst_n       (sym_raw_rst_n),
    .test_mode       (test_mode),
    .beat_data       (sym_in_data),
    .beat_frame      (sym_in_frame),
    .store_clk       (sym_store_clk),
    .store_men       (sym_store_men),
    .store_wen       (sym_store_wen),
    .store_addr      (sym_store_addr),
    .store_din       (sym_store_din),
    .tone_count_gray (tone_count_gray),
    .mark_toggle     (sym_mark_toggle),
    .mark_count      (sym_mark_count)
  );

  ring_rx u_ring_rx (
    .ring_in_clk     (ring_clk),
    .raw_rst_n       (ring_raw_rst_n),
    .test_mode       (test_mode),
    .beat_data       (ring_in_data),
    .beat_frame      (ring_in_frame),
    .store_clk       (ring_store_clk),
    .store_men       (ring_store_men),
    .store_wen       (ring_store_wen),
    .store_addr      (ring_store_addr),
    .store_din       (ring_store_din),
    .slot_count_gray (slot_count_gray),
    .mark_toggle     (ring_mark_toggle),
    .mark_count      (ring_mark_count),
    .mark_place      (ring_mark_place)
  );

  // SCHEDULE
  scheduler u_scheduler (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .rst_n            (datapath_rst_n),
    .symbol_start     (symbol_start),
    .cfg_delay        (cfg_delay),
    .clear_hold       (clear_hold),
    .coef_drop        (coef_drop),
    .sym_ready        (sym_ready),
    .ring_ready       (ring_ready),
    .en_q             (en_q),
    .en_next          (en_next),
    .cycle            (cycle),
    .tone             (tone),
    .tone_valid       (tone_valid),
    .previous_valid   (previous_valid),
    .older_valid      (older_valid),
    .ring_first       (ring_first),
    .tone_first       (tone_first),
    .older_tone_first (older_tone_first),
    .preamble         (preamble),
    .active           (active),
    .symbol_active    (symbol_active),
    .restart          (restart),
    .strobe           (strobe),
    .strobe_level     (strobe_level),
    .overrun_set      (overrun_set)
  );

  // BROADCAST PHASE
  // Line 0 of broadcast phases 0, 1 and 2 reaches E5 in cycles 9, 1 and 5.
  always_comb begin
    if (cycle >= 4'd7 && cycle <= 4'd10) begin
      broadcast_phase = 2'd0;
    end else if (cycle >= 4'd3 && cycle <= 4'd6) begin
      broadcast_phase = 2'd2;
    end else begin
      broadcast_phase = 2'd1;
    end
    accumulate_first = (cycle == 4'd1) || (cycle == 4'd5) || (cycle == 4'd9);
  end

  // STORES
  sym_store #(.LANES(LANES)) u_sym_store (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .en_q            (en_q),
    .reset_sym       (reset_sym),
    .restart         (restart),
    .strobe_level    (strobe_level),
    .active          (active),
    .cycle           (cycle),
    .tone            (tone),
    .tone_valid      (tone_valid),
    .store_clk       (sym_store_clk),
    .store_men       (sym_store_men),
    .store_wen       (sym_store_wen),
    .store_addr      (sym_store_addr),
    .store_din       (sym_store_din),
    .tone_count_gray (tone_count_gray),
    .mark_toggle     (sym_mark_toggle),
    .mark_count      (sym_mark_count),
    .ready           (sym_ready),
    .overflow_set    (sym_overflow_set),
    .mark_set        (sym_mark_set),
    .west_symbol     (west_symbol),
    .east_symbol     (east_symbol)
  );

  ring_store u_ring_store (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .en_q            (en_q),
    .reset_ring      (reset_ring),
    .restart         (restart),
    .strobe          (strobe),
    .active          (active),
    .cycle           (cycle),
    .tone1           (tone[1]),
    .tone_valid      (tone_valid[3:1]),
    .previous_valid  (previous_valid[3:1]),
    .store_clk       (ring_store_clk),
    .store_men       (ring_store_men),
    .store_wen       (ring_store_wen),
    .store_addr      (ring_store_addr),
    .store_din       (ring_store_din),
    .slot_count_gray (slot_count_gray),
    .mark_toggle     (ring_mark_toggle),
    .mark_count      (ring_mark_count),
    .mark_place      (ring_mark_place),
    .ready           (ring_ready),
    .overflow_set    (ring_overflow_set),
    .mark_set        (ring_mark_set),
    .upstream        (upstream)
  );

  coef_store #(.LANES(LANES)) u_coef (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .en_q            (en_q),
    .en_next         (en_next),
    .cycle           (cycle),
    .tone            (tone),
    .tone_valid      (tone_valid),
    .previous_valid3 (previous_valid[3]),
    .cmd_valid       (coef_cmd_valid),
    .cmd_op          (coef_cmd_op),
    .cmd_addr        (coef_addr),
    .cmd_wdata       (coef_wdata),
    .busy            (coef_busy),
    .clear_busy      (clear_busy),
    .clear_hold      (clear_hold),
    .rdata_valid     (coef_rdata_valid),
    .rdata           (coef_rdata),
    .drop            (coef_drop),
    .west_word       (west_word),
    .east_word       (east_word)
  );

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    // With fewer than eight lanes the schedule has no work for lane 6.
    localparam bit LANE_USED = (LANES == 8) || (i < 6);

    mac_lane #(.LANE(i), .LANES(LANES)) u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .enable           (en_q && LANE_USED),
      .phase            (broadcast_phase),
      .accumulate_first (accumulate_first),
      .west_word        (west_word),
      .east_word        (east_word),
      .west_symbol      (west_symbol),
      .east_symbol      (east_symbol),
      .acc_re           (acc_re[i]),
      .acc_im           (acc_im[i]),
      .acc_re_carry     (acc_re_carry[i]),
      .acc_im_carry     (acc_im_carry[i])
    );
  end

  // MERGE
  merge #(.LANES(LANES)) u_merge (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .en_q           (en_q),
    .cycle          (cycle),
    .acc_re         (acc_re),
    .acc_im         (acc_im),
    .acc_re_carry   (acc_re_carry),
    .acc_im_carry   (acc_im_carry),
    .upstream       (upstream),
    .east_symbol    (east_symbol),
    .previous_valid (previous_valid),
    .ring_beats     (ring_beats),
    .sym_lines      (sym_lines)
  );

  // TRANSMITTERS
  ring_tx u_ring_tx (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .en_q             (en_q),
    .cycle            (cycle),
    .preamble         (preamble),
    .slot_valid       (|previous_valid[2:0]),
    .slot_first       (ring_first),
    .older_slot_valid (|older_valid[2:0]),
    .beats            (ring_beats),
    .ring_out_clk     (ring_out_clk),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame)
  );

  sym_tx #(.LANES(LANES)) u_sym_tx (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .en_q             (en_q),
    .cycle            (cycle),
    .preamble         (preamble),
    .tone_valid       (previous_valid[3]),
    .tone_first       (tone_first),
    .older_tone_valid (older_valid[3]),
    .older_tone_first (older_tone_first),
    .lines            (sym_lines),
    .sym_out_clk      (sym_out_clk),
    .sym_out_data     (sym_out_data),
    .sym_out_frame    (sym_out_frame)
  );

  // SCAN
  assign scan_out = 4'd0;

endmodule
