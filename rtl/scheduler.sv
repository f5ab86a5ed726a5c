// Symbol start, slot and cycle counters and the tone-slot enable.
module scheduler (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             rst_n,
  input  logic             symbol_start,
  input  logic [3:0]       cfg_delay,
  input  logic             clear_hold,
  input  logic             coef_drop,
  input  logic             sym_ready,
  input  logic             ring_ready,
  output logic             en_q,
  output logic             en_next,
  output logic [3:0]       cycle,
  output logic [3:0][11:0] tone,              // tone of each group in the current slot
  output logic [3:0]       tone_valid,
  output logic [3:0]       previous_valid,    // group valid one slot back
  output logic [3:0]       older_valid,       // group valid two slots back
  output logic             ring_first,        // ring slot of the previous slot is slot 0
  output logic             tone_first,        // group 3 tone 0 one slot back
  output logic             older_tone_first,  // group 3 tone 0 two slots back
  output logic             preamble,
  output logic             active,
  output logic             symbol_active,     // for command refusal, already high in the start cycle
  output logic             restart,
  output logic             strobe,            // synchronized strobe edge, also while a clear holds the start
  output logic             strobe_level,      // synchronized strobe, also while RESET.core holds the core
  output logic             overrun_set
);

  localparam logic [11:0] LAST_TONE = 12'd1535;
  localparam logic [11:0] DRAIN_END = 12'd1537;  // group 3 tone of the last drain slot

  logic             strobe_sync;
  logic             strobe_last_q;
  logic [1:0]       settle_q;
  logic             strobe_rise;
  logic             start_held_q;
  logic             start_request;
  logic             active_q;
  logic             en_d;
  logic [3:0]       cycle_q;
  logic [3:0][11:0] tone_q;
  logic [3:0]       valid_q;
  logic [3:0]       previous_valid_q;
  logic [3:0]       older_valid_q;
  logic [1:0]       first_q;           // tone 0 in groups 0 and 3
  logic [1:0]       previous_first_q;
  logic             older_first_q;
  logic [3:0][11:0] tone_step;
  logic [3:0][11:0] tone_start;
  logic [3:0]       valid_step;
  logic [1:0]       first_step;
  logic [5:0]       delay_twice;
  logic             slot_end;
  logic             drain_done;
  logic             starts_slot;
  logic             sym_needed;
  logic             ring_needed;
  logic             slot_go;

  // STROBE
  // On the chip reset, so that the mark record sees the strobes that RESET.core keeps from starting a symbol.
  furth_sync u_strobe_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (symbol_start),
    .q     (strobe_sync)
  );

  // Edges count only once the synchronizer holds real samples, so a strobe that overlaps reset is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
      strobe_last_q <= 1'b0;
    end else begin
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      strobe_last_q <= strobe_sync;
    end
  end

  assign strobe_rise = (settle_q == 2'd3) && strobe_sync && !strobe_last_q;
  assign start_request = strobe_rise || start_held_q;
  assign restart = start_request && !clear_hold;
  assign strobe = strobe_rise;
  assign strobe_level = strobe_sync;
  assign overrun_set = restart && active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held_q <= 1'b0;
    end else begin
      start_held_q <= start_request && clear_hold;
    end
  end

  // GROUP TONES
  assign delay_twice = {1'b0, cfg_delay, 1'b0};

  always_comb begin
    tone_start[0] = 12'd0;
    tone_start[1] = -12'(cfg_delay);
    tone_start[2] = -12'(delay_twice);
    tone_start[3] = -(12'(cfg_delay) + 12'(delay_twice));
    for (int g = 0; g < 4; g++) begin
      tone_step[g] = tone_q[g] + 12'd1;
      valid_step[g] = !tone_step[g][11] && (tone_step[g] <= LAST_TONE);
    end
    first_step = {tone_step[3] == 12'd0, tone_step[0] == 12'd0};
  end

  assign slot_end = en_q && (cycle_q == 4'd11);
  assign drain_done = slot_end && (tone_q[3] == DRAIN_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_q <= '0;
      valid_q <= '0;
      previous_valid_q <= '0;
      older_valid_q <= '0;
      first_q <= '0;
      previous_first_q <= '0;
      older_first_q <= '0;
    end else if (restart) begin
      tone_q <= tone_start;
      valid_q <= 4'b0001;
      previous_valid_q <= '0;
      older_valid_q <= '0;
      first_q <= 2'b01;
      previous_first_q <= '0;
      older_first_q <= 1'b0;
    end else if (slot_end) begin
      tone_q <= tone_step;
      valid_q <= valid_step;
      previous_valid_q <= valid_q;
      older_valid_q <= previous_valid_q;
      first_q <= first_step;
      previous_first_q <= first_q;
      older_first_q <= previous_first_q[1];
    end
  end

  // CYCLE AND SYMBOL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= 4'd0;
      active_q <= 1'b0;
    end else if (restart) begin
      cycle_q <= 4'd0;
      active_q <= 1'b1;
    end else begin
      if (en_q) begin
        cycle_q <= (cycle_q == 4'd11) ? 4'd0 : cycle_q + 4'd1;
      end
      if (drain_done) begin
        active_q <= 1'b0;
      end
    end
  end

  // ENABLE
  // The arrival flags of the stores look at the slot that the next slot start will need, so only a slot start consults them.
  always_comb begin
    starts_slot = slot_end || (!en_q && cycle_q == 4'd0);
    if (en_q) begin
      sym_needed = $signed(tone_q[0]) < $signed(LAST_TONE);
      ring_needed = ($signed(tone_q[1]) >= -12'sd1) && ($signed(tone_q[3]) < $signed(LAST_TONE));
    end else begin
      sym_needed = $signed(tone_q[0]) <= $signed(LAST_TONE);
      ring_needed = !tone_q[1][11] && ($signed(tone_q[3]) <= $signed(LAST_TONE));
    end
    slot_go = (!sym_needed || sym_ready) && (!ring_needed || ring_ready);
    en_d = active_q && !drain_done && !coef_drop && (!starts_slot || slot_go);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
    end else if (restart) begin
      en_q <= 1'b0;
    end else begin
      en_q <= en_d;
    end
  end

  // OUTPUTS
  assign en_next = en_d && !restart;
  assign cycle = cycle_q;
  assign tone = tone_q;
  assign tone_valid = valid_q;
  assign previous_valid = previous_valid_q;
  assign older_valid = older_valid_q;
  assign ring_first = previous_first_q[0];
  assign tone_first = previous_first_q[1];
  assign older_tone_first = older_first_q;
  assign preamble = active_q && first_q[0] && (cycle_q < 4'd3);
  assign active = active_q;
  assign symbol_active = active_q || restart;

endmodule
