// Symbol link receiver that deframes DSP beats into the symbol store.
module sym_rx (
  input  logic        sym_in_clk,
  input  logic        raw_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  beat_data,
  input  logic        beat_frame,
  output logic        store_clk,
  output logic        store_men,
  output logic        store_wen,
  output logic [8:0]  store_addr,
  output logic [31:0] store_din,
  output logic [8:0]  tone_count_gray,
  output logic        mark_toggle,
  output logic [7:0]  mark_count
);

  logic            rst_n;
  logic            pin_frame;     // port registers, nothing in front of them
  logic [7:0]      pin_data;
  logic [3:0]      beat_count;    // index the beat in the port registers takes, 0 while hunting
  logic [3:0]      beat_index;
  logic            beat_take;
  logic            beat_mark;
  logic            tone_marked;
  logic            tone_end;
  logic            tone_first_word;
  logic [2:0][7:0] word_low;      // first three beats of the word being gathered
  logic [7:0]      tone_number;   // tone being received, mod 256
  logic [7:0]      tone_next;

  // CLOCK AND RESET
  furth_reset_sync u_reset_sync (
    .clk       (sym_in_clk),
    .rst_n     (raw_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  furth_clock_invert u_store_clock (
    .clk   (sym_in_clk),
    .clk_n (store_clk)
  );

  // PORT REGISTERS
  // The frame register clears with the domain, so that no write starts while it is held in reset.
  always_ff @(posedge sym_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_frame <= 1'b0;
    end else begin
      pin_frame <= beat_frame;
    end
  end

  always_ff @(posedge sym_in_clk) begin
    pin_data <= beat_data;
  end

  // FRAMING
  assign beat_mark = pin_frame && (beat_count == 4'd1);
  assign beat_take = pin_frame || (beat_count != 4'd0);
  assign tone_end = beat_take && (beat_index == 4'd11);
  assign tone_first_word = beat_take && (beat_index == 4'd3);

  always_comb begin
    if (pin_frame && !beat_mark) begin
      beat_index = 4'd0;
    end else begin
      beat_index = beat_count;
    end
  end

  always_ff @(posedge sym_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 4'd0;
    end else if (beat_take && beat_index != 4'd11) begin
      beat_count <= beat_index + 4'd1;
    end else begin
      beat_count <= 4'd0;
    end
  end

  always_ff @(posedge sym_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_marked <= 1'b0;
    end else if (beat_take && beat_index == 4'd0) begin
      tone_marked <= 1'b0;
    end else if (beat_mark) begin
      tone_marked <= 1'b1;
    end
  end

  // STORE WRITE
  // Four beats make a word. The first three wait in word_low, the fourth
  // comes straight from the port registers, and port A writes the word on
  // the falling edge of the fourth beat's pulse, so a tone's last word is
  // stored even if the DSP stops the clock after it.
  always_ff @(posedge sym_in_clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (beat_take && beat_index[1:0] == 2'(lane)) begin
        word_low[lane] <= pin_data;
      end
    end
  end

  assign store_men = beat_take && (beat_index[1:0] == 2'd3);
  assign store_wen = store_men;
  assign store_addr = {tone_number[6:0], beat_index[3:2]};
  assign store_din = {pin_data, word_low[2], word_low[1], word_low[0]};

  // TONE NUMBER
  // It steps on the rising edge after a tone's last beat, which is the next
  // tone's first one; the upper bits of the falling-edge count below step in
  // the last beat's own pulse.
  assign tone_next = tone_number + 8'd1;

  always_ff @(posedge sym_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_number <= 8'd0;
    end else if (tone_end) begin
      tone_number <= tone_next;
    end
  end

  // COUNT AND MARK FOR THE CORE
  // They step only on falling edges that write a word, and only the
  // core's synchronizers read them. The low Gray bit of the half count is
  // the inverted low bit of the tone number while a tone is stored. It steps
  // at the first word and the upper bits at the last.
  always_ff @(negedge sym_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_count_gray <= 9'd0;
    end else begin
      if (tone_first_word) begin
        tone_count_gray[0] <= ~tone_number[0];
      end
      if (tone_end) begin
        tone_count_gray[8:1] <= tone_next ^ (tone_next >> 1);
      end
    end
  end

  always_ff @(negedge sym_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_toggle <= 1'b0;
      mark_count <= 8'd0;
    end else if (tone_end && tone_marked) begin
      mark_toggle <= ~mark_toggle;
      mark_count <= tone_number;
    end
  end

endmodule
