// Store clock inverter on a kit NAND4, whose slow falling edge lengthens the store clock's high time.
module furth_store_clock (
  input  logic clk,
  output logic clk_n
);

  sg13g2_nand4_1 u_cell (
    .A (clk),
    .B (1'b1),
    .C (1'b1),
    .D (1'b1),
    .Y (clk_n)
  );

endmodule
