// Symbol link transmitter: 12 beats a precoded tone, the preamble and the forwarded clock.
module sym_tx #(
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            en_q,
  input  logic [3:0]      cycle,
  input  logic            preamble,
  input  logic            tone_valid,        // group 3 of the previous slot
  input  logic            tone_first,
  input  logic            older_tone_valid,  // group 3 two slots back
  input  logic            older_tone_first,
  input  logic [3:0][27:0] lines,
  output logic            sym_out_clk,
  output logic [9:0]      sym_out_data,
  output logic            sym_out_frame
);

  localparam logic [3:0] FIRST_CYCLE = (LANES < 8) ? 4'd11 : 4'd7;  // cycle of beat 0

  logic         late;        // cycles before FIRST_CYCLE end the tone of two slots back
  logic [3:0]   beat;
  logic [159:0] word;        // link word, zero above bit 111 up to beat 15
  logic         launch;
  logic [9:0]   data;
  logic         frame;
  logic         launch_clk;
  logic         launched_q;
  logic [9:0]   data_q;
  logic         frame_q;

  // BEAT SELECT
  assign late = cycle < FIRST_CYCLE;
  assign beat = late ? cycle + (4'd12 - FIRST_CYCLE) : cycle - FIRST_CYCLE;
  assign word = {48'd0, lines};
  assign launch = preamble || (late ? older_tone_valid : tone_valid);

  always_comb begin
    if (preamble) begin
      data = 10'd0;
      frame = 1'b0;
    end else begin
      data = word[10*beat +: 10];
      frame = (beat == 4'd0) || (beat == 4'd1 && (late ? older_tone_first : tone_first));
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
      data_q <= 10'd0;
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
    .gated_clk   (sym_out_clk)
  );

  assign sym_out_data = data_q;
  assign sym_out_frame = frame_q;

endmodule
