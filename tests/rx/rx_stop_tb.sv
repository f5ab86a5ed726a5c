// Stops of the forwarded clock at both link receivers, checked against a model of their framing.
`timescale 1ns/1ps

module rx_stop_tb;

  localparam real PERIOD = 11.428;
  localparam real SETTLE = 1.0;         // falling edge to the checks
  localparam int STOP_PERIODS = 20;
  localparam int RESET_PERIODS = 4;
  localparam int PREAMBLE = 3;
  localparam int BEATS = 12;
  localparam int PLACES = 42;
  localparam int NONE = -1;

  typedef struct {
    logic [8:0]  addr;
    logic [31:0] din;
  } write_t;

  logic test_mode = 1'b0;
  int writes = 0;
  int stops = 0;

  function automatic logic [8:0] gray(input int count);
    logic [8:0] value = 9'(count);
    return value ^ (value >> 1);
  endfunction

  function automatic void fail(input string what);
    $display("RX FAIL %s", what);
    $fatal(1);
  endfunction

  // RING RECEIVER
  logic ring_clk = 1'b0;
  logic ring_rst_n;            // unknown until its first fall, which resets the receiver
  logic [23:0] ring_data = '0;
  logic ring_frame = 1'b0;
  wire ring_store_clk, ring_store_men, ring_store_wen, ring_mark_toggle;
  wire [8:0] ring_store_addr;
  wire [31:0] ring_store_din;
  wire [6:0] ring_count_gray;
  wire [5:0] ring_mark_count, ring_mark_place;

  ring_rx u_ring_rx (
    .ring_in_clk     (ring_clk),
    .raw_rst_n       (ring_rst_n),
    .test_mode       (test_mode),
    .beat_data       (ring_data),
    .beat_frame      (ring_frame),
    .store_clk       (ring_store_clk),
    .store_men       (ring_store_men),
    .store_wen       (ring_store_wen),
    .store_addr      (ring_store_addr),
    .store_din       (ring_store_din),
    .slot_count_gray (ring_count_gray),
    .mark_toggle     (ring_mark_toggle),
    .mark_count      (ring_mark_count),
    .mark_place      (ring_mark_place)
  );

  // RING MODEL
  int ring_beat = NONE;        // last beat taken, NONE between slots
  bit ring_marked = 1'b0;
  int ring_slots = 0;          // finished since reset
  bit ring_begun = 1'b0;       // beat 0 written, beat 11 not yet
  int ring_mark_slot = NONE;
  logic ring_toggle;
  bit ring_held = 1'b0;        // clock stopped
  realtime ring_fall = 0.0;    // last falling edge
  write_t ring_writes[$];

  // Returns the beat index taken, or NONE for a dropped beat.
  function automatic int ring_model(input logic [23:0] data, input logic frame);
    int beat;
    if (ring_beat == NONE) begin
      if (!frame) return NONE;
      beat = 0;
    end else if (ring_beat == 0)
      beat = 1;
    else
      beat = frame ? 0 : ring_beat + 1;
    if (beat == 0) begin
      ring_marked = 1'b0;
      ring_begun = 1'b1;
    end
    if (beat == 1) ring_marked = frame;

    ring_writes.push_back('{9'(BEATS * (ring_slots % PLACES) + beat), {7'b0, frame, data}});
    ring_beat = beat;
    if (beat == BEATS - 1) begin
      if (ring_marked) begin
        ring_toggle = ~ring_toggle;
        ring_mark_slot = ring_slots;
      end
      ring_slots++;
      ring_begun = 1'b0;
      ring_beat = NONE;
    end
    return beat;
  endfunction

  function automatic void ring_check(input string when);
    int half = 2 * ring_slots + ring_begun;

    if (ring_writes.size() != 0)
      fail($sformatf("ring word %0d not written %s", ring_writes[0].addr, when));
    if (^ring_count_gray !== ring_begun)
      fail($sformatf("ring slot_count_gray %h %s is %s", ring_count_gray, when,
                     ring_begun ? "even inside a slot" : "odd between slots"));
    if (ring_count_gray !== 7'(gray(half % 128)))
      fail($sformatf("ring slot_count_gray %h %s, expected %h (half slot %0d)", ring_count_gray, when,
                     7'(gray(half % 128)), half));
    if (ring_mark_toggle !== ring_toggle)
      fail($sformatf("ring mark_toggle %b %s, expected %b", ring_mark_toggle, when, ring_toggle));
    if (ring_mark_slot != NONE
        && (ring_mark_count !== 6'(ring_mark_slot % 64) || ring_mark_place !== 6'(ring_mark_slot % PLACES)))
      fail($sformatf("ring mark_count %0d mark_place %0d %s, expected %0d and %0d", ring_mark_count, ring_mark_place,
                     when, ring_mark_slot % 64, ring_mark_slot % PLACES));
  endfunction

  // RING STORE WRITES
  always @(posedge ring_store_clk)
    if (ring_rst_n) begin
      if ($isunknown({ring_store_men, ring_store_wen}))
        fail($sformatf("ring store_men %b store_wen %b at %0.3f ns", ring_store_men, ring_store_wen, $realtime));
      if (ring_store_men && ring_store_wen) begin
        if (ring_writes.size() == 0)
          fail($sformatf("ring write to word %0d at %0.3f ns, none due", ring_store_addr, $realtime));
        if (ring_store_addr !== ring_writes[0].addr || ring_store_din !== ring_writes[0].din)
          fail($sformatf("ring write %h to word %0d at %0.3f ns, expected %h to word %0d", ring_store_din, ring_store_addr,
                         $realtime, ring_writes[0].din, ring_writes[0].addr));
        void'(ring_writes.pop_front());
        writes++;
      end
    end

  always @(ring_store_clk, ring_store_men, ring_store_wen, ring_store_addr, ring_store_din, ring_count_gray,
           ring_mark_toggle, ring_mark_count, ring_mark_place)
    if (ring_held) fail($sformatf("ring outputs changed at %0.3f ns with the clock stopped", $realtime));

  // The sender sets ring_fall before it lowers the clock, so this sees the edge of the same time step.
  always @(ring_count_gray, ring_mark_toggle, ring_mark_count, ring_mark_place)
    if (ring_rst_n === 1'b1 && (ring_clk !== 1'b0 || $realtime - ring_fall >= SETTLE))
      fail($sformatf("ring count or mark changed at %0.3f ns with the clock %b, %0.3f ns after its falling edge",
                     $realtime, ring_clk, $realtime - ring_fall));

  // RING SENDER
  // Data and frame change a quarter period before each rising edge, the sender's
  // three quarters after the previous one.
  task automatic ring_send(input logic [23:0] data, input logic frame, output string when);
    int slot = ring_slots;
    int beat = ring_model(data, frame);

    when = beat == NONE ? $sformatf("after a dropped beat at %0.3f ns", $realtime + PERIOD / 4)
                        : $sformatf("after slot %0d beat %0d", slot, beat);
    ring_data = data;
    ring_frame = frame;
    #(PERIOD / 4) ring_clk = 1'b1;
    #(PERIOD / 2) ring_fall = $realtime;
    ring_clk = 1'b0;
    #(SETTLE) ring_check(when);
    #(PERIOD / 4 - SETTLE);
  endtask

  task automatic ring_stop(input string when);
    ring_held = 1'b1;
    #(STOP_PERIODS * PERIOD);
    ring_held = 1'b0;
    ring_check({"at the end of a stop ", when});
    stops++;
  endtask

  // One slot. Frame is high on beat 0, on beat 1 with MARK, and on the RESTART-th beat
  // sent, which starts the slot again. The clock stops after the STOP-th beat sent.
  task automatic ring_slot(input bit mark, input int stop = NONE, input int restart = NONE);
    int first = restart == NONE ? 0 : restart;
    string when;

    for (int sent = 0; sent < first + BEATS; sent++) begin
      ring_send(24'($urandom), sent == 0 || sent == first || (mark && sent == first + 1), when);
      if (sent == stop) ring_stop(when);
    end
  endtask

  task automatic ring_reset();
    string when;

    ring_rst_n = 1'b0;
    #(RESET_PERIODS * PERIOD);
    if ($isunknown(ring_mark_toggle)) fail("ring mark_toggle unknown in reset");
    ring_toggle = ring_mark_toggle;
    ring_rst_n = 1'b1;
    #(PERIOD);
    repeat (PREAMBLE) ring_send(24'd0, 1'b0, when);
  endtask

  // RING RUN
  // Past 42 slots the places wrap, past 64 the count. A restart leaves the count
  // odd, so the new beat 0 must not step it again.
  task automatic ring_run();
    string when;

    ring_reset();

    ring_slot(.mark(1'b1));
    repeat (3) ring_slot(.mark(1'b0));
    ring_slot(.mark(1'b0), .stop(11));
    ring_slot(.mark(1'b0));

    ring_slot(.mark(1'b0), .stop(0));
    ring_slot(.mark(1'b0), .stop(5), .restart(6));
    ring_slot(.mark(1'b0), .stop(6), .restart(6));
    ring_slot(.mark(1'b0), .stop(17), .restart(6));

    repeat (2) ring_send(24'($urandom), 1'b0, when);
    ring_slot(.mark(1'b1), .stop(11));
    ring_slot(.mark(1'b0), .stop(11));

    while (ring_slots < 45) ring_slot(.mark(1'b0));
    ring_slot(.mark(1'b1), .stop(11));
    while (ring_slots < 70) ring_slot(.mark(1'b0));
    ring_slot(.mark(1'b1), .stop(14), .restart(3));
    ring_slot(.mark(1'b0), .stop(11));
  endtask

  // SYMBOL RECEIVER
  logic sym_clk = 1'b0;
  logic sym_rst_n;
  logic [7:0] sym_data = '0;
  logic sym_frame = 1'b0;
  wire sym_store_clk, sym_store_men, sym_store_wen, sym_mark_toggle;
  wire [8:0] sym_store_addr;
  wire [31:0] sym_store_din;
  wire [8:0] sym_count_gray;
  wire [7:0] sym_mark_count;

  sym_rx u_sym_rx (
    .sym_in_clk      (sym_clk),
    .raw_rst_n       (sym_rst_n),
    .test_mode       (test_mode),
    .beat_data       (sym_data),
    .beat_frame      (sym_frame),
    .store_clk       (sym_store_clk),
    .store_men       (sym_store_men),
    .store_wen       (sym_store_wen),
    .store_addr      (sym_store_addr),
    .store_din       (sym_store_din),
    .tone_count_gray (sym_count_gray),
    .mark_toggle     (sym_mark_toggle),
    .mark_count      (sym_mark_count)
  );

  // SYMBOL MODEL
  int sym_beat = NONE;
  bit sym_marked = 1'b0;
  int sym_tones = 0;
  bit sym_begun = 1'b0;        // first word written, beat 11 not yet
  int sym_mark_tone = NONE;
  logic sym_toggle;
  logic [31:0] sym_word;       // beats packed so far
  bit sym_held = 1'b0;
  realtime sym_fall = 0.0;
  write_t sym_writes[$];

  function automatic int sym_model(input logic [7:0] data, input logic frame);
    int beat;
    if (sym_beat == NONE) begin
      if (!frame) return NONE;
      beat = 0;
    end else if (sym_beat == 0)
      beat = 1;
    else
      beat = frame ? 0 : sym_beat + 1;
    if (beat == 0) sym_marked = 1'b0;
    if (beat == 1) sym_marked = frame;

    sym_word[8 * (beat % 4) +: 8] = data;
    if (beat % 4 == 3) sym_writes.push_back('{9'(4 * (sym_tones % 128) + beat / 4), sym_word});
    if (beat == 3) sym_begun = 1'b1;
    sym_beat = beat;
    if (beat == BEATS - 1) begin
      if (sym_marked) begin
        sym_toggle = ~sym_toggle;
        sym_mark_tone = sym_tones;
      end
      sym_tones++;
      sym_begun = 1'b0;
      sym_beat = NONE;
    end
    return beat;
  endfunction

  function automatic void sym_check(input string when);
    int half = 2 * sym_tones + sym_begun;

    if (sym_writes.size() != 0)
      fail($sformatf("symbol word %0d not written %s", sym_writes[0].addr, when));
    if (^sym_count_gray !== sym_begun)
      fail($sformatf("symbol tone_count_gray %h %s is %s", sym_count_gray, when,
                     sym_begun ? "even after the tone's first word" : "odd with no tone begun"));
    if (sym_count_gray !== gray(half % 512))
      fail($sformatf("symbol tone_count_gray %h %s, expected %h (half tone %0d)", sym_count_gray, when,
                     gray(half % 512), half));
    if (sym_mark_toggle !== sym_toggle)
      fail($sformatf("symbol mark_toggle %b %s, expected %b", sym_mark_toggle, when, sym_toggle));
    if (sym_mark_tone != NONE && sym_mark_count !== 8'(sym_mark_tone % 256))
      fail($sformatf("symbol mark_count %0d %s, expected %0d", sym_mark_count, when, sym_mark_tone % 256));
  endfunction

  // SYMBOL STORE WRITES
  always @(posedge sym_store_clk)
    if (sym_rst_n) begin
      if ($isunknown({sym_store_men, sym_store_wen}))
        fail($sformatf("symbol store_men %b store_wen %b at %0.3f ns", sym_store_men, sym_store_wen, $realtime));
      if (sym_store_men && sym_store_wen) begin
        if (sym_writes.size() == 0)
          fail($sformatf("symbol write to word %0d at %0.3f ns, none due", sym_store_addr, $realtime));
        if (sym_store_addr !== sym_writes[0].addr || sym_store_din !== sym_writes[0].din)
          fail($sformatf("symbol write %h to word %0d at %0.3f ns, expected %h to word %0d", sym_store_din, sym_store_addr,
                         $realtime, sym_writes[0].din, sym_writes[0].addr));
        void'(sym_writes.pop_front());
        writes++;
      end
    end

  always @(sym_store_clk, sym_store_men, sym_store_wen, sym_store_addr, sym_store_din, sym_count_gray,
           sym_mark_toggle, sym_mark_count)
    if (sym_held) fail($sformatf("symbol outputs changed at %0.3f ns with the clock stopped", $realtime));

  always @(sym_count_gray, sym_mark_toggle, sym_mark_count)
    if (sym_rst_n === 1'b1 && (sym_clk !== 1'b0 || $realtime - sym_fall >= SETTLE))
      fail($sformatf("symbol count or mark changed at %0.3f ns with the clock %b, %0.3f ns after its falling edge",
                     $realtime, sym_clk, $realtime - sym_fall));

  // SYMBOL SENDER
  task automatic sym_send(input logic [7:0] data, input logic frame, output string when);
    int tone = sym_tones;
    int beat = sym_model(data, frame);

    when = beat == NONE ? $sformatf("after a dropped beat at %0.3f ns", $realtime + PERIOD / 4)
                        : $sformatf("after tone %0d beat %0d", tone, beat);
    sym_data = data;
    sym_frame = frame;
    #(PERIOD / 4) sym_clk = 1'b1;
    #(PERIOD / 2) sym_fall = $realtime;
    sym_clk = 1'b0;
    #(SETTLE) sym_check(when);
    #(PERIOD / 4 - SETTLE);
  endtask

  task automatic sym_stop(input string when);
    sym_held = 1'b1;
    #(STOP_PERIODS * PERIOD);
    sym_held = 1'b0;
    sym_check({"at the end of a stop ", when});
    stops++;
  endtask

  task automatic sym_tone(input bit mark, input int stop = NONE, input int restart = NONE);
    int first = restart == NONE ? 0 : restart;
    string when;

    for (int sent = 0; sent < first + BEATS; sent++) begin
      sym_send(8'($urandom), sent == 0 || sent == first || (mark && sent == first + 1), when);
      if (sent == stop) sym_stop(when);
    end
  endtask

  task automatic sym_reset();
    string when;

    sym_rst_n = 1'b0;
    #(RESET_PERIODS * PERIOD);
    if ($isunknown(sym_mark_toggle)) fail("symbol mark_toggle unknown in reset");
    sym_toggle = sym_mark_toggle;
    sym_rst_n = 1'b1;
    #(PERIOD);
    repeat (PREAMBLE) sym_send(8'd0, 1'b0, when);
  endtask

  // SYMBOL RUN
  // Past 128 tones the store words wrap, past 256 the count. A restart on beat 3
  // writes no word and leaves the count even, and one after beat 3 leaves it odd.
  task automatic sym_run();
    string when;

    sym_reset();

    sym_tone(.mark(1'b1));
    repeat (3) sym_tone(.mark(1'b0));
    sym_tone(.mark(1'b0), .stop(11));
    sym_tone(.mark(1'b0));

    sym_tone(.mark(1'b0), .stop(0));
    sym_tone(.mark(1'b0), .stop(5), .restart(6));
    sym_tone(.mark(1'b0), .stop(9), .restart(6));
    sym_tone(.mark(1'b0), .stop(17), .restart(6));
    sym_tone(.mark(1'b0), .stop(2));
    sym_tone(.mark(1'b0), .stop(3));
    sym_tone(.mark(1'b0), .stop(3), .restart(3));

    repeat (2) sym_send(8'($urandom), 1'b0, when);
    sym_tone(.mark(1'b1), .stop(11));
    sym_tone(.mark(1'b0), .stop(11));

    while (sym_tones < 130) sym_tone(.mark(1'b0));
    sym_tone(.mark(1'b1), .stop(11));
    while (sym_tones < 260) sym_tone(.mark(1'b0));
    sym_tone(.mark(1'b1), .stop(14), .restart(3));
    sym_tone(.mark(1'b0), .stop(11));
  endtask

  // RUN
  initial begin
    ring_run();
    sym_run();
    $display("RX PASS %0d ring slots, %0d tones, %0d store writes, %0d stops", ring_slots, sym_tones, writes, stops);
    $finish;
  end

endmodule
