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
  output logic [7:0]  tone_count_gray,
  output logic        mark_toggle,
  output logic [7:0]  mark_count
);

  logic       rst_n;
  logic [3:0] beat_count;    // index the next beat takes, 0 while hunting
  logic [3:0] beat_index;
  logic       beat_take;
  logic       beat_mark;
  logic       store_write;
  logic       tone_marked;
  logic       tone_end;
  logic [7:0] tone_number;   // tone being received, mod 256
  logic [7:0] tone_next;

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
  // Port A writes on the falling edge, so everything it samples loads on the rising edge of the same pulse.
  always_ff @(posedge sym_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      tone_end <= 1'b0;
    end else begin
      store_write <= beat_take && (beat_index[1:0] == 2'd3);
      tone_end <= beat_take && (beat_index == 4'd11);
    end
  end

  always_ff @(posedge sym_in_clk) begin
    store_addr <= {tone_number[6:0], beat_index[3:2]};
  end

  always_ff @(posedge sym_in_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (beat_take && beat_index[1:0] == 2'(lane)) begin
        store_din[8*lane +: 8] <= beat_data;
      end
    end
  end

  assign store_men = store_write;
  assign store_wen = store_write;

  // TONE COUNT AND MARK
  assign tone_next = tone_number + 8'd1;

  always_ff @(negedge sym_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_number <= 8'd0;
      tone_count_gray <= 8'd0;
    end else if (tone_end) begin
      tone_number <= tone_next;
      tone_count_gray <= tone_next ^ (tone_next >> 1);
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
