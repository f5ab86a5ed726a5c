// Upstream and own-symbol merge with half-to-even rounding and saturation.
module merge #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   en_q,
  input  logic [3:0]             cycle,
  input  logic [LANES-1:0][36:0] acc_re,
  input  logic [LANES-1:0][36:0] acc_im,
  input  logic [LANES-1:0]       acc_re_carry,
  input  logic [LANES-1:0]       acc_im_carry,
  input  logic [11:0][23:0]      upstream,
  input  logic [23:0]            east_symbol,
  input  logic [3:0]             previous_valid,
  output logic [11:0][23:0]      ring_beats,
  output logic [3:0][27:0]       sym_lines
);

  localparam int MERGE_LANES = (LANES < 8) ? 6 : 8;
  localparam logic [3:0] OWN_FIRST = (LANES < 8) ? 4'd3 : 4'd11;  // first broadcast cycle of group 3

  logic [3:0]                   own_clk;
  logic [3:0][23:0]             own_q;          // own symbol of each line for group 3
  logic                         round_clk;
  logic                         round_load;
  logic [1:0]                   round_phase;
  logic [1:0]                   round_phase_q;
  logic [3:0]                   next_cycle;
  logic                         write_clk;
  logic                         write_load;
  logic [1:0]                   write_phase;
  logic [MERGE_LANES-1:0][1:0]  round_group;
  logic [MERGE_LANES-1:0][1:0]  round_victim;
  logic [MERGE_LANES-1:0][1:0]  write_group;
  logic [MERGE_LANES-1:0][1:0]  write_victim;
  logic [MERGE_LANES-1:0]       write_used;
  logic [MERGE_LANES-1:0][16:0] rounded_re;
  logic [MERGE_LANES-1:0][16:0] rounded_im;
  logic [MERGE_LANES-1:0][16:0] rounded_re_q;
  logic [MERGE_LANES-1:0][16:0] rounded_im_q;
  logic [11:0][23:0]            ring_q;
  logic [15:0][23:0]            upstream_table; // group 0 reads the zero entries 12 to 15
  logic [3:0][27:0]             sym_q;

  // LANE MAP
  // Lane i in merge phase p holds victim v of group g; phase p leaves the lanes in cycle 4p+1.
  function automatic logic lane_used(input int lane, input logic [1:0] phase);
    if (LANES >= 8) begin
      return phase != 2'd2;
    end
    return (lane < 4) || (phase != 2'd2);
  endfunction

  function automatic logic [1:0] lane_group(input int lane, input logic [1:0] phase);
    if (LANES >= 8) begin
      return {phase[0], lane >= 4};
    end else if (lane < 4) begin
      return (phase == 2'd0) ? 2'd0 : (phase == 2'd1) ? 2'd2 : 2'd3;
    end
    return 2'd1;
  endfunction

  function automatic logic [1:0] lane_victim(input int lane, input logic [1:0] phase);
    if (LANES < 8 && lane >= 4) begin
      return 2'(lane - 4) + ((phase == 2'd1) ? 2'd2 : 2'd0);
    end
    return 2'(lane % 4);
  endfunction

  function automatic logic [11:0] saturate12(input logic [16:0] value);
    if (!value[16] && value[15:11] != 5'd0) begin
      return 12'h7ff;
    end else if (value[16] && value[15:11] != 5'h1f) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic [13:0] saturate14(input logic [16:0] value);
    if (!value[16] && value[15:13] != 3'd0) begin
      return 14'h1fff;
    end else if (value[16] && value[15:13] != 3'h7) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  // S = A + (U + X) * 2^21 with A = acc + late * 2^19, rounded once. The remainder is A's low 21 bits, and the
  // quotient's parity needs only bit 21 of each term, so the late carry is resolved on bits 19 to 21 alone.
  function automatic logic [16:0] round_sum(input logic [36:0] acc, input logic late,
                                            input logic [11:0] upstream_beat, input logic [11:0] own);
    logic       high_carry;
    logic [2:0] middle;
    logic       round_up;
    high_carry = late && acc[20] && acc[19];
    middle = acc[21:19] + {2'b00, late};
    round_up = middle[1] && (({middle[0], acc[18:0]} != 20'd0) || (middle[2] ^ upstream_beat[0] ^ own[0]));
    return 17'($signed(acc[36:21])) + 17'($signed(upstream_beat)) + 17'($signed(own))
         + 17'(high_carry) + 17'(round_up);
  endfunction

  // OWN SYMBOLS
  for (genvar j = 0; j < 4; j++) begin : g_own
    localparam logic [3:0] OWN_CYCLE = 4'((int'(OWN_FIRST) + j) % 12);

    furth_clock_gate u_gate (
      .clk         (clk),
      .enable      (en_q && cycle == OWN_CYCLE),
      .test_enable (scan_en),
      .gated_clk   (own_clk[j])
    );

    logic [23:0] line_q;

    always_ff @(posedge own_clk[j]) begin
      line_q <= east_symbol;
    end

    assign own_q[j] = line_q;
  end

  // ROUND
  assign round_load = (cycle == 4'd1) || (cycle == 4'd5) || (LANES < 8 && cycle == 4'd9);
  assign next_cycle = (cycle == 4'd11) ? 4'd0 : cycle + 4'd1;

  // The phase of the next enabled cycle is registered ahead, so the beat select before the adders starts at a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_phase_q <= 2'd0;
    end else if (en_q) begin
      round_phase_q <= 2'(next_cycle >> 2);
    end
  end

  assign round_phase = round_phase_q;

  furth_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (en_q && round_load),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  assign upstream_table = {96'd0, upstream};

  always_comb begin
    for (int i = 0; i < MERGE_LANES; i++) begin
      logic [23:0] upstream_beat;
      logic [23:0] own;
      round_group[i] = lane_group(i, round_phase);
      round_victim[i] = lane_victim(i, round_phase);
      upstream_beat = upstream_table[{round_group[i] - 2'd1, round_victim[i]}];
      own = 24'd0;
      if (round_group[i] == 2'd3) begin
        own = own_q[round_victim[i]];
      end
      rounded_re[i] = round_sum(acc_re[i], acc_re_carry[i], upstream_beat[11:0], own[11:0]);
      rounded_im[i] = round_sum(acc_im[i], acc_im_carry[i], upstream_beat[23:12], own[23:12]);
    end
  end

  always_ff @(posedge round_clk) begin
    rounded_re_q <= rounded_re;
    rounded_im_q <= rounded_im;
  end

  // SATURATE AND WRITE
  assign write_load = (cycle == 4'd2) || (cycle == 4'd6) || (LANES < 8 && cycle == 4'd10);
  assign write_phase = 2'(cycle >> 2);

  furth_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (en_q && write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_comb begin
    for (int i = 0; i < MERGE_LANES; i++) begin
      write_used[i] = lane_used(i, write_phase);
      write_group[i] = lane_group(i, write_phase);
      write_victim[i] = lane_victim(i, write_phase);
    end
  end

  // Invalid groups give zero
  always_ff @(posedge write_clk) begin
    for (int i = 0; i < MERGE_LANES; i++) begin
      if (write_used[i]) begin
        if (write_group[i] == 2'd3) begin
          if (previous_valid[3]) begin
            sym_q[write_victim[i]] <= {saturate14(rounded_im_q[i]), saturate14(rounded_re_q[i])};
          end else begin
            sym_q[write_victim[i]] <= 28'd0;
          end
        end else begin
          if (previous_valid[write_group[i]]) begin
            ring_q[4 * int'(write_group[i]) + int'(write_victim[i])]
              <= {saturate12(rounded_im_q[i]), saturate12(rounded_re_q[i])};
          end else begin
            ring_q[4 * int'(write_group[i]) + int'(write_victim[i])] <= 24'd0;
          end
        end
      end
    end
  end

  assign ring_beats = ring_q;
  assign sym_lines = sym_q;

endmodule
