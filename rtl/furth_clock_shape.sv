// Clock shaper on fixed kit cells that delays the rising edge more than the falling one.
module furth_clock_shape #(
  parameter int PAIRS = 2
) (
  input  logic clk,
  output logic clk_out
);

  logic [PAIRS:0]   stage;
  logic [PAIRS-1:0] inverted;

  assign stage[0] = clk;

  // A NAND4 falls through its series NMOS and a NOR4 rises through its
  // series PMOS, so a rising input takes both slow transitions and a falling
  // one both fast ones. The spare inputs are tied inactive.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    sg13g2_nand4_1 u_nand (
      .A (stage[pair]),
      .B (1'b1),
      .C (1'b1),
      .D (1'b1),
      .Y (inverted[pair])
    );

    sg13g2_nor4_1 u_nor (
      .A (inverted[pair]),
      .B (1'b0),
      .C (1'b0),
      .D (1'b0),
      .Y (stage[pair + 1])
    );
  end

  assign clk_out = stage[PAIRS];

endmodule
