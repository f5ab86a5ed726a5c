// Logic of the two kit cells inside ring_rx, in place of the kit's models.
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_nand4_1 (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Y
);

  assign Y = ~(A & B & C & D);

endmodule
