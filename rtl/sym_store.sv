// Symbol store read side with arrival, base and free tracking, staging and the two-symbol broadcast.
module sym_store #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             en_q,
  input  logic             reset_sym,
  input  logic             restart,
  input  logic             strobe_level,
  input  logic             active,
  input  logic [3:0]       cycle,
  input  logic [3:0][11:0] tone,
  input  logic [3:0]       tone_valid,
  input  logic             store_clk,
  input  logic             store_men,
  input  logic             store_wen,
  input  logic [8:0]       store_addr,
  input  logic [31:0]      store_din,
  input  logic [8:0]       tone_count_gray,
  input  logic             mark_toggle,
  input  logic [7:0]       mark_count,
  output logic             ready,
  output logic             overflow_set,
  output logic             mark_set,
  output logic [23:0]      west_symbol,
  output logic [23:0]      east_symbol
);

  localparam logic [11:0] LAST_TONE = 12'd1535;
  localparam logic [10:0] MARK_AGE = 11'd1600;

  logic [8:0]        count_gray;
  logic [8:0]        half_count;
  logic [7:0]        count;        // finished tones
  logic [7:0]        begun;        // tones whose first word is written
  logic              toggle_sync;
  logic              mark_new;
  logic [1:0]        settle_q;     // cycles since reset, until the toggle synchronizer holds real samples
  logic              toggle_seen_q;
  logic              mark_fresh_q; // a mark arrived that no symbol has taken yet
  logic              mark_arrival;
  logic              mark_own_q;   // the unused mark belongs to the last strobe's symbol, not to the next
  logic              strobe_last_q;
  logic              strobe_seen;
  logic [12:0]       since_q;      // cycles since the last strobe, up to 8,191
  logic              window_open;
  logic [10:0]       age_q;        // cycles since the last mark, up to MARK_AGE
  logic              mark_stale;
  logic [7:0]        base_q;
  logic              base_ok_q;    // base taken for the running symbol
  logic              base_seen_q;  // a base was taken since the last reset
  logic              lost_q;       // receiver was reset during this symbol
  logic [13:0]       wait_q;       // cycles since the strobe without a base; bit 13 ends the wait
  logic              take_mark;
  logic [7:0]        check_tone;
  logic [7:0]        check_lead;
  logic              ready_q;
  logic [7:0]        oldest;
  logic [7:0]        oldest_lead;
  logic              overflow_q;
  logic              mark_set_q;
  logic [1:0]        read_group;
  logic [1:0]        read_word;
  logic [6:0]        read_tone;
  logic              read_men;
  logic [8:0]        read_addr;
  logic [31:0]       read_data;
  logic [11:0]       stage_clk;
  logic [3:0][95:0]  stage_q;      // staged tone words of groups 0 to 3
  logic [1:0]        phase;
  logic [1:0]        line;
  logic [1:0]        east_group;

  // STORE
  furth_sram_2p512x32 u_store (
    .a_clk  (store_clk),
    .a_men  (store_men),
    .a_wen  (store_wen),
    .a_addr (store_addr),
    .a_din  (store_din),
    .b_clk  (clk),
    .b_men  (read_men),
    .b_ren  (read_men),
    .b_addr (read_addr),
    .b_dout (read_data)
  );

  // TONE COUNT
  furth_sync #(.WIDTH(9)) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tone_count_gray),
    .q     (count_gray)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      half_count[i] = ^(count_gray >> i);
    end
  end

  assign count = half_count[8:1];
  assign begun = count + {7'd0, half_count[0]};

  // MARK RECORD
  // It is cleared by the chip reset and not by RESET.core, to keep a mark that arrives while the core is held.
  // A mark that arrives in the 8,192 cycles after a strobe, or is unused at it, belongs to that strobe's
  // symbol. A later mark belongs to the next strobe's symbol only if it is at most MARK_AGE cycles old
  // at that strobe, because the DSP sends tone 0 at most 128 tones (1,536 cycles) ahead of its strobe.
  // Each strobe drops every other unused mark, so a later symbol never takes an earlier symbol's mark.
  furth_sync u_mark_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mark_toggle),
    .q     (toggle_sync)
  );

  assign mark_arrival = toggle_sync != toggle_seen_q;
  assign strobe_seen = (settle_q == 2'd3) && strobe_level && !strobe_last_q;
  assign window_open = !(&since_q);
  assign mark_stale = age_q == MARK_AGE;

  // A receiver reset drops every unused mark, and the toggle that it moves is no mark.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_q <= 2'd0;
      toggle_seen_q <= 1'b0;
      strobe_last_q <= 1'b0;
      since_q <= 13'h1fff;
      age_q <= 11'd0;
      mark_fresh_q <= 1'b0;
      mark_own_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
      strobe_last_q <= strobe_level;
      if (mark_arrival) begin
        age_q <= 11'd0;
      end else if (!mark_stale) begin
        age_q <= age_q + 11'd1;
      end
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
        mark_fresh_q <= 1'b0;
      end else if (strobe_seen) begin
        since_q <= 13'd0;
        mark_own_q <= 1'b1;
        if (reset_sym || (mark_fresh_q && (mark_own_q || mark_stale) && !mark_arrival)) begin
          mark_fresh_q <= 1'b0;
        end else if (mark_arrival) begin
          mark_fresh_q <= 1'b1;
        end
      end else begin
        if (window_open) begin
          since_q <= since_q + 13'd1;
        end
        if (reset_sym || take_mark) begin
          mark_fresh_q <= 1'b0;
        end else if (mark_arrival) begin
          mark_fresh_q <= 1'b1;
          mark_own_q <= window_open;
        end
      end
    end
  end

  // BASE
  assign mark_new = mark_fresh_q && mark_own_q;
  assign take_mark = active && !base_ok_q && !lost_q && !wait_q[13] && mark_new
                  && (tone[0] == 12'd0) && (cycle == 4'd0) && !restart;

  // The DSP sends the next symbol's tone 0 up to its lead ahead of the strobe, so a symbol
  // whose own mark was lost must stop waiting long before that, or it takes the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q <= 14'd0;
    end else if (restart) begin
      wait_q <= 14'd0;
    end else if (active && !base_ok_q && !wait_q[13]) begin
      wait_q <= wait_q + 14'd1;
    end
  end

  // The mark count is stable around the toggle, so it is read directly once the toggle is through its synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= 8'd0;
      base_ok_q <= 1'b0;
      base_seen_q <= 1'b0;
      lost_q <= 1'b0;
      mark_set_q <= 1'b0;
    end else begin
      mark_set_q <= 1'b0;
      if (reset_sym) begin
        base_ok_q <= 1'b0;
        base_seen_q <= 1'b0;
        lost_q <= 1'b1;
      end else if (restart) begin
        base_ok_q <= 1'b0;
        lost_q <= 1'b0;
      end else if (take_mark) begin
        base_q <= mark_count;
        base_ok_q <= 1'b1;
        base_seen_q <= 1'b1;
        mark_set_q <= base_seen_q && (mark_count != base_q);
      end else if (active && !base_ok_q && !lost_q && wait_q == 14'h1fff) begin
        mark_set_q <= base_seen_q;
      end
    end
  end

  // ARRIVAL
  assign check_tone = tone[0][7:0] + {7'd0, cycle != 4'd0};
  assign check_lead = count - base_q - check_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (restart || reset_sym) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= base_ok_q && !lost_q && (check_lead != 8'd0);
    end
  end

  // FREE TRACKING
  assign oldest = base_q + (tone[3][11] ? 8'd0 : tone[3][7:0]);
  assign oldest_lead = begun - oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= active && base_ok_q && !lost_q && ($signed(tone[3]) <= $signed(LAST_TONE))
                 && (oldest_lead > 8'd128);
    end
  end

  // READS
  // Cycles 0 to 5 read groups 0 and 1 alternately, cycles 6 to 11 groups 2 and 3, word by word.
  always_comb begin
    read_group = {cycle >= 4'd6, cycle[0]};
    read_word = (cycle >= 4'd6) ? 2'((cycle - 4'd6) >> 1) : 2'(cycle >> 1);
  end

  assign read_tone = base_q[6:0] + tone[read_group][6:0];
  assign read_men = en_q && tone_valid[read_group];
  assign read_addr = {read_tone[6:0], read_word};

  // STAGING
  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar w = 0; w < 3; w++) begin : g_word
      localparam int READ_CYCLE = (g < 2) ? (2 * w + g) : (6 + 2 * w + (g - 2));
      localparam logic [3:0] LOAD_CYCLE = 4'((READ_CYCLE + 1) % 12);

      furth_clock_gate u_gate (
        .clk         (clk),
        .enable      (en_q && cycle == LOAD_CYCLE),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[3*g+w])
      );

      logic [31:0] word_q;

      always_ff @(posedge stage_clk[3*g+w]) begin
        word_q <= read_data;
      end

      assign stage_q[g][32*w +: 32] = word_q;
    end
  end

  // BROADCAST
  // Broadcast cycles 7 to 10 carry phase 0, 11 to 2 phase 1 and 3 to 6 phase 2; the line is one ahead of the cycle.
  always_comb begin
    if (cycle >= 4'd7 && cycle <= 4'd10) begin
      phase = 2'd0;
    end else if (cycle >= 4'd3 && cycle <= 4'd6) begin
      phase = 2'd2;
    end else begin
      phase = 2'd1;
    end
    line = cycle[1:0] + 2'd1;
    if (phase == 2'd0 || (phase == 2'd1 && LANES < 8)) begin
      east_group = 2'd1;
    end else begin
      east_group = 2'd3;
    end
  end

  assign west_symbol = stage_q[(phase == 2'd0) ? 0 : 2][24*line +: 24];
  assign east_symbol = stage_q[east_group][24*line +: 24];

  assign ready = ready_q;
  assign overflow_set = overflow_q;
  assign mark_set = mark_set_q;

endmodule
