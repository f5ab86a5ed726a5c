// High in the first step of a formal run, which ring_in_clk cannot mark.
module first_step (
  output reg first
);

  initial first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
  end

endmodule
