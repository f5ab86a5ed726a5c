// Checks spi_miso in four states through resets, transactions and test mode.
`timescale 1ns/1ps

module miso_x_tb;

  localparam real CLK_PERIOD = 11.428;
  localparam real SCLK_PERIOD = 50.0;
  localparam real SAMPLE_LEAD = 1.0;   // spi_miso taken this long before each rising edge
  localparam real SETTLE = 2.0;        // spi_cs_n, rst_n or test_mode to spi_miso low
  localparam int RESET_CYCLES = 20;
  localparam int RESTART_CYCLES = 4;
  localparam int TEST_CYCLES = 64;
  localparam int TEST_ONES = 4;
  localparam int MAX_WORDS = 4;
  localparam int MAX_REPORTS = 20;

  // REGISTERS
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONFIG = 7'h01;
  localparam logic [6:0] COEF_DATA0 = 7'h05;
  localparam logic [15:0] CHIP_ID = 16'h5650;
  localparam logic [15:0] CONFIG_RESET = 16'h0060;
  localparam logic [15:0] CONFIG_VALUE = 16'h0082;   // D = 8, position 2
  localparam logic [15:0] DATA0_VALUE = 16'h5A3C;
  localparam logic [15:0] DATA1_VALUE = 16'hC3A5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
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
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .ring_in_clk    (1'b0),
    .ring_in_data   (24'd0),
    .ring_in_frame  (1'b0),
    .ring_out_clk   (ring_out_clk),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .sym_in_clk     (1'b0),
    .sym_in_data    (8'd0),
    .sym_in_frame   (1'b0),
    .sym_out_clk    (sym_out_clk),
    .sym_out_data   (sym_out_data),
    .sym_out_frame  (sym_out_frame)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // PIN RULE
  // rst_n is low from time 0, so the pin is defined throughout the run: low in reset,
  // while deselected outside test mode and in the quiet part of a transaction, known otherwise.
  int errors = 0;
  realtime inputs_since = 0.0;
  bit quiet = 1'b0;   // command and dummy byte of a read, all of a write

  function automatic bit must_be_low();
    return rst_n === 1'b0 || (spi_cs_n === 1'b1 && test_mode === 1'b0) || quiet;
  endfunction

  // The first reports are printed, and after them the first of each check
  bit reported [string];

  task automatic report(string check, string text);
    if (errors < MAX_REPORTS || !reported.exists(check))
      $display("MISO %s (spi_cs_n %b, rst_n %b, test_mode %b) at %0.3f ns", text, spi_cs_n, rst_n, test_mode, $realtime);
    reported[check] = 1'b1;
    errors++;
  endtask

  // The pin is given SETTLE to follow a change of the inputs that set its rule
  task automatic check_pin(string when);
    if ($realtime - inputs_since < SETTLE) return;
    if (must_be_low()) begin
      if (spi_miso !== 1'b0) report(when, $sformatf("spi_miso is %b %s, expected 0", spi_miso, when));
    end else if ($isunknown(spi_miso)) begin
      report(when, $sformatf("spi_miso is %b %s", spi_miso, when));
    end
  endtask

  always @(clk) check_pin("at a clk edge");
  always @(spi_miso) check_pin("on a change");

  // The window starts before the pin is driven, so a check in the same time step skips it
  task automatic set_cs_n(logic value);
    inputs_since = $realtime;
    spi_cs_n = value;
  endtask

  task automatic set_rst_n(logic value);
    inputs_since = $realtime;
    rst_n = value;
  endtask

  task automatic set_test_mode(logic value);
    inputs_since = $realtime;
    test_mode = value;
  endtask

  // Deselects and resets that found the pin high
  int cleared = 0;

  task automatic expect_cleared(logic previous, string when);
    #(SETTLE);
    if (spi_miso !== 1'b0) report(when, $sformatf("spi_miso is %b %0.1f ns %s, expected 0", spi_miso, SETTLE, when));
    else if (previous === 1'b1) cleared++;
  endtask

  // SPI MASTER
  // Mode 0: spi_mosi changes after each falling edge and spi_miso is taken just before each
  // rising edge. For a read, words holds the values expected, for a write those sent.
  logic [15:0] words [MAX_WORDS];
  int words_read = 0;
  int words_written = 0;

  task automatic select();
    if (spi_miso !== 1'b0) report("select", $sformatf("spi_miso is %b before spi_cs_n falls", spi_miso));
    quiet = 1'b1;
    set_cs_n(1'b0);
  endtask

  task automatic shift(bit read, logic [6:0] address, int edges);
    logic [7:0] command;
    logic expected;
    int offset;
    command = {read, address};
    for (int index = 0; index < edges; index++) begin
      if (index < 8) spi_mosi = command[7 - index];
      else if (read) spi_mosi = 1'b0;
      else spi_mosi = words[(index - 8) / 16][15 - (index - 8) % 16];
      #(SCLK_PERIOD / 2 - SAMPLE_LEAD);

      offset = index - 16;
      expected = (read && offset >= 0) ? words[offset / 16][15 - offset % 16] : 1'b0;
      if (spi_miso !== expected) begin
        if (read && offset >= 0)
          report("word", $sformatf("spi_miso is %b in bit %0d of word %0d of a read of 0x%02h, expected %b",
                           spi_miso, 15 - offset % 16, offset / 16, address, expected));
        else
          report("command", $sformatf("spi_miso is %b in bit %0d of a %s of 0x%02h, expected 0",
                           spi_miso, index, read ? "read" : "write", address));
      end
      if (read && offset >= 0 && offset % 16 == 15) words_read++;
      if (!read && index >= 8 && (index - 8) % 16 == 15) words_written++;

      // The first bit of a word leaves on the last edge of the dummy byte
      #(SAMPLE_LEAD);
      if (read && index == 15) quiet = 1'b0;
      spi_sclk = 1'b1;
      #(SCLK_PERIOD / 2);
      spi_sclk = 1'b0;
    end
  endtask

  // spi_sclk stays low from the last falling edge until after the check
  task automatic deselect();
    logic previous;
    #(SCLK_PERIOD / 2);
    previous = spi_miso;
    set_cs_n(1'b1);
    quiet = 1'b0;
    spi_mosi = 1'b0;
    expect_cleared(previous, "after spi_cs_n rose");
    #(SCLK_PERIOD);
  endtask

  task automatic transfer(bit read, logic [6:0] address, int count);
    select();
    shift(read, address, (read ? 16 : 8) + 16 * count);
    deselect();
  endtask

  task automatic sclk_pulses(int count);
    repeat (count) begin
      #(SCLK_PERIOD / 2) spi_sclk = 1'b1;
      #(SCLK_PERIOD / 2) spi_sclk = 1'b0;
    end
  endtask

  task automatic release_reset();
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    set_rst_n(1'b1);

    // Two edges release the synchronizer, two more before the first transaction
    repeat (RESTART_CYCLES) @(posedge clk);
  endtask

  // SEQUENCE
  logic previous;
  int test_ones = 0;
  int test_cycles = 0;

  initial begin

    // POWER-UP RESET
    // spi_cs_n is low for a while in reset, which must keep the pin low too.
    repeat (RESET_CYCLES / 2) @(posedge clk);
    set_cs_n(1'b0);
    sclk_pulses(4);
    set_cs_n(1'b1);
    release_reset();

    // READS AND WRITES
    words[0] = CHIP_ID;
    words[1] = CONFIG_RESET;
    transfer(1'b1, ID, 2);

    words[0] = CONFIG_VALUE;
    transfer(1'b0, CONFIG, 1);
    words[0] = DATA0_VALUE;
    words[1] = DATA1_VALUE;
    transfer(1'b0, COEF_DATA0, 2);

    words[0] = CONFIG_VALUE;
    transfer(1'b1, CONFIG, 1);

    // The next word leaves on the last edge, so bit 15 of COEF_DATA1 (1) is on the pin at the deselect
    words[0] = DATA0_VALUE;
    transfer(1'b1, COEF_DATA0, 1);

    // Cut after bit 14 of ID, which is 1
    words[0] = CHIP_ID;
    select();
    shift(1'b1, ID, 17);
    deselect();

    // RESET WHILE DESELECTED
    set_rst_n(1'b0);
    sclk_pulses(4);
    release_reset();
    words[0] = CONFIG_RESET;
    transfer(1'b1, CONFIG, 1);

    // RESET IN A TRANSACTION
    words[0] = CONFIG_VALUE;
    transfer(1'b0, CONFIG, 1);
    words[0] = CHIP_ID;
    select();
    shift(1'b1, ID, 17);
    #(SCLK_PERIOD / 2);
    previous = spi_miso;
    set_rst_n(1'b0);
    expect_cleared(previous, "after rst_n fell in a read");
    sclk_pulses(4);
    set_cs_n(1'b1);
    quiet = 1'b0;
    release_reset();
    words[0] = CHIP_ID;
    words[1] = CONFIG_RESET;
    transfer(1'b1, ID, 2);

    // TEST MODE
    // clk shifts the SPI logic, which takes a read command of ID from spi_mosi. The bench
    // leaves test mode at the fourth high bit, so that the exit must clear a 1.
    @(negedge clk);
    set_test_mode(1'b1);
    for (int index = 0; index < TEST_CYCLES && test_ones < TEST_ONES; index++) begin
      spi_mosi = index == 0;
      @(negedge clk);
      test_cycles++;
      if (spi_miso === 1'b1) test_ones++;
    end
    spi_mosi = 1'b0;
    previous = spi_miso;
    set_test_mode(1'b0);
    expect_cleared(previous, "after test_mode fell");

    // Firmware resets the chip after test mode
    set_rst_n(1'b0);
    release_reset();
    words[0] = CHIP_ID;
    transfer(1'b1, ID, 1);

    repeat (20) @(posedge clk);
    if (errors != 0) begin
      $error("MISO FAIL %0d wrong spi_miso values", errors);
    end else begin
      $display("MISO PASS %0d words read and %0d written, pin high and cleared %0d times, high at %0d of %0d clk edges in test mode",
               words_read, words_written, cleared, test_ones, test_cycles);
    end
    $finish;
  end

endmodule
