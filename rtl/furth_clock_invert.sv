// Clock inverter on a fixed kit cell.
module furth_clock_invert (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_4 u_cell (
    .A (clk),
    .Y (clk_n)
  );

endmodule
