// Ring store against its copy with mutant 98, compared at every output the core reads.
module mark_sync_miter (
  input logic        clk,
  input logic        core_rst_n,
  input logic        rst_n,
  input logic        scan_en,
  input logic        en_q,
  input logic        reset_ring,
  input logic        restart,
  input logic        strobe,
  input logic        active,
  input logic [3:0]  cycle,
  input logic [11:0] tone1,
  input logic [3:1]  tone_valid,
  input logic [3:1]  previous_valid,
  input logic        store_clk,
  input logic        store_men,
  input logic        store_wen,
  input logic [8:0]  store_addr,
  input logic [31:0] store_din,
  input logic [6:0]  slot_count_gray,
  input logic        mark_toggle,
  input logic [5:0]  mark_count,
  input logic [5:0]  mark_place
);

  logic design_ready;
  logic design_overflow_set;
  logic design_mark_set;
  logic mutant_ready;
  logic mutant_overflow_set;
  logic mutant_mark_set;
  logic first_q = 1'b1;

  ring_store u_design (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .en_q            (en_q),
    .reset_ring      (reset_ring),
    .restart         (restart),
    .strobe          (strobe),
    .active          (active),
    .cycle           (cycle),
    .tone1           (tone1),
    .tone_valid      (tone_valid),
    .previous_valid  (previous_valid),
    .store_clk       (store_clk),
    .store_men       (store_men),
    .store_wen       (store_wen),
    .store_addr      (store_addr),
    .store_din       (store_din),
    .slot_count_gray (slot_count_gray),
    .mark_toggle     (mark_toggle),
    .mark_count      (mark_count),
    .mark_place      (mark_place),
    .ready           (design_ready),
    .overflow_set    (design_overflow_set),
    .mark_set        (design_mark_set),
    .upstream        ()
  );

  ring_store_mutant u_mutant (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .en_q            (en_q),
    .reset_ring      (reset_ring),
    .restart         (restart),
    .strobe          (strobe),
    .active          (active),
    .cycle           (cycle),
    .tone1           (tone1),
    .tone_valid      (tone_valid),
    .previous_valid  (previous_valid),
    .store_clk       (store_clk),
    .store_men       (store_men),
    .store_wen       (store_wen),
    .store_addr      (store_addr),
    .store_din       (store_din),
    .slot_count_gray (slot_count_gray),
    .mark_toggle     (mark_toggle),
    .mark_count      (mark_count),
    .mark_place      (mark_place),
    .ready           (mutant_ready),
    .overflow_set    (mutant_overflow_set),
    .mark_set        (mutant_mark_set),
    .upstream        ()
  );

  // RESET
  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (!core_rst_n && !rst_n);
    end
  end

  // COMPARE
  // The store's read port stands in for upstream, which holds the words read at those addresses.
  always_comb begin
    assert (design_ready == mutant_ready);
    assert (design_overflow_set == mutant_overflow_set);
    assert (design_mark_set == mutant_mark_set);
    assert (u_design.read_men == u_mutant.read_men);
    assert (u_design.read_addr == u_mutant.read_addr);
  end

endmodule

// Mutant 98: u_mark_sync's output register read inverted.
module furth_sync_inverted (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_q;

  furth_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (sync_q)
  );

  assign q = ~sync_q;

endmodule
