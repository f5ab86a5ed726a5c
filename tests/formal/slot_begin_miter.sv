// Ring receiver against its copy with mutant 107, compared at every output.
module slot_begin_miter (
  input logic        ring_in_clk,
  input logic        raw_rst_n,
  input logic        test_mode,
  input logic [23:0] beat_data,
  input logic        beat_frame
);

  logic        first;
  logic        design_store_clk;
  logic        design_store_men;
  logic        design_store_wen;
  logic [8:0]  design_store_addr;
  logic [31:0] design_store_din;
  logic [6:0]  design_slot_count_gray;
  logic        design_mark_toggle;
  logic [5:0]  design_mark_count;
  logic [5:0]  design_mark_place;
  logic        mutant_store_clk;
  logic        mutant_store_men;
  logic        mutant_store_wen;
  logic [8:0]  mutant_store_addr;
  logic [31:0] mutant_store_din;
  logic [6:0]  mutant_slot_count_gray;
  logic        mutant_mark_toggle;
  logic [5:0]  mutant_mark_count;
  logic [5:0]  mutant_mark_place;

  ring_rx u_design (
    .ring_in_clk     (ring_in_clk),
    .raw_rst_n       (raw_rst_n),
    .test_mode       (test_mode),
    .beat_data       (beat_data),
    .beat_frame      (beat_frame),
    .store_clk       (design_store_clk),
    .store_men       (design_store_men),
    .store_wen       (design_store_wen),
    .store_addr      (design_store_addr),
    .store_din       (design_store_din),
    .slot_count_gray (design_slot_count_gray),
    .mark_toggle     (design_mark_toggle),
    .mark_count      (design_mark_count),
    .mark_place      (design_mark_place)
  );

  ring_rx_mutant u_mutant (
    .ring_in_clk     (ring_in_clk),
    .raw_rst_n       (raw_rst_n),
    .test_mode       (test_mode),
    .beat_data       (beat_data),
    .beat_frame      (beat_frame),
    .store_clk       (mutant_store_clk),
    .store_men       (mutant_store_men),
    .store_wen       (mutant_store_wen),
    .store_addr      (mutant_store_addr),
    .store_din       (mutant_store_din),
    .slot_count_gray (mutant_slot_count_gray),
    .mark_toggle     (mutant_mark_toggle),
    .mark_count      (mutant_mark_count),
    .mark_place      (mutant_mark_place)
  );

  // RESET
  // The port data register has no reset, so both copies start with the same
  // word in it, as one chip would.
  first_step u_first_step (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!raw_rst_n);
      assume (u_design.pin_data == u_mutant.pin_data);
    end
  end

  // COMPARE
  always_comb begin
    assert (design_store_clk == mutant_store_clk);
    assert (design_store_men == mutant_store_men);
    assert (design_store_wen == mutant_store_wen);
    assert (design_store_addr == mutant_store_addr);
    assert (design_store_din == mutant_store_din);
    assert (design_slot_count_gray == mutant_slot_count_gray);
    assert (design_mark_toggle == mutant_mark_toggle);
    assert (design_mark_count == mutant_mark_count);
    assert (design_mark_place == mutant_mark_place);
  end

endmodule
