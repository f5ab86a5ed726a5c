// Two-stage synchronizer for level signals.
module furth_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      q <= '0;
    end else begin
      stage1_q <= d;
      q <= stage1_q;
    end
  end

endmodule
