// Coefficient banks with address generation, read registers, bank select and the command engine.
module coef_store #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             en_q,
  input  logic             en_next,
  input  logic [3:0]       cycle,
  input  logic [3:0][11:0] tone,
  input  logic [3:0]       tone_valid,
  input  logic             previous_valid3,
  input  logic             cmd_valid,
  input  logic [1:0]       cmd_op,
  input  logic [13:0]      cmd_addr,
  input  logic [63:0]      cmd_wdata,
  output logic             busy,
  output logic             clear_busy,
  output logic             clear_hold,
  output logic             rdata_valid,
  output logic [63:0]      rdata,
  output logic             drop,
  output logic [63:0]      west_word,
  output logic [63:0]      east_word
);

  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [10:0] LAST_WORD = 11'd2047;

  // Column c, bank n: index 3*c+n
  logic [1:0]           column_read;
  logic [1:0][11:0]     column_tone;
  logic [1:0]           column_bit;
  logic [1:0][10:0]     column_addr;
  logic [1:0][1:0]      column_bank;
  logic [1:0]           e0_read_q;        // column tags of the address, access and read register stages
  logic [1:0][1:0]      e0_bank_q;
  logic [1:0]           e1_read_q;
  logic [1:0][1:0]      e1_bank_q;
  logic [1:0]           e2_read_q;
  logic [1:0][1:0]      e2_bank_q;
  logic [5:0]           bank_load;
  logic [5:0]           bank_hit;
  logic [5:0]           bank_access;
  logic [5:0]           bank_held;
  logic [5:0]           bank_busy_next;
  logic [5:0]           bank_clean_next;
  logic [5:0]           address_clk;
  logic [5:0]           read_clk;
  logic [5:0][10:0]     address_q;
  logic [5:0][63:0]     word_q;
  logic [5:0][63:0]     sram_dout;
  logic [5:0]           sram_men;
  logic [5:0]           sram_wen;
  logic [5:0]           sram_ren;
  logic [5:0][10:0]     sram_addr;
  logic [5:0]           select_d;
  logic [5:0]           select_q;
  logic [5:0]           capture_q;
  logic                 fetch_q;
  logic                 pending_q;
  logic                 issued_q;
  logic                 clear_q;
  logic                 write_q;
  logic                 column_q;
  logic [1:0]           bank_q;
  logic [10:0]          word_addr_q;
  logic [63:0]          data_q;
  logic [3:0]           wait_q;
  logic [2:0]           target;
  logic                 target_clean;
  logic                 issue;
  logic                 late_read;
  logic                 held_q;           // read in the dropped cycle with reads of its bank in flight
  logic [1:0]           stand_in_q;       // enabled edges for which spare_q stands in for the read register
  logic                 recapture;
  logic [5:0]           shift_load;
  logic [63:0]          spare_q;
  logic [1:0]           standing;
  logic [63:0]          target_word;
  logic                 rdata_valid_q;
  logic [63:0]          rdata_q;
  logic [11:0]          previous_tone3;

  // ADDRESS GENERATION
  assign previous_tone3 = tone[3] - 12'd1;

  always_comb begin
    column_read = '0;
    column_tone = '0;
    column_bit = '0;
    if (cycle >= 4'd4 && cycle <= 4'd7) begin
      column_read[WEST] = tone_valid[0];
      column_tone[WEST] = tone[0];
      column_bit[WEST] = 1'b0;
    end else if (cycle >= 4'd8) begin
      column_read[WEST] = tone_valid[2];
      column_tone[WEST] = tone[2];
      column_bit[WEST] = 1'b1;
    end
    if (LANES == 8) begin
      if (cycle >= 4'd4 && cycle <= 4'd7) begin
        column_read[EAST] = tone_valid[1];
        column_tone[EAST] = tone[1];
        column_bit[EAST] = 1'b0;
      end else if (cycle >= 4'd8) begin
        column_read[EAST] = tone_valid[3];
        column_tone[EAST] = tone[3];
        column_bit[EAST] = 1'b1;
      end
    end else begin
      if (cycle >= 4'd4) begin
        column_read[EAST] = tone_valid[1];
        column_tone[EAST] = tone[1];
        column_bit[EAST] = 1'b0;
      end else begin
        column_read[EAST] = previous_valid3;
        column_tone[EAST] = previous_tone3;
        column_bit[EAST] = 1'b1;
      end
    end
    for (int c = 0; c < 2; c++) begin
      column_addr[c] = {column_tone[c][8:1], cycle[1:0], column_bit[c]};
      column_bank[c] = column_tone[c][10:9];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < 3; n++) begin
        bank_load[3*c+n] = column_read[c] && (column_bank[c] == 2'(n));
        bank_hit[3*c+n] = e0_read_q[c] && (e0_bank_q[c] == 2'(n));
        bank_access[3*c+n] = e1_read_q[c] && (e1_bank_q[c] == 2'(n));
        bank_held[3*c+n] = e2_read_q[c] && (e2_bank_q[c] == 2'(n));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_read_q <= '0;
      e0_bank_q <= '0;
      e1_read_q <= '0;
      e1_bank_q <= '0;
      e2_read_q <= '0;
      e2_bank_q <= '0;
    end else if (en_q) begin
      e0_read_q <= column_read;
      e0_bank_q <= column_bank;
      e1_read_q <= e0_read_q;
      e1_bank_q <= e0_bank_q;
      e2_read_q <= e1_read_q;
      e2_bank_q <= e1_bank_q;
    end
  end

  // BANK REGISTERS
  for (genvar b = 0; b < 6; b++) begin : g_bank
    furth_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (en_q && bank_load[b]),
      .test_enable (scan_en),
      .gated_clk   (address_clk[b])
    );

    logic [10:0] bank_address_q;
    logic [63:0] bank_word_q;

    always_ff @(posedge address_clk[b]) begin
      bank_address_q <= column_addr[b / 3];
    end

    assign address_q[b] = bank_address_q;

    // The read register also loads for a command read (COMMAND SLOTS and DROPPED READS).
    furth_clock_gate u_read_gate (
      .clk         (clk),
      .enable      ((en_q && bank_access[b]) || capture_q[b] || shift_load[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[b])
    );

    always_ff @(posedge read_clk[b]) begin
      bank_word_q <= sram_dout[b];
    end

    assign word_q[b] = bank_word_q;

    assign sram_men[b] = (en_q && bank_hit[b]) || select_q[b] || clear_q;
    assign sram_wen[b] = (select_q[b] && write_q) || clear_q;
    assign sram_ren[b] = (en_q && bank_hit[b]) || (select_q[b] && !write_q);
    assign sram_addr[b] = (select_q[b] || clear_q) ? word_addr_q : address_q[b];
  end

  // BANKS
  furth_sram_1p2048x64 u_coef_w0 (
    .clk  (clk),
    .men  (sram_men[0]),
    .wen  (sram_wen[0]),
    .ren  (sram_ren[0]),
    .addr (sram_addr[0]),
    .din  (data_q),
    .dout (sram_dout[0])
  );

  furth_sram_1p2048x64 u_coef_w1 (
    .clk  (clk),
    .men  (sram_men[1]),
    .wen  (sram_wen[1]),
    .ren  (sram_ren[1]),
    .addr (sram_addr[1]),
    .din  (data_q),
    .dout (sram_dout[1])
  );

  furth_sram_1p2048x64 u_coef_w2 (
    .clk  (clk),
    .men  (sram_men[2]),
    .wen  (sram_wen[2]),
    .ren  (sram_ren[2]),
    .addr (sram_addr[2]),
    .din  (data_q),
    .dout (sram_dout[2])
  );

  furth_sram_1p2048x64 u_coef_e0 (
    .clk  (clk),
    .men  (sram_men[3]),
    .wen  (sram_wen[3]),
    .ren  (sram_ren[3]),
    .addr (sram_addr[3]),
    .din  (data_q),
    .dout (sram_dout[3])
  );

  furth_sram_1p2048x64 u_coef_e1 (
    .clk  (clk),
    .men  (sram_men[4]),
    .wen  (sram_wen[4]),
    .ren  (sram_ren[4]),
    .addr (sram_addr[4]),
    .din  (data_q),
    .dout (sram_dout[4])
  );

  furth_sram_1p2048x64 u_coef_e2 (
    .clk  (clk),
    .men  (sram_men[5]),
    .wen  (sram_wen[5]),
    .ren  (sram_ren[5]),
    .addr (sram_addr[5]),
    .din  (data_q),
    .dout (sram_dout[5])
  );

  // BANK SELECT
  // Tone pairs stop at 767, so bank 3 never occurs and shares the choice of bank 2.
  function automatic logic [2:0] bank_number(input int column, input logic [1:0] bank);
    return 3'(3 * column) + ((bank == 2'd3) ? 3'd2 : 3'(bank));
  endfunction

  function automatic logic [63:0] bank_word(input logic [5:0][63:0] words, input int column,
                                            input logic [1:0] bank);
    case (bank)
      2'd0: return words[3*column];
      2'd1: return words[3*column+1];
      default: return words[3*column+2];
    endcase
  endfunction

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      standing[c] = (stand_in_q != 2'd0) && (target == bank_number(c, e2_bank_q[c]));
    end
  end

  assign west_word = standing[WEST] ? spare_q : bank_word(word_q, WEST, e2_bank_q[WEST]);
  assign east_word = standing[EAST] ? spare_q : bank_word(word_q, EAST, e2_bank_q[EAST]);

  // COMMAND SLOTS
  // A bank is free next cycle when the pipeline will not access it; a command read also needs both of its stages empty.
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      bank_busy_next[b] = en_next && (en_q ? bank_load[b] : bank_hit[b]);
      bank_clean_next[b] = !(en_q ? bank_hit[b] : bank_access[b])
                        && !(en_q ? bank_access[b] : bank_held[b]);
    end
  end

  always_comb begin
    case (bank_q)
      2'd0: target = column_q ? 3'd3 : 3'd0;
      2'd1: target = column_q ? 3'd4 : 3'd1;
      default: target = column_q ? 3'd5 : 3'd2;
    endcase
  end

  assign target_clean = |(bank_clean_next & (6'd1 << target));

  // Below 8 lanes a read drops the enable without a clean cycle too (DROPPED READS).
  assign drop = pending_q && !issued_q && (wait_q >= 4'd12) && (write_q || target_clean || LANES < 8);
  assign late_read = drop && !write_q && !target_clean;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      select_d[b] = pending_q && !issued_q && (target == 3'(b))
                 && !bank_busy_next[b] && (write_q || bank_clean_next[b] || late_read);
    end
  end

  assign issue = pending_q && !issued_q && (|select_d);

  // COMMAND ENGINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      capture_q <= '0;
      fetch_q <= 1'b0;
    end else begin
      select_q <= select_d;
      capture_q <= select_q & {6{!write_q && !held_q}};
      fetch_q <= |capture_q || recapture;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      issued_q <= 1'b0;
      clear_q <= 1'b0;
      write_q <= 1'b0;
      column_q <= 1'b0;
      bank_q <= 2'd0;
      word_addr_q <= 11'd0;
      wait_q <= 4'd0;
    end else begin
      if (cmd_valid) begin
        if (cmd_op == OP_CLEAR) begin
          clear_q <= 1'b1;
          word_addr_q <= 11'd0;
        end else begin
          pending_q <= 1'b1;
          write_q <= (cmd_op == OP_WRITE);
          column_q <= cmd_addr[13];
          bank_q <= cmd_addr[12:11];
          word_addr_q <= cmd_addr[10:0];
        end
        issued_q <= 1'b0;
        wait_q <= 4'd0;
      end else begin
        if (clear_q) begin
          word_addr_q <= word_addr_q + 11'd1;
          if (word_addr_q == LAST_WORD) begin
            clear_q <= 1'b0;
          end
        end
        if (issue) begin
          issued_q <= 1'b1;
        end
        if (pending_q && !issued_q && en_q && wait_q != 4'd15) begin
          wait_q <= wait_q + 4'd1;
        end
        if ((write_q && |select_q) || fetch_q) begin
          pending_q <= 1'b0;
          issued_q <= 1'b0;
        end
      end
    end
  end

  // DROPPED READS
  // With LANES below 8 the east column can read one bank in every enabled cycle, and a read
  // then takes the dropped cycle with reads of its bank in flight. The bank's pending word
  // moves into the read register and the read register's word into spare_q, which stands in
  // for the read register over the next two enabled edges. The command's word is captured
  // from the bank at the first of them.
  if (LANES < 8) begin : g_dropped_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_q <= 1'b0;
        stand_in_q <= 2'd0;
      end else begin
        held_q <= late_read;
        if (held_q) begin
          stand_in_q <= 2'd2;
        end else if (en_q && stand_in_q != 2'd0) begin
          stand_in_q <= stand_in_q - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (held_q || recapture) begin
        spare_q <= target_word;
      end
    end
  end else begin : g_clean_reads
    assign held_q = 1'b0;
    assign stand_in_q = 2'd0;
    assign spare_q = '0;
  end

  assign recapture = en_q && (stand_in_q == 2'd2);
  assign shift_load = {6{held_q || recapture}} & (6'd1 << target);
  assign target_word = bank_word(word_q, int'(column_q), bank_q);

  // Clear writes the zero word, so the data register is cleared when a clear starts.
  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      data_q <= (cmd_op == OP_CLEAR) ? 64'd0 : cmd_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_valid_q <= 1'b0;
    end else begin
      rdata_valid_q <= fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_q) begin
      rdata_q <= target_word;
    end
  end

  assign busy = pending_q || clear_q || (stand_in_q != 2'd0);
  assign clear_busy = clear_q;
  assign clear_hold = clear_q || (cmd_valid && cmd_op == OP_CLEAR);
  assign rdata_valid = rdata_valid_q;
  assign rdata = rdata_q;

  // INVARIANTS
  clear_idle: assert property (@(posedge clk) disable iff (!rst_n) !(clear_q && en_q));
  west_bank: assert property (@(posedge clk) disable iff (!rst_n) !(e0_read_q[WEST] && e0_bank_q[WEST] == 2'd3));
  east_bank: assert property (@(posedge clk) disable iff (!rst_n) !(e0_read_q[EAST] && e0_bank_q[EAST] == 2'd3));
  held_idle: assert property (@(posedge clk) disable iff (!rst_n) !(held_q && en_q));
  command_slot: assert property (@(posedge clk) disable iff (!rst_n) (select_q & bank_hit & {6{en_q}}) == '0);

endmodule
