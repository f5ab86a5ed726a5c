// SPI register file in the clk domain with the answer side of the handshake.
module spi_registers (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        request_pending,   // synchronized request toggle
  output logic        request_done,
  input  logic        request_write,
  input  logic [6:0]  request_addr,
  input  logic [15:0] request_data,
  output logic [15:0] read_data,
  output logic [1:0]  cfg_ring_pos,
  output logic [3:0]  cfg_delay,
  output logic        reset_core,
  output logic        reset_ring,
  output logic        reset_sym,
  output logic        coef_cmd_valid,
  output logic [1:0]  coef_cmd_op,
  output logic [13:0] coef_addr,
  output logic [63:0] coef_wdata,
  input  logic        coef_busy,
  input  logic        clear_busy,
  input  logic        coef_rdata_valid,
  input  logic [63:0] coef_rdata,
  input  logic        ring_overflow_set,
  input  logic        sym_overflow_set,
  input  logic        ring_mark_set,
  input  logic        sym_mark_set,
  input  logic        overrun_set,
  input  logic        symbol_active,
  input  logic        symbol_started
);

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CONFIG     = 7'h01;
  localparam logic [6:0] ADDR_RESET      = 7'h02;
  localparam logic [6:0] ADDR_STATUS     = 7'h03;
  localparam logic [6:0] ADDR_COEF_ADDR  = 7'h04;
  localparam logic [6:0] ADDR_COEF_DATA0 = 7'h05;
  localparam logic [6:0] ADDR_COEF_DATA1 = 7'h06;
  localparam logic [6:0] ADDR_COEF_DATA2 = 7'h07;
  localparam logic [6:0] ADDR_COEF_DATA3 = 7'h08;
  localparam logic [6:0] ADDR_COEF_CMD   = 7'h09;
  localparam logic [6:0] ADDR_SYMBOLS    = 7'h0A;
  localparam logic [15:0] CHIP_ID        = 16'h5650;

  logic        request_event;
  logic        write_event;
  logic        read_event;
  logic [3:0]  config_delay_in;
  logic        config_accept;
  logic [2:0]  command_bits;
  logic        command_one_hot;
  logic        command_refused;
  logic        command_write;
  logic [6:0]  status_q;
  logic [6:0]  status_set;
  logic [6:0]  status_clear;
  logic [15:0] symbol_count;
  logic [15:0] read_value;

  // HANDSHAKE
  // The done toggle follows the request toggle in the cycle that serves it, so it also times the read data.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_done <= 1'b0;
    end else begin
      request_done <= request_pending;
    end
  end

  assign request_event = request_pending ^ request_done;
  assign write_event = request_event && request_write;
  assign read_event = request_event && !request_write;

  // CONFIG
  assign config_delay_in = request_data[7:4];
  assign config_accept = (config_delay_in >= 4'd3) && (config_delay_in <= 4'd10);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ring_pos <= 2'd0;
      cfg_delay <= 4'd6;
    end else if (write_event && request_addr == ADDR_CONFIG && config_accept) begin
      cfg_ring_pos <= request_data[1:0];
      cfg_delay <= config_delay_in;
    end
  end

  // RESET
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_core <= 1'b0;
      reset_ring <= 1'b0;
      reset_sym <= 1'b0;
    end else if (write_event && request_addr == ADDR_RESET) begin
      reset_core <= request_data[0];
      reset_ring <= request_data[1];
      reset_sym <= request_data[2];
    end
  end

  // COEFFICIENT ADDRESS AND DATA
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_addr <= 14'd0;
    end else if (write_event && request_addr == ADDR_COEF_ADDR) begin
      coef_addr <= request_data[13:0];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_wdata <= 64'd0;
    end else if (coef_rdata_valid) begin
      coef_wdata <= coef_rdata;
    end else if (write_event) begin
      for (int part = 0; part < 4; part++) begin
        if (request_addr == ADDR_COEF_DATA0 + 7'(part)) begin
          coef_wdata[16*part +: 16] <= request_data;
        end
      end
    end
  end

  // COEFFICIENT COMMAND
  assign command_bits = request_data[2:0];
  assign command_one_hot = (command_bits == 3'b001) || (command_bits == 3'b010) || (command_bits == 3'b100);
  assign command_write = write_event && (request_addr == ADDR_COEF_CMD) && command_one_hot;
  assign command_refused = coef_busy
                        || clear_busy
                        || reset_core
                        || (coef_addr[12:11] == 2'b11)
                        || (command_bits[2] && symbol_active);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_cmd_valid <= 1'b0;
    end else begin
      coef_cmd_valid <= command_write && !command_refused;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_cmd_op <= 2'd0;
    end else if (command_write) begin
      coef_cmd_op <= {command_bits[2], command_bits[1]};
    end
  end

  // STATUS
  always_comb begin
    status_set = {overrun_set,
                  command_write && command_refused,
                  write_event && request_addr == ADDR_CONFIG && !config_accept,
                  sym_mark_set,
                  ring_mark_set,
                  sym_overflow_set,
                  ring_overflow_set};
    status_clear = '0;
    if (write_event && request_addr == ADDR_STATUS) begin
      status_clear = request_data[6:0];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_q <= 7'd0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // SYMBOLS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      symbol_count <= 16'd0;
    end else if (symbol_started) begin
      symbol_count <= symbol_count + 16'd1;
    end
  end

  // READ
  always_comb begin
    case (request_addr)
      ADDR_ID:         read_value = CHIP_ID;
      ADDR_CONFIG:     read_value = {8'd0, cfg_delay, 2'd0, cfg_ring_pos};
      ADDR_RESET:      read_value = {13'd0, reset_sym, reset_ring, reset_core};
      ADDR_STATUS:     read_value = {5'd0, symbol_active, clear_busy, coef_busy, 1'b0, status_q};
      ADDR_COEF_ADDR:  read_value = {2'd0, coef_addr};
      ADDR_COEF_DATA0: read_value = coef_wdata[15:0];
      ADDR_COEF_DATA1: read_value = coef_wdata[31:16];
      ADDR_COEF_DATA2: read_value = coef_wdata[47:32];
      ADDR_COEF_DATA3: read_value = coef_wdata[63:48];
      ADDR_SYMBOLS:    read_value = symbol_count;
      default:         read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_event) begin
      read_data <= read_value;
    end
  end

endmodule
