// Resets the chip in four states with every clock running and checks that no output is unknown afterwards.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 11.428;
  localparam real RING_PERIOD = 11.437;
  localparam real SYM_PERIOD = 11.419;
  localparam real SCLK_PERIOD = 50.0;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 400;
  localparam logic [7:0] READ_ID = 8'h80;
  localparam int READ_BITS = 32;
  localparam logic [15:0] CHIP_ID = 16'h5650;

  logic clk = 1'b0;
  logic ring_in_clk = 1'b0;
  logic sym_in_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire ring_out_clk, ring_out_frame, sym_out_clk, sym_out_frame;
  wire [23:0] ring_out_data;
  wire [9:0] sym_out_data;
  wire [3:0] scan_out;

  furth_chip dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .symbol_start   (1'b0),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .ring_in_clk    (ring_in_clk),
    .ring_in_data   (24'd0),
    .ring_in_frame  (1'b0),
    .ring_out_clk   (ring_out_clk),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .sym_in_clk     (sym_in_clk),
    .sym_in_data    (8'd0),
    .sym_in_frame   (1'b0),
    .sym_out_clk    (sym_out_clk),
    .sym_out_data   (sym_out_data),
    .sym_out_frame  (sym_out_frame)
  );

  // CLOCKS
  initial begin
    #(3.1);
    forever #(RING_PERIOD / 2) ring_in_clk = ~ring_in_clk;
  end

  initial begin
    #(7.7);
    forever #(SYM_PERIOD / 2) sym_in_clk = ~sym_in_clk;
  end

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(SCLK_PERIOD / 2) spi_sclk = ~spi_sclk;

  // CHECKS
  bit checking = 1'b0;
  int errors = 0;
  bit reported [string];
  logic [READ_BITS-1:0] read_bits;

  task automatic check_outputs(string when);
    check_bits("ring_out_clk", ring_out_clk, when);
    check_bits("ring_out_frame", ring_out_frame, when);
    check_bits("ring_out_data", ring_out_data, when);
    check_bits("sym_out_clk", sym_out_clk, when);
    check_bits("sym_out_frame", sym_out_frame, when);
    check_bits("sym_out_data", sym_out_data, when);
    if (spi_cs_n === 1'b1 && spi_miso !== 1'b0) report("spi_miso", spi_miso, "not low while spi_cs_n is high");
    if (spi_cs_n === 1'b0 && $isunknown(spi_miso)) report("spi_miso", spi_miso, "unknown while spi_cs_n is low");
  endtask

  // Narrower outputs are zero-extended to 24 bits, which adds no unknown bits.
  task automatic check_bits(string name, logic [23:0] value, string when);
    if ($isunknown(value)) report(name, value, when);
  endtask

  // Only the first unknown value of each output is printed.
  task automatic report(string name, logic [23:0] value, string when);
    if (!reported.exists(name)) $display("RESET %s is %b %s at %0.3f ns", name, value, when, $realtime);
    reported[name] = 1'b1;
    errors++;
  endtask

  // spi_cs_n is left out, because its rise clears spi_miso only later in the same time step.
  // The bench checks the pin itself after raising it.
  always @(ring_out_clk, ring_out_frame, ring_out_data, sym_out_clk, sym_out_frame, sym_out_data, spi_miso)
    if (checking) check_outputs("after reset");

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    checking = 1'b1;
    check_outputs("at release");

    repeat (IDLE_CYCLES) @(posedge clk);

    // SPI READ
    // Mode 0 with a free-running spi_sclk: select and data change on falling edges.
    @(negedge spi_sclk);
    spi_cs_n = 1'b0;
    for (int index = 0; index < READ_BITS; index++) begin
      spi_mosi = index < 8 ? READ_ID[7 - index] : 1'b0;
      #(SCLK_PERIOD / 2 - 1);
      read_bits = {read_bits[READ_BITS-2:0], spi_miso};
      @(posedge spi_sclk);
      #1;
      check_outputs("in the read");
      @(negedge spi_sclk);
    end
    $display("RESET spi_miso gave %b in the read of ID", read_bits);

    // A read is a command byte, a dummy byte and the words. The ID in the
    // first word shows the read reached the register file and drove spi_miso.
    if (read_bits[15:0] !== CHIP_ID) report("spi_miso", read_bits[15:0], "ended the read without the ID");
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #1;
    check_outputs("after the read");

    repeat (50) @(posedge clk);
    if (errors != 0) begin
      $error("RESET FAIL %0d unknown output values", errors);
    end else begin
      $display("RESET PASS outputs known for %0d cycles after reset and through a read", IDLE_CYCLES + 50);
    end
    $finish;
  end

endmodule
