// SPI port joining the shift logic and the register file through a toggle handshake.
module spi_port (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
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

  logic        transfer_rst_n;
  logic        request_toggle;
  logic        request_pending;
  logic        request_write;
  logic [6:0]  request_addr;
  logic [15:0] request_data;
  logic        request_done;
  logic        request_done_sync;
  logic [15:0] read_data;

  // TRANSFER RESET
  // In scan only the core reset reaches the shift logic, so spi_cs_n cannot disturb the chains.
  // Written as a gate pair rather than a choice, so a static test_mode leaves no glitch on the reset.
  assign transfer_rst_n = core_rst_n && (test_mode || !spi_cs_n);

  // SPI_SCLK DOMAIN
  spi_shift u_shift (
    .spi_sclk        (spi_sclk),
    .transfer_rst_n  (transfer_rst_n),
    .handshake_rst_n (core_rst_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .request_done    (request_done_sync),
    .read_data       (read_data)
  );

  furth_sync u_done_sync (
    .clk   (spi_sclk),
    .rst_n (core_rst_n),
    .d     (request_done),
    .q     (request_done_sync)
  );

  // CLK DOMAIN
  furth_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_pending)
  );

  spi_registers u_registers (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .request_pending   (request_pending),
    .request_done      (request_done),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_data      (request_data),
    .read_data         (read_data),
    .cfg_ring_pos      (cfg_ring_pos),
    .cfg_delay         (cfg_delay),
    .reset_core        (reset_core),
    .reset_ring        (reset_ring),
    .reset_sym         (reset_sym),
    .coef_cmd_valid    (coef_cmd_valid),
    .coef_cmd_op       (coef_cmd_op),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_busy         (coef_busy),
    .clear_busy        (clear_busy),
    .coef_rdata_valid  (coef_rdata_valid),
    .coef_rdata        (coef_rdata),
    .ring_overflow_set (ring_overflow_set),
    .sym_overflow_set  (sym_overflow_set),
    .ring_mark_set     (ring_mark_set),
    .sym_mark_set      (sym_mark_set),
    .overrun_set       (overrun_set),
    .symbol_active     (symbol_active),
    .symbol_started    (symbol_started)
  );

endmodule
