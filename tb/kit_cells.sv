// Functional models of the kit cells that the RTL instantiates, for simulators without the kit's primitives.

module sg13g2_inv_4 (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_nand4_1 (output wire Y, input wire A, input wire B, input wire C, input wire D);
  assign Y = ~(A & B & C & D);
endmodule

module sg13g2_nor4_1 (output wire Y, input wire A, input wire B, input wire C, input wire D);
  assign Y = ~(A | B | C | D);
endmodule
