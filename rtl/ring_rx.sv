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
  output logic [6:0]  slot_count_gray,
  output logic        mark_toggle,
  output logic [5:0]  mark_count,
  output logic [5:0]  mark_place
);

  localparam logic [5:0] LAST_PLACE = 6'd41;
  localparam logic [8:0] LAST_BASE = 9'd492;   // first word of place 41

  logic        rst_n;
  logic        pin_frame;     // port registers, nothing in front of them
  logic [23:0] pin_data;
  logic [3:0]  beat_count;    // index the beat in the port registers takes, 0 while hunting
  logic [3:0]  beat_index;
  logic        beat_take;
  logic        beat_mark;
  logic        slot_marked;
  logic        slot_end;
  logic        slot_begin;
  logic [5:0]  slot_number;   // slot being received, mod 64
  logic [5:0]  slot_next;
  logic [5:0]  slot_place;    // store place of that slot, 0 to 41
  logic [8:0]  slot_base;     // its first word
  logic [8:0]  count_addr;    // slot_base + beat_count, the word of a beat that continues the slot
  logic [3:0]  count_next;
  logic [8:0]  base_next;

  // CLOCK AND RESET
  furth_reset_sync u_reset_sync (
    .clk       (ring_in_clk),
    .rst_n     (raw_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // The store's clock is this domain's low half, which the upstream chip's
  // duty cycle and the input pad shorten (specification, Clock's low half).
  furth_store_clock u_store_clock (
    .clk   (ring_in_clk),
    .clk_n (store_clk)
  );

  // PORT REGISTERS
  // The frame register clears with the domain, so that no write starts while it is held in reset.
  always_ff @(posedge ring_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_frame <= 1'b0;
    end else begin
      pin_frame <= beat_frame;
    end
  end

  always_ff @(posedge ring_in_clk) begin
    pin_data <= beat_data;
  end

  // FRAMING
  assign beat_mark = pin_frame && (beat_count == 4'd1);
  assign beat_take = pin_frame || (beat_count != 4'd0);
  assign slot_end = beat_take && (beat_index == 4'd11);
  assign slot_begin = beat_take && (beat_index == 4'd0);

  always_comb begin
    if (pin_frame && !beat_mark) begin
      beat_index = 4'd0;
    end else begin
      beat_index = beat_count;
    end
  end

  always_comb begin
    if (beat_take && beat_index != 4'd11) begin
      count_next = beat_index + 4'd1;
    end else begin
      count_next = 4'd0;
    end
  end

  always_ff @(posedge ring_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 4'd0;
    end else begin
      beat_count <= count_next;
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
  // Port A writes on the falling edge of the pulse that loaded the beat, so
  // a slot's last beat is stored even if the sender stops the clock after it.
  // The word's address is summed a pulse ahead, since the high half is short
  // when the sender's clock is.
  assign store_men = beat_take;
  assign store_wen = beat_take;
  assign store_addr = (pin_frame && !beat_mark) ? slot_base : count_addr;
  assign store_din = {7'd0, pin_frame, pin_data};

  // SLOT COUNT AND PLACE
  // These step on the rising edge after a slot's last beat, which is the
  // next slot's first one; the falling-edge count and mark below step in the
  // last beat's own pulse.
  assign slot_next = slot_number + 6'd1;

  always_comb begin
    if (!slot_end) begin
      base_next = slot_base;
    end else if (slot_place == LAST_PLACE) begin
      base_next = 9'd0;
    end else begin
      base_next = slot_base + 9'd12;
    end
  end

  always_ff @(posedge ring_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_number <= 6'd0;
      slot_place <= 6'd0;
    end else if (slot_end) begin
      slot_number <= slot_next;
      slot_place <= (slot_place == LAST_PLACE) ? 6'd0 : slot_place + 6'd1;
    end
  end

  always_ff @(posedge ring_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_base <= 9'd0;
      count_addr <= 9'd0;
    end else begin
      slot_base <= base_next;
      count_addr <= base_next + 9'(count_next);
    end
  end

  // COUNT AND MARK FOR THE CORE
  // They step only on falling edges that write a beat, and only the
  // core's synchronizers read them. The low Gray bit of the half count is
  // the inverted low bit of the slot number while a slot is stored. It steps
  // at beat 0 and the upper bits at beat 11.
  always_ff @(negedge ring_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count_gray <= 7'd0;
    end else begin
      if (slot_begin) begin
        slot_count_gray[0] <= ~slot_number[0];
      end
      if (slot_end) begin
        slot_count_gray[6:1] <= slot_next ^ (slot_next >> 1);
      end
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
