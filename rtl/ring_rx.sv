// Ring link receiver that deframes upstream beats into the ring store.
module ring_rx (
  input  logic        ring_in_clk,
  input  logic        raw_rst_n,
  input  logic        test_mode,
  input  logic [23:0] beat_data,
  input  logic        beat_frame,
  output logic        store_clk,
  output logic        store_men,
  output logic        store_wen,
  output logic [8:0]  store_addr,
  output logic [31:0] store_din,
  output logic [5:0]  slot_count_gray,
  output logic        mark_toggle,
  output logic [5:0]  mark_count,
  output logic [5:0]  mark_place
);

  localparam logic [5:0] LAST_PLACE = 6'd41;

  logic        rst_n;
  logic [3:0]  beat_count;    // index the next beat takes, 0 while hunting
  logic [3:0]  beat_index;
  logic        beat_take;
  logic        beat_mark;
  logic        store_write;
  logic [24:0] store_word;
  logic        slot_marked;
  logic        slot_end;
  logic [5:0]  slot_number;   // slot being received, mod 64
  logic [5:0]  slot_next;
  logic [5:0]  slot_place;    // store place of that slot, 0 to 41

  // CLOCK AND RESET
  furth_reset_sync u_reset_sync (
    .clk       (ring_in_clk),
    .rst_n     (raw_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  furth_clock_invert u_store_clock (
    .clk   (ring_in_clk),
    .clk_n (store_clk)
  );

  // FRAMING
  assign beat_mark = beat_frame && (beat_count == 4'd1);
  assign beat_take = beat_frame || (beat_count != 4'd0);

  always_comb begin
    if (beat_frame && !beat_mark) begin
      beat_index = 4'd0;
    end else begin
      beat_index = beat_count;
    end
  end

  always_ff @(posedge ring_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 4'd0;
    end else if (beat_take && beat_index != 4'd11) begin
      beat_count <= beat_index + 4'd1;
    end else begin
      beat_count <= 4'd0;
    end
  end

  always_ff @(posedge ring_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_marked <= 1'b0;
    end else if (beat_take && beat_index == 4'd0) begin
      slot_marked <= 1'b0;
    end else if (beat_mark) begin
      slot_marked <= 1'b1;
    end
  end

  // STORE WRITE
  // Port A writes on the falling edge, so everything it samples loads on the rising edge of the same pulse.
  always_ff @(posedge ring_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      store_write <= beat_take;
      slot_end <= beat_take && (beat_index == 4'd11);
    end
  end

  always_ff @(posedge ring_in_clk) begin
    store_addr <= 9'(slot_place) * 9'd12 + 9'(beat_index);
    store_word <= {beat_frame, beat_data};
  end

  assign store_men = store_write;
  assign store_wen = store_write;
  assign store_din = {7'd0, store_word};

  // SLOT COUNT, PLACE AND MARK
  assign slot_next = slot_number + 6'd1;

  always_ff @(negedge ring_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_number <= 6'd0;
      slot_count_gray <= 6'd0;
      slot_place <= 6'd0;
    end else if (slot_end) begin
      slot_number <= slot_next;
      slot_count_gray <= slot_next ^ (slot_next >> 1);
      slot_place <= (slot_place == LAST_PLACE) ? 6'd0 : slot_place + 6'd1;
    end
  end

  always_ff @(negedge ring_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_toggle <= 1'b0;
      mark_count <= 6'd0;
      mark_place <= 6'd0;
    end else if (slot_end && slot_marked) begin
      mark_toggle <= ~mark_toggle;
      mark_count <= slot_number;
      mark_place <= slot_place;
    end
  end

endmodule
