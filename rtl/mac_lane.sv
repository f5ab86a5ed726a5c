// Multiply-accumulate lane: complex 12x7 product, exponent shift and 37-bit accumulation.
module mac_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [1:0]  phase,             // broadcast phase of the E3 cycle
  input  logic        accumulate_first,  // E5 takes line 0
  input  logic [63:0] west_word,
  input  logic [63:0] east_word,
  input  logic [23:0] west_symbol,
  input  logic [23:0] east_symbol,
  output logic [36:0] acc_re,
  output logic [36:0] acc_im,
  output logic        acc_re_carry,      // owed to bit 19 of acc_re
  output logic        acc_im_carry
);

  logic               lane_clk;
  logic               use_east;
  logic [1:0]         victim;
  logic [63:0]        word;
  logic [23:0]        symbol;
  logic signed [11:0] symbol_re_q;
  logic signed [11:0] symbol_im_q;
  logic signed [6:0]  mantissa_re_q;
  logic signed [6:0]  mantissa_im_q;
  logic [3:0]         shift_q;
  logic signed [19:0] product_re;
  logic signed [19:0] product_im;
  logic signed [19:0] product_re_q;
  logic signed [19:0] product_im_q;
  logic [3:0]         product_shift_q;
  logic signed [36:0] term_re;
  logic signed [36:0] term_im;
  logic [18:0]        low_re_q;
  logic [18:0]        low_im_q;
  logic [17:0]        high_re_q;
  logic [17:0]        high_im_q;
  logic               carry_re_q;
  logic               carry_im_q;
  logic [19:0]        low_re_sum;
  logic [19:0]        low_im_sum;

  furth_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // E3 COLUMN AND VICTIM SELECT
  always_comb begin
    if (LANE < 4) begin
      use_east = (LANES < 8) && (phase == 2'd2);
      victim = 2'(LANE);
    end else if (LANES == 8) begin
      use_east = 1'b1;
      victim = 2'(LANE - 4);
    end else begin
      use_east = 1'b1;
      victim = 2'(LANE - 4) + ((phase == 2'd1) ? 2'd2 : 2'd0);
    end
    word = use_east ? east_word : west_word;
    symbol = use_east ? east_symbol : west_symbol;
  end

  always_ff @(posedge lane_clk) begin
    symbol_re_q <= symbol[11:0];
    symbol_im_q <= symbol[23:12];
    mantissa_re_q <= word[14*victim +: 7];
    mantissa_im_q <= word[14*victim + 7 +: 7];
    shift_q <= ~word[59:56];
  end

  // E4 COMPLEX PRODUCT
  assign product_re = 20'(symbol_re_q * mantissa_re_q) - 20'(symbol_im_q * mantissa_im_q);
  assign product_im = 20'(symbol_re_q * mantissa_im_q) + 20'(symbol_im_q * mantissa_re_q);

  always_ff @(posedge lane_clk) begin
    product_re_q <= product_re;
    product_im_q <= product_im;
    product_shift_q <= shift_q;
  end

  // E5 SHIFT AND ACCUMULATE
  assign term_re = 37'(product_re_q) <<< product_shift_q;
  assign term_im = 37'(product_im_q) <<< product_shift_q;

  // The carry out of the low 19 bits reaches the high part one cycle late, which halves the adder after the shifter.
  assign low_re_sum = {1'b0, low_re_q} + {1'b0, term_re[18:0]};
  assign low_im_sum = {1'b0, low_im_q} + {1'b0, term_im[18:0]};

  always_ff @(posedge lane_clk) begin
    if (accumulate_first) begin
      low_re_q <= term_re[18:0];
      low_im_q <= term_im[18:0];
      high_re_q <= term_re[36:19];
      high_im_q <= term_im[36:19];
      carry_re_q <= 1'b0;
      carry_im_q <= 1'b0;
    end else begin
      low_re_q <= low_re_sum[18:0];
      low_im_q <= low_im_sum[18:0];
      high_re_q <= high_re_q + term_re[36:19] + 18'(carry_re_q);
      high_im_q <= high_im_q + term_im[36:19] + 18'(carry_im_q);
      carry_re_q <= low_re_sum[19];
      carry_im_q <= low_im_sum[19];
    end
  end

  assign acc_re = {high_re_q, low_re_q};
  assign acc_im = {high_im_q, low_im_q};
  assign acc_re_carry = carry_re_q;
  assign acc_im_carry = carry_im_q;

endmodule
