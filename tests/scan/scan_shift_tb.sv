// Shifts a walking and a random pattern through the four scan chains while the functional inputs toggle.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;
  localparam real DRIVE = 4.0;
  localparam real STROBE = 39.0;
  localparam int MARGIN = 64;
  localparam int WALKING = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  wire ring_out_clk, ring_out_frame, sym_out_clk, sym_out_frame, spi_miso;
  wire [23:0] ring_out_data;
  wire [9:0] sym_out_data;

  // FUNCTIONAL INPUTS
  localparam int INPUTS = 40;
  logic        symbol_start = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        ring_in_clk = 1'b0;
  logic [23:0] ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic        sym_in_clk = 1'b0;
  logic [7:0]  sym_in_data = '0;
  logic        sym_in_frame = 1'b0;
  wire  [INPUTS-1:0] inputs = {symbol_start, spi_sclk, spi_cs_n, spi_mosi, ring_in_clk, ring_in_data,
                               ring_in_frame, sym_in_clk, sym_in_data, sym_in_frame};

  furth_chip dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .symbol_start   (symbol_start),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_in_clk    (ring_in_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_clk   (ring_out_clk),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .sym_in_clk     (sym_in_clk),
    .sym_in_data    (sym_in_data),
    .sym_in_frame   (sym_in_frame),
    .sym_out_clk    (sym_out_clk),
    .sym_out_data   (sym_out_data),
    .sym_out_frame  (sym_out_frame)
  );

  always #(PERIOD / 2) clk = ~clk;

  // EXPECTED LENGTHS
  // A chain's length is the number of shift cycles from a bit driven after a
  // rising edge to the strobe that first sees it at scan_out.
  int length [CHAINS];
  int arrival [CHAINS];
  int errors [CHAINS];
  int longest;
  int pattern_bits;
  int seed = 1;
  bit pattern [CHAINS][];

  function automatic bit walking_bit(int chain, int index);
    int phase = (index + 5 * chain) % 16;
    return index < WALKING / 2 ? phase == 0 : phase != 0;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0) begin
        $error("SCAN FAIL no expected length for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      arrival[chain] = -1;
      errors[chain] = 0;
    end
    void'($value$plusargs("pattern_seed=%d", seed));
    pattern_bits = longest + MARGIN;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_bits];
      for (int index = 0; index < pattern_bits; index++)
        pattern[chain][index] = index < WALKING ? walking_bit(chain, index) : $urandom_range(1);
    end
  end

  // SHIFT
  // The flops start unknown and the reset stays off, so scan_out holds X
  // until the first pattern bit reaches it. In shift no flop may take a
  // functional input, so every one of them gets a new random value each
  // cycle, drawn from a seed of its own to stay apart from the pattern.
  initial begin
    int cycles;
    int failed;
    int changes [INPUTS];
    int fewest;
    logic [INPUTS-1:0] drawn;
    failed = 0;
    #1;
    cycles = pattern_bits + longest + 1;
    void'($urandom(seed + 1));
    for (int bit_index = 0; bit_index < INPUTS; bit_index++)
      changes[bit_index] = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      drawn = INPUTS'({$urandom, $urandom});
      for (int bit_index = 0; bit_index < INPUTS; bit_index++)
        if (drawn[bit_index] !== inputs[bit_index]) changes[bit_index]++;
      {symbol_start, spi_sclk, spi_cs_n, spi_mosi, ring_in_clk, ring_in_data,
       ring_in_frame, sym_in_clk, sym_in_data, sym_in_frame} = drawn;
      #(STROBE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++)
        check(chain, cycle);
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrival[chain] != length[chain] || errors[chain] != 0) failed++;
      $display("SCAN chain %0d: expected length %0d, first bit at %0d, %0d of %0d bits wrong",
               chain, length[chain], arrival[chain], errors[chain], pattern_bits);
    end
    fewest = cycles;
    for (int bit_index = 0; bit_index < INPUTS; bit_index++)
      fewest = changes[bit_index] < fewest ? changes[bit_index] : fewest;
    $display("SCAN functional inputs: %0d bits new random values on each of %0d shift cycles, fewest changes of one bit %0d",
             INPUTS, cycles, fewest);
    if (fewest == 0)
      $error("SCAN FAIL a functional input bit never changed");
    if (failed != 0)
      $error("SCAN FAIL %0d of %0d chains with the functional inputs toggling", failed, CHAINS);
    if (fewest != 0 && failed == 0) begin
      $display("SCAN PASS %0d chains, %0d bits each, functional inputs toggling", CHAINS, pattern_bits);
    end
    $finish;
  end

  task automatic check(int chain, int cycle);
    logic seen = scan_out[chain];
    int index = cycle - length[chain];
    if (arrival[chain] < 0 && !$isunknown(seen)) begin
      arrival[chain] = cycle;
      if (cycle != length[chain])
        $display("SCAN chain %0d: first defined bit at cycle %0d, expected %0d", chain, cycle, length[chain]);
    end
    if (index < 0 || index >= pattern_bits) return;
    if (seen !== pattern[chain][index]) begin
      if (errors[chain] < 5)
        $display("SCAN chain %0d: cycle %0d bit %0d is %b, expected %b, functional inputs toggling", chain,
                 cycle, index, seen, pattern[chain][index]);
      errors[chain]++;
    end
  endtask

endmodule
