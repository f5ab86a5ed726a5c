// Ring store read side with arrival, the read pointer and the upstream beat staging.
module ring_store (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              en_q,
  input  logic              reset_ring,
  input  logic              restart,
  input  logic              strobe,
  input  logic              active,
  input  logic [3:0]        cycle,
  input  logic [11:0]       tone1,            // ring slot s-D that the current slot consumes
  input  logic [3:1]        tone_valid,
  input  logic [3:1]        previous_valid,
  input  logic              store_clk,
  input  logic              store_men,
  input  logic              store_wen,
  input  logic [8:0]        store_addr,
  input  logic [31:0]       store_din,
  input  logic [6:0]        slot_count_gray,
  input  logic              mark_toggle,
  input  logic [5:0]        mark_count,
  input  logic [5:0]        mark_place,
  output logic              ready,
  output logic              overflow_set,
  output logic              mark_set,
  output logic [11:0][23:0] upstream
);

  localparam logic [8:0] LAST_BASE = 9'd492;   // word of place 41
  localparam logic [5:0] STORE_SLOTS = 6'd42;

  logic [6:0]        count_gray;
  logic [6:0]        half_count;
  logic [5:0]        count;               // finished slots
  logic [5:0]        begun;               // slots whose beat 0 is written
  logic              toggle_sync;
  logic              mark_new;
  logic [1:0]        settle_q;            // cycles since reset, until the toggle synchronizer holds real samples
  logic              toggle_seen_q;
  logic              mark_fresh_q;        // a mark arrived that no symbol has taken yet
  logic [5:0]        read_count_q;        // count of the ring slot the current or next consuming slot reads
  logic [8:0]        read_base_q;
  logic [8:0]        previous_base_q;
  logic              pointer_ok_q;        // pointer realigned for the running symbol
  logic              pointer_seen_q;      // a mark was taken since the last reset
  logic              lost_q;
  logic              take_mark;
  logic              consuming;
  logic              previous_consuming;
  logic [5:0]        check_count;
  logic [5:0]        check_lead;
  logic [5:0]        oldest_count;        // oldest ring slot still in use
  logic [5:0]        store_lead;
  logic              ready_q;
  logic              overflow_q;
  logic              mark_set_q;
  logic [8:0]        mark_base;
  logic              read_men;
  logic [8:0]        read_addr;
  logic [31:0]       read_data;
  logic [11:0]       beat_clk;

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

  // SLOT COUNT
  furth_sync #(.WIDTH(7)) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slot_count_gray),
    .q     (count_gray)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      half_count[i] = ^(count_gray >> i);
    end
  end

  assign count = half_count[6:1];
  assign begun = count + {5'd0, half_count[0]};

  // MARK RECORD
  // It is cleared by the chip reset and not by RESET.core, to keep a mark that arrives while the core is held.
  furth_sync u_mark_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mark_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_q <= 2'd0;
      toggle_seen_q <= 1'b0;
      mark_fresh_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
      if (toggle_sync != toggle_seen_q) begin
        mark_fresh_q <= 1'b1;
      end
      // The upstream chip sends its slot 0 only after the same strobe, so a mark still unused at the
      // strobe belongs to a symbol that never reached slot D and must not realign the new one.
      if (strobe) begin
        mark_fresh_q <= 1'b0;
      end
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
        mark_fresh_q <= 1'b0;
      end else if (reset_ring || take_mark) begin
        mark_fresh_q <= 1'b0;
      end
    end
  end

  // READ POINTER
  assign consuming = |tone_valid[3:1];
  assign previous_consuming = |previous_valid[3:1];
  assign mark_new = mark_fresh_q;
  assign take_mark = active && !pointer_ok_q && !lost_q && mark_new
                  && (tone1 == 12'd0) && (cycle == 4'd0) && !restart;
  assign mark_base = {mark_place, 3'b000} + {1'b0, mark_place, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count_q <= 6'd0;
      read_base_q <= 9'd0;
      previous_base_q <= 9'd0;
      pointer_ok_q <= 1'b0;
      pointer_seen_q <= 1'b0;
      lost_q <= 1'b0;
      mark_set_q <= 1'b0;
    end else begin
      mark_set_q <= 1'b0;
      if (en_q && cycle == 4'd11) begin
        previous_base_q <= read_base_q;
      end
      if (reset_ring) begin
        pointer_ok_q <= 1'b0;
        pointer_seen_q <= 1'b0;
        lost_q <= 1'b1;
      end else if (restart) begin
        pointer_ok_q <= 1'b0;
        lost_q <= 1'b0;
      end else if (take_mark) begin
        read_count_q <= mark_count;
        read_base_q <= mark_base;
        pointer_ok_q <= 1'b1;
        pointer_seen_q <= 1'b1;
        mark_set_q <= pointer_seen_q && (mark_count != read_count_q);
      end else if (en_q && cycle == 4'd11 && consuming) begin
        read_count_q <= read_count_q + 6'd1;
        read_base_q <= (read_base_q == LAST_BASE) ? 9'd0 : read_base_q + 9'd12;
      end
    end
  end

  // ARRIVAL
  assign check_count = read_count_q + {5'd0, (cycle != 4'd0) && consuming};
  assign check_lead = count - check_count;
  assign oldest_count = read_count_q - {5'd0, (cycle <= 4'd3) && previous_consuming};
  assign store_lead = begun - oldest_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      if (restart || reset_ring) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= pointer_ok_q && !lost_q && (check_lead != 6'd0);
      end
      overflow_q <= pointer_seen_q && !lost_q && (store_lead > STORE_SLOTS);
    end
  end

  // READS
  // Beats 0 to 7 are read in cycles 4 to 11 of the consuming slot and beats 8 to 11 in cycles 0 to 3 of the next.
  always_comb begin
    if (cycle >= 4'd4) begin
      read_addr = read_base_q + 9'(cycle - 4'd4);
      read_men = en_q && consuming && pointer_ok_q;
    end else begin
      read_addr = previous_base_q + 9'(cycle + 4'd8);
      read_men = en_q && previous_consuming;
    end
  end

  // STAGING
  for (genvar b = 0; b < 12; b++) begin : g_beat
    localparam logic [3:0] LOAD_CYCLE = 4'((b + 5) % 12);

    logic [23:0] beat_q;

    furth_clock_gate u_gate (
      .clk         (clk),
      .enable      (en_q && cycle == LOAD_CYCLE),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[b])
    );

    always_ff @(posedge beat_clk[b]) begin
      beat_q <= read_data[23:0];
    end

    assign upstream[b] = beat_q;
  end

  assign ready = ready_q;
  assign overflow_set = overflow_q;
  assign mark_set = mark_set_q;

endmodule
