// Ring link transmitter: 12 beats a ring slot, the preamble and the forwarded clock.
module ring_tx (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              en_q,
  input  logic [3:0]        cycle,
  input  logic              preamble,
  input  logic              slot_valid,        // ring slot of the previous slot
  input  logic              slot_first,
  input  logic              older_slot_valid,  // ring slot two slots back
  input  logic [11:0][23:0] beats,
  output logic              ring_out_clk,
  output logic [23:0]       ring_out_data,
  output logic              ring_out_frame
);

  logic              late;        // cycles 0 to 2 end the ring slot of two slots back
  logic [3:0]        beat;
  logic [15:0][23:0] beat_table;
  logic              launch;
  logic [23:0]       data;
  logic              frame;
  logic              launch_clk;
  logic              launched_q;
  logic [23:0]       data_q;
  logic              frame_q;

  // BEAT SELECT
  // Beat b of the previous slot's ring slot leaves in cycle b+3, so beats 9 to 11 fall in the next slot.
  assign late = cycle < 4'd3;
  assign beat = late ? cycle + 4'd9 : cycle - 4'd3;
  assign launch = preamble || (late ? older_slot_valid : slot_valid);

  assign beat_table = {96'd0, beats};

  always_comb begin
    if (preamble) begin
      data = 24'd0;
      frame = 1'b0;
    end else begin
      data = beat_table[beat];
      frame = (beat == 4'd0) || (beat == 4'd1 && slot_first);
    end
  end

  // LAUNCH
  furth_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (en_q && launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 24'd0;
      frame_q <= 1'b0;
    end else begin
      data_q <= data;
      frame_q <= frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched_q <= 1'b0;
    end else begin
      launched_q <= en_q && launch;
    end
  end

  // FORWARDED CLOCK
  furth_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (launched_q),
    .test_enable (scan_en),
    .gated_clk   (ring_out_clk)
  );

  assign ring_out_data = data_q;
  assign ring_out_frame = frame_q;

endmodule
