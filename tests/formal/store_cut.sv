// Empty store and beat gates, so that the miter ends at the store's read port.
module furth_sram_2p512x32 (
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout
);
endmodule

module furth_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
