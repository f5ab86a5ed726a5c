// Self-checking bench of one Furth-VP chip between modelled neighbours.
`timescale 1ns/1ps

module furth_tb;

  // REGISTERS
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONFIG = 7'h01;
  localparam logic [6:0] RESET = 7'h02;
  localparam logic [6:0] STATUS = 7'h03;
  localparam logic [6:0] COEF_ADDR = 7'h04;
  localparam logic [6:0] COEF_DATA0 = 7'h05;
  localparam logic [6:0] COEF_CMD = 7'h09;
  localparam logic [6:0] SYMBOLS = 7'h0A;

  // STATUS flags, and the places of the read-only bits
  localparam logic [6:0] NONE = 7'b0000000;
  localparam logic [6:0] RING_OVERFLOW = 7'b0000001;
  localparam logic [6:0] SYM_OVERFLOW = 7'b0000010;
  localparam logic [6:0] RING_MARK = 7'b0000100;
  localparam logic [6:0] SYM_MARK = 7'b0001000;
  localparam logic [6:0] CONFIG_REFUSED = 7'b0010000;
  localparam logic [6:0] COEF_REFUSED = 7'b0100000;
  localparam logic [6:0] OVERRUN = 7'b1000000;
  localparam int COEF_BUSY = 8;
  localparam int CLEAR_BUSY = 9;
  localparam int SYMBOL_ACTIVE = 10;

  localparam int TONES = 1536;
  localparam int STROBE_CYCLES = 21875;
  localparam int MAX_SYMBOLS = 20;
  localparam int MAX_VECTORS = 4;
  localparam int PASS_VECTOR = 3;
  localparam int MAX_WRITES = 512;

  localparam int SKIP = 0;
  localparam int COMPARE = 1;
  localparam int SILENT = 2;

  // PINS
  logic clk_q;
  logic rst_n_q;
  logic strobe_q;
  logic test_mode_q;
  wire clk = clk_q;
  wire rst_n = rst_n_q;
  wire symbol_start = strobe_q;
  wire upstream_clk, dsp_clk, master_sclk;
  wire ring_in_frame;
  wire [23:0] ring_in_data;
  wire ring_out_clk, ring_out_frame;
  wire [23:0] ring_out_data;
  wire sym_in_frame;
  wire [7:0] sym_in_data;
  wire sym_out_clk, sym_out_frame;
  wire [9:0] sym_out_data;
  wire spi_cs_n, spi_mosi, spi_miso;
  wire test_mode = test_mode_q;
  wire scan_en = 1'b0;
  wire [3:0] scan_in = 4'b0;
  wire [3:0] scan_out;

  // In test mode clk clocks every domain, so the other clock pins stay low
  wire ring_in_clk = upstream_clk && !test_mode_q;
  wire sym_in_clk = dsp_clk && !test_mode_q;
  wire spi_sclk = master_sclk && !test_mode_q;

  furth_chip dut (
    .clk(clk), .rst_n(rst_n), .symbol_start(symbol_start),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .ring_in_clk(ring_in_clk), .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
    .ring_out_clk(ring_out_clk), .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .sym_in_clk(sym_in_clk), .sym_in_data(sym_in_data), .sym_in_frame(sym_in_frame),
    .sym_out_clk(sym_out_clk), .sym_out_data(sym_out_data), .sym_out_frame(sym_out_frame)
  );

  // NEIGHBOURS
  int ring_rx_symbol, ring_rx_units, sym_rx_symbol, sym_rx_units;
  int upstream_symbol, dsp_symbol;
  int no_gate_symbol = -1;
  int no_gate_units = 0;

  furth_link_tx #(.WIDTH(24), .MAX_SYMBOLS(MAX_SYMBOLS)) u_upstream (
    .link_clk(upstream_clk), .link_data(ring_in_data), .link_frame(ring_in_frame),
    .gate_symbol(ring_rx_symbol), .gate_units(ring_rx_units), .busy_symbol(upstream_symbol));

  furth_link_tx #(.WIDTH(8), .MAX_SYMBOLS(MAX_SYMBOLS)) u_dsp (
    .link_clk(dsp_clk), .link_data(sym_in_data), .link_frame(sym_in_frame),
    .gate_symbol(no_gate_symbol), .gate_units(no_gate_units), .busy_symbol(dsp_symbol));

  furth_link_rx #(.WIDTH(24), .MAX_SYMBOLS(MAX_SYMBOLS), .NAME("ring_out"), .UNIT("slot")) u_ring_rx (
    .link_clk(ring_out_clk), .link_data(ring_out_data), .link_frame(ring_out_frame), .core_clk(clk),
    .current(ring_rx_symbol), .units_done(ring_rx_units));

  furth_link_rx #(.WIDTH(10), .MAX_BEATS(MAX_VECTORS * TONES * 12), .MAX_SYMBOLS(MAX_SYMBOLS),
                  .NAME("sym_out"), .UNIT("tone")) u_sym_rx (
    .link_clk(sym_out_clk), .link_data(sym_out_data), .link_frame(sym_out_frame), .core_clk(clk),
    .current(sym_rx_symbol), .units_done(sym_rx_units));

  furth_spi_master u_spi (.sclk(master_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // RUN SETTINGS
  string test;
  string cases;
  int seed;
  string case_name;
  real period_ns;
  int chip;
  int delay;
  int vectors;
  int slots;
  int count;
  int data_vector [MAX_SYMBOLS];
  int coef_vector [MAX_SYMBOLS];
  int check_mode [MAX_SYMBOLS];
  int dsp_offset [MAX_SYMBOLS];
  int upstream_offset [MAX_SYMBOLS];
  real strobe_plan [MAX_SYMBOLS + 1];
  bit dead [MAX_SYMBOLS];
  bit core_held;
  bit writer_done;
  bit stray_after_reset;
  real deadline_ns;
  string phase;

  // VECTORS
  logic [15:0] params [8];
  logic [95:0] coef_lines [MAX_WRITES];
  logic [95:0] sym_in [3 * TONES];
  logic [111:0] sym_out [3 * TONES];
  logic [23:0] ring_in [3 * 1556 * 12];
  logic [23:0] ring_out [3 * 1556 * 12];
  int writes;

  // Planned coefficient writes
  logic [15:0] plan_address [MAX_WRITES];
  logic [63:0] plan_data [MAX_WRITES];
  int plan_count;
  logic [63:0] shadow [logic [15:0]];

  initial begin
    clk_q = 1'b0;
    rst_n_q = 1'b0;
    strobe_q = 1'b0;
    test_mode_q = 1'b0;
    core_held = 1'b0;
    writer_done = 1'b0;
    stray_after_reset = 1'b1;
    deadline_ns = 4.0e6;
    phase = "start";
    count = 0;
    writes = 0;
    plan_count = 0;
    for (int n = 0; n < MAX_SYMBOLS; n++) begin
      data_vector[n] = 0;
      coef_vector[n] = 0;
      check_mode[n] = COMPARE;

      // The DSP leads by two tones; ring slot 0 comes about two slots after the strobe
      dsp_offset[n] = -27;
      upstream_offset[n] = 21;
      dead[n] = 1'b0;
    end
    for (int n = 0; n <= MAX_SYMBOLS; n++) strobe_plan[n] = 0.0;
  end

  // CLOCK AND WATCHDOG
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.428;
    forever begin
      #(period_ns / 2.0) clk_q = 1'b1;
      #(period_ns / 2.0) clk_q = 1'b0;
    end
  end

  initial begin
    forever begin
      #(20000.0);
      if ($realtime > deadline_ns)
        fail($sformatf("watchdog: no end by %0.0f ns in phase '%s'; ring_out at symbol %0d slot %0d, sym_out at symbol %0d tone %0d",
                       deadline_ns, phase, ring_rx_symbol, ring_rx_units, sym_rx_symbol, sym_rx_units));
    end
  end

  function automatic void fail(string text);
    $display("BENCH FAIL %s: %s at %0.3f ns", test, text, $realtime);
    $fatal(1, "bench check failed");
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // SPI_MISO WHILE DESELECTED
  // From a random two-state start the transfer reset may begin low with no edge, so the
  // check is armed at the first spi_sclk edge that finds spi_cs_n high.
  bit miso_armed = 1'b0;
  bit deselected_q = 1'b0;
  real deselected_ns = 0.0;

  always @(posedge spi_sclk)
    if (spi_cs_n === 1'b1) miso_armed = 1'b1;

  // Only a deselect that held over the previous clk edge counts, so that spi_cs_n rising in
  // the same time step as clk is never sampled before the pin follows it.
  always @(posedge clk) begin
    if (miso_armed && deselected_q && spi_cs_n === 1'b1 && !test_mode_q && spi_miso !== 1'b0)
      fail($sformatf("spi_miso %b while spi_cs_n is high (since %0.3f ns)", spi_miso, deselected_ns));
    if (!deselected_q && spi_cs_n === 1'b1 && !test_mode_q) deselected_ns = $realtime;
    deselected_q = spi_cs_n === 1'b1 && !test_mode_q;
  end

  // FILES
  // A vector file must exist and hold exactly the lines the contract gives
  function automatic void need_file(string name, int lines);
    int fd;
    int found;
    string text;
    fd = $fopen(name, "r");
    if (fd == 0) fail($sformatf("missing vector file %s", name));
    found = 0;
    while ($fgets(text, fd) > 0) if (text.len() > 1) found++;
    $fclose(fd);
    if (found != lines) fail($sformatf("%s has %0d lines, expected %0d", name, found, lines));
  endfunction

  function automatic string case_file(string what);
    return $sformatf("%s/%s/%s", cases, case_name, what);
  endfunction

  function automatic string chip_file(string what);
    return case_file($sformatf("chip%0d_%s.hex", chip, what));
  endfunction

  task automatic load_case();
    need_file(case_file("params.hex"), 8);
    $readmemh(case_file("params.hex"), params);
    delay = params[0];
    vectors = params[1];
    writes = params[2 + chip];
    slots = TONES + 2 * delay;
    if (delay < 3 || delay > 10 || vectors < 1 || vectors > 3 || writes > MAX_WRITES ||
        params[6] != slots || params[7] != TONES)
      fail($sformatf("params.hex of %s out of range", case_name));
    foreach (coef_lines[i]) coef_lines[i] = '0;
    if (writes > 0) begin
      need_file(chip_file("coef"), writes);
      $readmemh(chip_file("coef"), coef_lines);
    end
    need_file(chip_file("sym_in"), vectors * TONES);
    need_file(chip_file("sym_out"), vectors * TONES);
    need_file(chip_file("ring_in"), vectors * slots * 12);
    need_file(chip_file("ring_out"), vectors * slots * 12);
    $readmemh(chip_file("sym_in"), sym_in);
    $readmemh(chip_file("sym_out"), sym_out);
    $readmemh(chip_file("ring_in"), ring_in);
    $readmemh(chip_file("ring_out"), ring_out);

    // Beats of the links
    u_upstream.units = slots;
    u_ring_rx.units = slots;
    u_dsp.units = TONES;
    u_sym_rx.units = TONES;
    for (int i = 0; i < vectors * slots * 12; i++) begin
      u_upstream.beats[i] = ring_in[i];
      u_ring_rx.expected[i] = ring_out[i];
    end
    for (int t = 0; t < vectors * TONES; t++) begin
      for (int b = 0; b < 12; b++) begin
        u_dsp.beats[t * 12 + b] = sym_in[t][8 * b +: 8];
        u_sym_rx.expected[t * 12 + b] = 10'({8'b0, sym_out[t]} >> (10 * b));
      end
    end
  endtask

  // Outputs of a symbol whose coefficients were all cleared: each stage
  // passes its upstream sum on, and the last adds the own symbol.
  task automatic load_pass_through(int v);
    int base_in;
    int base_out;
    logic [23:0] sum;
    logic [23:0] own;
    logic [13:0] re;
    logic [13:0] im;
    logic [111:0] word;
    base_in = v * slots * 12;
    base_out = PASS_VECTOR * slots * 12;
    for (int k = 0; k < slots; k++) begin
      for (int b = 0; b < 12; b++) begin
        u_ring_rx.expected[base_out + k * 12 + b] = '0;
        if (b >= 4 && b < 8 && k >= delay && k <= TONES - 1 + delay)
          u_ring_rx.expected[base_out + k * 12 + b] = ring_in[base_in + (k - delay) * 12 + b - 4];
        if (b >= 8 && k >= 2 * delay)
          u_ring_rx.expected[base_out + k * 12 + b] = ring_in[base_in + (k - delay) * 12 + b - 4];
      end
    end
    for (int t = 0; t < TONES; t++) begin
      word = '0;
      for (int line = 0; line < 4; line++) begin
        sum = ring_in[base_in + (t + 2 * delay) * 12 + 8 + line];
        own = sym_in[v * TONES + t][24 * line +: 24];
        re = 14'($signed(sum[11:0])) + 14'($signed(own[11:0]));
        im = 14'($signed(sum[23:12])) + 14'($signed(own[23:12]));
        word[28 * line +: 28] = {im, re};
      end
      for (int b = 0; b < 12; b++)
        u_sym_rx.expected[(PASS_VECTOR * TONES + t) * 12 + b] = 10'({8'b0, word} >> (10 * b));
    end
  endtask

  // COEFFICIENT PLANS
  function automatic int line_symbol(int i);
    return int'(coef_lines[i][95:80]);
  endfunction

  function automatic logic [15:0] line_address(int i);
    return coef_lines[i][79:64];
  endfunction

  function automatic int pair_of(logic [15:0] address);
    return int'(address[12:3]);
  endfunction

  // Word at an address once the writes up to vector symbol v have landed
  function automatic logic [63:0] coef_state(logic [15:0] address, int v);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < writes; i++)
      if (line_address(i) == address && line_symbol(i) <= v) value = coef_lines[i][63:0];
    return value;
  endfunction

  // Writes that take the banks from vector symbol a's words to b's (a = -1: cleared)
  function automatic void plan_transition(int a, int b);
    bit seen;
    logic [15:0] address;
    logic [63:0] data;
    plan_count = 0;
    if (b == a + 1) begin
      for (int i = 0; i < writes; i++) begin
        if (line_symbol(i) == b) begin
          plan_address[plan_count] = line_address(i);
          plan_data[plan_count] = coef_lines[i][63:0];
          plan_count++;
        end
      end
      return;
    end
    for (int i = 0; i < writes; i++) begin
      address = line_address(i);
      seen = 1'b0;
      for (int j = 0; j < i; j++) if (line_address(j) == address) seen = 1'b1;
      if (!seen && coef_state(address, a) != coef_state(address, b)) begin
        plan_address[plan_count] = address;
        plan_data[plan_count] = coef_state(address, b);
        plan_count++;
      end
    end
    for (int i = 1; i < plan_count; i++) begin
      for (int j = i; j > 0 && pair_of(plan_address[j]) < pair_of(plan_address[j - 1]); j--) begin
        address = plan_address[j];
        plan_address[j] = plan_address[j - 1];
        plan_address[j - 1] = address;
        data = plan_data[j];
        plan_data[j] = plan_data[j - 1];
        plan_data[j - 1] = data;
      end
    end
  endfunction

  // SPI ACCESS
  task automatic reg_write(logic [6:0] address, logic [15:0] value);
    u_spi.lock();
    u_spi.words[0] = value;
    u_spi.write(address, 1);
    u_spi.unlock();

    // A write takes effect within eight cycles
    cycles(10);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] value);
    u_spi.lock();
    u_spi.read(address, 1);
    value = u_spi.words[0];
    u_spi.unlock();
  endtask

  task automatic reg_expect(logic [6:0] address, logic [15:0] want, string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== want) fail($sformatf("register 0x%02h reads %h, expected %h (%s)", address, value, want, what));
  endtask

  task automatic status_expect(logic [6:0] want, string what);
    logic [15:0] value;
    reg_read(STATUS, value);
    if (value[6:0] !== want)
      fail($sformatf("STATUS[6:0] is %b, expected %b (%s)", value[6:0], want, what));
  endtask

  task automatic status_clear();
    reg_write(STATUS, 16'h007F);
    status_expect(NONE, "after clearing STATUS");
  endtask

  task automatic wait_not_busy(int bit_index, int limit_cycles, string what);
    logic [15:0] value;
    real start;
    start = $realtime;
    forever begin
      reg_read(STATUS, value);
      if (!value[bit_index]) break;
      if ($realtime - start > limit_cycles * period_ns) fail($sformatf("%s still busy after %0d cycles", what, limit_cycles));
    end
  endtask

  task automatic coef_write(logic [15:0] address, logic [63:0] data);
    u_spi.lock();
    u_spi.words[0] = address;
    for (int i = 0; i < 4; i++) u_spi.words[1 + i] = data[16 * i +: 16];
    u_spi.words[5] = 16'h0001;
    u_spi.write(COEF_ADDR, 6);
    u_spi.unlock();
    shadow[address] = data;
  endtask

  task automatic coef_read(logic [15:0] address, output logic [63:0] data);
    logic [15:0] value;
    u_spi.lock();
    u_spi.words[0] = address;
    u_spi.write(COEF_ADDR, 1);
    u_spi.words[0] = 16'h0002;
    u_spi.write(COEF_CMD, 1);
    for (int tries = 0; ; tries++) begin
      u_spi.read(STATUS, 1);
      if (!u_spi.words[0][COEF_BUSY]) break;
      if (tries > 20) fail($sformatf("coefficient read of %h never finished", address));
    end
    u_spi.read(COEF_DATA0, 4);
    for (int i = 0; i < 4; i++) data[16 * i +: 16] = u_spi.words[i];
    u_spi.unlock();
  endtask

  task automatic coef_expect(logic [15:0] address, string what);
    logic [63:0] data;
    logic [63:0] want;
    want = shadow.exists(address) ? shadow[address] : 64'h0;
    coef_read(address, data);
    if (data !== want) fail($sformatf("coefficient %h reads %h, expected %h (%s)", address, data, want, what));
  endtask

  // A command read with COEF_DATA set to the inverted word first, so a read that has not landed shows
  task automatic read_command(logic [15:0] address, logic [63:0] want);
    for (int i = 0; i < 4; i++) u_spi.words[i] = ~want[16 * i +: 16];
    u_spi.write(COEF_DATA0, 4);
    u_spi.words[0] = address;
    u_spi.write(COEF_ADDR, 1);
    u_spi.words[0] = 16'h0002;
    u_spi.write(COEF_CMD, 1);
  endtask

  task automatic read_result(logic [15:0] address, logic [63:0] want, string what);
    logic [63:0] data;
    u_spi.read(COEF_DATA0, 4);
    for (int i = 0; i < 4; i++) data[16 * i +: 16] = u_spi.words[i];
    if (data !== want) fail($sformatf("coefficient %h reads %h, expected %h (%s)", address, data, want, what));
  endtask

  // A read of a bank with a pipeline read in flight, while the chip stalls
  task automatic stalled_read(logic [15:0] address);
    logic [63:0] want;
    want = shadow.exists(address) ? shadow[address] : 64'h0;
    u_spi.lock();
    read_command(address, want);
    u_spi.read(STATUS, 1);
    if (!u_spi.words[0][COEF_BUSY]) fail($sformatf("coefficient read of %h not busy while the chip stalls", address));

    // A second command while the read is busy
    u_spi.words[0] = 16'h0001;
    u_spi.write(COEF_CMD, 1);
    u_spi.read(STATUS, 1);
    if (u_spi.words[0][6:0] !== COEF_REFUSED || !u_spi.words[0][COEF_BUSY])
      fail($sformatf("STATUS %h after a write during a busy read, expected coef_refused and coef_busy", u_spi.words[0]));

    // The word once coef_busy is low
    for (int tries = 0; ; tries++) begin
      u_spi.read(STATUS, 1);
      if (!u_spi.words[0][COEF_BUSY]) break;
      if (tries > 40) fail($sformatf("coefficient read of %h never finished after the stall", address));
    end
    read_result(address, want, "read during a stall");
    u_spi.words[0] = 16'h007F;
    u_spi.write(STATUS, 1);
    u_spi.unlock();
  endtask

  // A stalled read in the DSP pause of symbol 1 before the given tone
  task automatic paused_read(int tone, logic [15:0] address);
    while (!(dsp_symbol == 1 && u_dsp.position == u_dsp.unit_beat(1, tone, 0) && u_dsp.hold_left > 0)) begin
      if (dsp_symbol > 1 || (dsp_symbol == 1 && u_dsp.position > u_dsp.unit_beat(1, tone, 0)))
        fail($sformatf("the DSP pause before tone %0d of symbol 1 passed before the read", tone));
      cycles(4);
    end
    cycles(60);
    stalled_read(address);
  endtask

  // A read of a bank with no read in flight, while the chip waits for a symbol's DSP
  task automatic idle_read(logic [15:0] address, int symbol);
    logic [63:0] want;
    want = shadow.exists(address) ? shadow[address] : 64'h0;
    u_spi.lock();
    read_command(address, want);
    u_spi.read(STATUS, 1);
    if (u_spi.words[0][COEF_BUSY])
      fail($sformatf("coefficient read of %h still busy while symbol %0d waits for its DSP", address, symbol));
    read_result(address, want, $sformatf("symbol %0d waits for its DSP", symbol));
    u_spi.unlock();
  endtask

  task automatic clear_all();
    reg_write(COEF_CMD, 16'h0004);
    wait_not_busy(CLEAR_BUSY, 2600, "clear");
    shadow.delete();
  endtask

  // COEFFICIENT WRITER
  // The words for symbol n go in after their last use in symbol n-1, so
  // each waits until tone 2p+1 of symbol n-1 has left the chip.
  function automatic bit pair_free(int symbol, int pair);
    if (dead[symbol]) return 1'b1;
    if (sym_rx_symbol > symbol) return 1'b1;
    return sym_rx_symbol == symbol && sym_rx_units >= 2 * pair + 2;
  endfunction

  task automatic coef_writer();
    int pair;
    real landed;
    for (int n = 1; n < count; n++) begin
      if (coef_vector[n] == coef_vector[n - 1]) continue;
      plan_transition(coef_vector[n - 1], coef_vector[n]);
      for (int i = 0; i < plan_count; i++) begin
        pair = pair_of(plan_address[i]);
        while (!pair_free(n - 1, pair) || core_held) cycles(12);
        coef_write(plan_address[i], plan_data[i]);

        // It must land before slot 2p of symbol n, at least 24p cycles after that strobe
        landed = u_spi.last_edge_ns + 25.0 * period_ns;
        if (landed > strobe_plan[n] + 24.0 * pair * period_ns)
          fail($sformatf("coefficient %h for symbol %0d (tone pair %0d) could not be written in time",
                         plan_address[i], n, pair));
      end
    end
    writer_done = 1'b1;
  endtask

  // STROBES
  task automatic strobes();
    for (int n = 0; n < count; n++) begin
      if (strobe_plan[n] < $realtime) fail($sformatf("strobe %0d planned in the past", n));
      #(strobe_plan[n] - $realtime);
      strobe_q = 1'b1;

      // Symbol n-1 reads no coefficient from here on
      if (n > 0) dead[n - 1] = 1'b1;
      u_ring_rx.new_symbol(n);
      u_sym_rx.new_symbol(n);
      #(3.0 * period_ns);
      strobe_q = 1'b0;
    end
  endtask

  // SETUP
  task automatic configure(string name, int position, int symbols);
    case_name = name;
    chip = position;
    count = symbols;
    load_case();
    for (int n = 0; n < count; n++) begin
      data_vector[n] = n < vectors ? n : vectors - 1;
      coef_vector[n] = data_vector[n];
    end
  endtask

  task automatic reset_chip();
    // rst_n rises and falls once, so that its assertion is an edge on every net behind
    // the pad even from a random start. A few idle beats and SPI clocks during the
    // reset bring it to flops whose reset net already started low.
    phase = "reset";
    rst_n_q = 1'b1;
    #(0.5);
    rst_n_q = 1'b0;
    u_dsp.idle_pulses = 4;
    u_upstream.idle_pulses = 4;
    u_spi.idle_clocks(4);
    cycles(8);
    #(0.3 * period_ns);
    rst_n_q = 1'b1;

    // A receiver takes nothing in the two pulses that release its synchronizer,
    // so a stray mark there starts no unit; the beats after it carry no frame
    if (stray_after_reset) begin
      u_dsp.stray_pulses = 12;
      u_upstream.stray_pulses = 12;
    end
    cycles(4);
    u_ring_rx.period_ns = period_ns;
    u_sym_rx.period_ns = period_ns;
    u_ring_rx.armed = 1'b1;
    u_sym_rx.armed = 1'b1;
  endtask

  task automatic prepare(bit do_reset);
    if (do_reset) reset_chip();
    phase = "setup";
    reg_expect(ID, 16'h5650, "ID");
    clear_all();
    reg_write(CONFIG, 16'(delay << 4 | chip));
    reg_expect(CONFIG, 16'(delay << 4 | chip), "CONFIG");
    plan_transition(-1, coef_vector[0]);
    for (int i = 0; i < plan_count; i++) coef_write(plan_address[i], plan_data[i]);
  endtask

  // Plans the strobes and both senders from now on
  task automatic start_traffic();
    real t0;
    real strobe_phase;
    t0 = $realtime + 200.0 * period_ns;
    strobe_phase = period_ns * real'($urandom_range(0, 999)) / 1000.0;
    for (int n = 0; n <= count; n++) strobe_plan[n] = t0 + strobe_phase + real'(n) * STROBE_CYCLES * period_ns;
    for (int n = 0; n < count; n++) begin
      u_ring_rx.mode[n] = check_mode[n];
      u_sym_rx.mode[n] = check_mode[n];
      u_ring_rx.vector[n] = data_vector[n];
      u_sym_rx.vector[n] = data_vector[n];
      u_dsp.vector[n] = data_vector[n];
      u_upstream.vector[n] = data_vector[n];
      u_dsp.start_ns[n] = strobe_plan[n] + dsp_offset[n] * period_ns;
      u_upstream.start_ns[n] = strobe_plan[n] + upstream_offset[n] * period_ns;
    end
    u_dsp.symbols = count;
    u_upstream.symbols = count;

    // The upstream chip is three hops behind this one round the ring, so it runs at
    // most 3D slots ahead of what this chip sends; a strobe ends its symbol as it ends ours
    u_upstream.abandon = 1'b1;
    u_upstream.gate_slack = 3 * delay;
    deadline_ns = strobe_plan[count] + 20000.0 * period_ns;
    phase = "traffic";
    fork
      strobes();
      coef_writer();
    join_none
  endtask

  task automatic start_senders(bit on_clk = 1'b0);
    if (on_clk) begin
      // Both senders rise with clk, as test mode needs
      @(posedge clk);
      u_dsp.period_ns = period_ns;
      u_upstream.period_ns = period_ns;
      u_dsp.phase_ns = period_ns / 2.0;
      u_upstream.phase_ns = period_ns / 2.0;
    end else begin
      u_dsp.period_ns = period_ns * 0.9999;
      u_upstream.period_ns = period_ns * 1.0001;
      u_dsp.phase_ns = period_ns * real'($urandom_range(0, 999)) / 1000.0;
      u_upstream.phase_ns = period_ns * real'($urandom_range(0, 999)) / 1000.0;
    end
    u_dsp.launch_ns = 1.0 + 2.5 * real'($urandom_range(0, 999)) / 1000.0;
    u_upstream.launch_ns = 1.0 + 4.0 * real'($urandom_range(0, 999)) / 1000.0;
    for (int n = 0; n < MAX_SYMBOLS; n++) u_upstream.gated[n] = 1'b1;
    u_dsp.running = 1'b1;
    u_upstream.running = 1'b1;
  endtask

  // Late beats and DSP pauses, few and short enough for the symbol to end in time
  task automatic random_holds(int symbol, int number, int longest);
    for (int i = 0; i < number; i++) begin
      u_dsp.add_hold(symbol, u_dsp.unit_beat(symbol, $urandom_range(0, TONES - 1), $urandom_range(0, 11)),
                     $urandom_range(1, longest));
      u_upstream.add_hold(symbol, u_upstream.unit_beat(symbol, $urandom_range(0, slots - 1), $urandom_range(0, 11)),
                          $urandom_range(1, longest));
    end
  endtask

  // ENDING
  task automatic wait_done(int symbol);
    while (!(u_sym_rx.finished[symbol] && u_ring_rx.finished[symbol])) cycles(12);
  endtask

  task automatic wait_progress(int symbol, int tones);
    while (!(sym_rx_symbol > symbol || (sym_rx_symbol == symbol && sym_rx_units >= tones))) cycles(12);
  endtask

  task automatic finish_run();
    int longest;
    int spent;
    phase = "ending";
    for (int n = 0; n < count; n++) if (check_mode[n] == COMPARE) wait_done(n);
    while (!writer_done) cycles(12);
    cycles(300);
    for (int n = 0; n < count; n++) begin
      if (check_mode[n] != COMPARE) continue;
      if (u_sym_rx.last_ns[n] >= strobe_plan[n + 1] || u_ring_rx.last_ns[n] >= strobe_plan[n + 1])
        fail($sformatf("symbol %0d ended after the next strobe", n));
    end
    longest = 0;
    for (int n = 0; n < count; n++) begin
      if (check_mode[n] != COMPARE) continue;
      spent = int'($ceil((u_sym_rx.last_ns[n] - u_sym_rx.strobe_ns[n]) / period_ns));
      if (spent > longest) longest = spent;
    end

    // No ring slot is consumed before slot D, so with the tones there the ring
    // beats launched in slots 1 to D-1 (up to beat 8 of ring slot D-2) never pause
    for (int n = 0; n < count; n++) begin
      if (check_mode[n] != COMPARE || !dsp_ahead(n)) continue;
      if (u_ring_rx.steady[n] < 12 * (delay - 2) + 9)
        fail($sformatf("symbol %0d: ring_out paused after %0d beats, before ring slot %0d beat 9", n,
                       u_ring_rx.steady[n], delay - 2));
    end

    if (test == "workload") begin
      $display("FIGURE tone_cycles %0d", u_sym_rx.min_spacing);
      $display("FIGURE symbol_cycles %0d", longest);
    end else begin
      $display("NOTE tone_cycles %0d symbol_cycles %0d", u_sym_rx.min_spacing, longest);
    end
    status_expect(NONE, "at the end of the run");
    $display("NOTE %0d ring beats and %0d output beats checked", u_ring_rx.beats_seen, u_sym_rx.beats_seen);
    $display("BENCH PASS");
    $finish(0);
  endtask

  // The DSP began on time and held no beat of tones 0 to D-1
  function automatic bit dsp_ahead(int symbol);
    if (u_dsp.unit_gap != 0 || dsp_offset[symbol] > -27 ||
        u_dsp.began_ns[symbol] > strobe_plan[symbol] + real'(dsp_offset[symbol] + 2) * period_ns)
      return 1'b0;
    for (int p = 0; p < u_dsp.unit_beat(symbol, delay, 0); p++)
      if (u_dsp.hold.exists(u_dsp.hold_key(symbol, p))) return 1'b0;
    return 1'b1;
  endfunction

  // Symbol receiver reset while a symbol waits at slot 0 for its late DSP: the tones
  // that come after it must not start the symbol, which the next strobe ends
  task automatic reset_at_slot_zero(int symbol);
    while ($realtime < strobe_plan[symbol] + 10.0 * period_ns) cycles(1);
    reg_write(RESET, 16'h0004);
    reg_write(RESET, 16'h0000);
    dead[symbol] = 1'b1;
    if (u_dsp.began_ns[symbol] != 0.0)
      fail($sformatf("the DSP began symbol %0d before the symbol receiver reset ended", symbol));
    while (!(dsp_symbol == symbol && u_dsp.position > u_dsp.unit_beat(symbol, 20, 0))) cycles(12);
    cycles(100);
  endtask

  // The DSP has stopped in a hold before the given beat position
  function automatic bit dsp_paused(int symbol, int position);
    return dsp_symbol == symbol && u_dsp.position == position && u_dsp.hold_left > 0;
  endfunction

  task automatic wait_dsp_pause(int symbol, int position);
    while (!dsp_paused(symbol, position)) begin
      if (dsp_symbol > symbol || (dsp_symbol == symbol && u_dsp.position > position))
        fail($sformatf("the DSP passed beat position %0d of symbol %0d without its hold", position, symbol));
      cycles(4);
    end
  endtask

  // A write of RESET that must land while the DSP holds, so that the receiver loses
  // exactly the beats sent between the two writes
  task automatic reset_in_pause(int symbol, int position, logic [15:0] value);
    wait_dsp_pause(symbol, position);
    reg_write(RESET, value);
    if (!dsp_paused(symbol, position))
      fail($sformatf("RESET %h landed after the DSP hold before beat position %0d of symbol %0d",
                     value, position, symbol));
  endtask

  // RUNS
  task automatic run_plain(string name, int position, int symbols, int holds, int longest, bit short_preamble);
    configure(name, position, symbols);
    start_senders();

    // Two pulses release a receiver from rst_n, and the third already carries a frame
    if (short_preamble) begin
      u_dsp.preamble[0] = 2;
      u_upstream.preamble[0] = 2;
      stray_after_reset = 1'b0;
    end
    prepare(1'b1);
    for (int n = 0; n < count; n++) random_holds(n, holds, longest);
    start_traffic();
    finish_run();
  endtask

  task automatic run_workload();
    int shown;
    configure("w6", 1, 3);
    start_senders();
    prepare(1'b1);
    for (int n = 0; n < count; n++) random_holds(n, 24, 30);
    start_traffic();

    // Read-back during traffic
    wait_progress(1, 800);
    shown = 0;
    for (int i = writes - 1; i >= 0 && shown < 3; i--) begin
      if (line_symbol(i) != 1) continue;
      coef_expect(line_address(i), "written for symbol 1");
      shown++;
    end
    coef_expect(16'h2000, "east word of tone pair 0, own line 0");
    shown = 0;
    for (int i = 0; i < writes && shown < 2; i++) begin
      if (line_symbol(i) != 0) continue;
      coef_expect(line_address(i), "written before the first symbol");
      shown++;
    end
    wait_done(2);
    status_expect(NONE, "after three clean symbols");
    reg_expect(SYMBOLS, 16'd3, "three symbols started");
    finish_run();
  endtask

  task automatic run_holds();
    int last;
    configure("w6", 1, 3);
    start_senders();
    prepare(1'b1);

    // After each beat position, on both links
    for (int b = 0; b < 12; b++) begin
      u_dsp.add_hold(0, u_dsp.unit_beat(0, 100 + 37 * b, b), 1 + 2 * b);
      u_upstream.add_hold(0, u_upstream.unit_beat(0, 300 + 37 * b, b), 1 + 2 * b);
      u_dsp.add_hold(1, u_dsp.unit_beat(1, 700 + 13 * b, b), 40 + 5 * b);
      u_upstream.add_hold(1, u_upstream.unit_beat(1, 900 + 13 * b, b), 40 + 5 * b);
    end

    // Ring slot 0 of symbols 0 and 1 about twelve slots late, so the chip waits at slot D;
    // in symbol 1 the mark of symbol 0 is already used and must not be taken again
    u_upstream.add_hold(0, 0, 150);
    u_upstream.add_hold(1, 0, 150);

    // In the preamble, inside the slot-0 mark and at the symbol end
    u_dsp.add_hold(2, 0, 5);
    u_dsp.add_hold(2, 1, 3);
    u_upstream.add_hold(2, 0, 4);
    u_upstream.add_hold(2, 1, 6);
    u_dsp.add_hold(2, u_dsp.unit_beat(2, 0, 0), 7);
    u_upstream.add_hold(2, u_upstream.unit_beat(2, 0, 0), 9);
    last = u_dsp.unit_beat(1, TONES - 1, 10);
    u_dsp.add_hold(1, last, 60);
    u_dsp.add_hold(2, u_dsp.unit_beat(2, TONES - 1, 10), 25);
    u_upstream.add_hold(1, u_upstream.unit_beat(1, slots - 1, 10), 50);
    u_upstream.add_hold(2, u_upstream.unit_beat(2, slots - 1, 10), 35);
    u_upstream.add_hold(2, u_upstream.unit_beat(2, slots - 1, 11), 35);

    start_traffic();
    wait_done(2);
    status_expect(NONE, "after holds");
    finish_run();
  endtask

  task automatic run_late();
    configure("w6", 1, 3);
    start_senders();
    u_dsp.unit_gap = 1;
    prepare(1'b1);
    start_traffic();
    wait_done(2);
    status_expect(NONE, "after late tones");
    finish_run();
  endtask

  // Two symbols with random holds, then lost tone-0 marks. At D = 3 the upstream's
  // slot-0 mark of a symbol lands about when slot 3 starts. A symbol that waits at
  // slot 0 never reaches slot D, so its slot-0 mark stays unused, and the next symbol
  // must realign to its own marks.
  task automatic run_delay3();
    int lost [5] = '{3, 6, 8, 9, 11};
    configure("w3", 2, 13);

    // From symbol 2 on, each compared symbol has other data than the lost ones before it,
    // so a pointer left on a stale mark shows. A lost symbol carries the next one's coefficients.
    data_vector = '{0, 1, 0, 0, 1, 0, 0, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0};
    coef_vector = '{0, 1, 0, 1, 1, 0, 1, 1, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 0};
    check_mode = '{COMPARE, COMPARE, COMPARE, SKIP, COMPARE, COMPARE, SKIP, COMPARE, SKIP, SKIP,
                   COMPARE, SKIP, COMPARE, COMPARE, COMPARE, COMPARE, COMPARE, COMPARE, COMPARE, COMPARE};
    start_senders();

    // Each lost symbol misses the beat with its tone-0 mark
    foreach (lost[i]) u_dsp.add_drop(lost[i], u_dsp.unit_beat(lost[i], 0, 1), 1);

    // The DSP starts symbols 5 to 7 late, within the longest pause at D = 3 (116 tones)
    dsp_offset[5] = 116 * 12;
    dsp_offset[6] = 100 * 12;
    dsp_offset[7] = 108 * 12;

    // Ring slot 0 of symbol 12 about five slots late, after its slot 3 has started
    u_upstream.add_hold(12, 0, 60);

    prepare(1'b1);
    for (int n = 0; n < 2; n++) random_holds(n, 8, 20);
    start_traffic();
    phase = "random holds";
    wait_done(1);
    status_expect(NONE, "after symbols 0 and 1");
    wait_done(2);
    status_expect(NONE, "after symbol 2");

    // Symbol 3 stops waiting for its mark and strobe 4 ends it; symbol 4 must
    // take the DSP's next mark and the upstream's slot-0 mark of symbol 4
    phase = "tone-0 mark lost";
    wait_done(4);
    status_expect(OVERRUN | SYM_MARK | RING_MARK, "after symbol 3 lost its tone-0 mark");
    status_clear();
    $display("NOTE %s: symbol 4 in step", phase);

    phase = "late DSP";
    wait_done(5);
    status_expect(NONE, "after symbol 5 with the DSP 116 tones late");
    wait_done(7);
    status_expect(OVERRUN | SYM_MARK | RING_MARK, "after symbol 6 lost its tone-0 mark with the DSP late");
    status_clear();
    $display("NOTE %s: symbols 5 and 7 in step", phase);

    // Symbols 8 and 9 leave two slot-0 marks unused
    phase = "two marks lost";
    wait_done(10);
    status_expect(OVERRUN | SYM_MARK | RING_MARK, "after symbols 8 and 9 lost their tone-0 marks");
    status_clear();
    $display("NOTE %s: symbol 10 in step", phase);

    // Symbol 12 reaches slot 3 while symbol 11's slot-0 mark is the only unused one
    phase = "late ring slot 0";
    wait_done(12);
    status_expect(OVERRUN | SYM_MARK | RING_MARK, "after symbol 11 lost its tone-0 mark and ring slot 0 came late");
    status_clear();
    $display("NOTE %s: symbol 12 in step", phase);
    reg_expect(SYMBOLS, 16'd13, "13 symbols started");
    finish_run();
  endtask

  task automatic run_overflow();
    configure("w6", 1, 5);
    data_vector = '{2, 1, 2, 1, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    coef_vector = data_vector;
    check_mode[0] = SKIP;
    check_mode[1] = SKIP;
    check_mode[2] = SKIP;
    start_senders();
    prepare(1'b1);

    // Symbol 0: the ring stops for 140 slots while the DSP goes on
    u_upstream.add_hold(0, u_upstream.unit_beat(0, 600, 11), 140 * 12);

    // Symbol 1: the DSP pauses 48 tones while the upstream runs free
    u_dsp.add_hold(1, u_dsp.unit_beat(1, 500, 11), 48 * 12);
    u_upstream.gated[1] = 1'b0;

    // Symbol 2: a pause that keeps the symbol from draining before the next strobe
    u_dsp.add_hold(2, u_dsp.unit_beat(2, 1400, 11), 3400);

    // Symbol 3: one tone too many, which moves the next tone-0 mark
    u_dsp.extra[3] = 1;

    start_traffic();
    phase = "symbol overflow";
    wait_progress(0, TONES);
    status_expect(SYM_OVERFLOW, "after a ring stop of 140 slots");
    status_clear();
    phase = "ring overflow";
    wait_progress(1, TONES);
    status_expect(RING_OVERFLOW, "after the upstream ran 48 slots ahead");
    status_clear();
    phase = "overrun";
    wait_done(3);
    status_expect(OVERRUN | RING_MARK, "after a symbol cut by the next strobe");
    status_clear();
    phase = "tone-0 mark";
    wait_done(4);
    status_expect(SYM_MARK, "after a symbol of 1,537 tones");
    status_clear();
    finish_run();
  endtask

  task automatic run_resets();
    logic [15:0] value;
    longint sent;
    configure("w6", 1, 20);

    // Resets in symbols 0 to 9, losses on the symbol link in symbols 10 to 19. Symbols 8 and 18
    // wait at slot 0 and never reach their last tone pair, so each carries the next one's coefficients.
    data_vector = '{1, 2, 1, 2, 1, 2, 2, 1, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 2, 1};
    coef_vector = data_vector;
    coef_vector[8] = 2;
    coef_vector[18] = 1;
    check_mode = '{COMPARE, SKIP, COMPARE, SKIP, COMPARE, SKIP, SILENT, COMPARE, SILENT, COMPARE,
                   COMPARE, SKIP, COMPARE, SKIP, COMPARE, COMPARE, SKIP, COMPARE, SKIP, COMPARE};
    start_senders();
    u_upstream.preamble[2] = 2;
    u_dsp.preamble[4] = 2;
    u_dsp.silent[6] = 1'b1;
    dsp_offset[8] = 1500;

    // Symbol 11 loses tones 900 to 904, symbol 16 beat 5 of tone 1000 and symbol 18 its tone-0 mark
    u_dsp.add_drop(11, u_dsp.unit_beat(11, 900, 0), 5 * 12);
    u_dsp.add_drop(16, u_dsp.unit_beat(16, 1000, 5), 1);
    u_dsp.add_drop(18, u_dsp.unit_beat(18, 0, 1), 1);

    // Symbol 13: the DSP holds before tone 700 and before beat 10 of tone 704, and the
    // symbol receiver is held in between. Beats 10 and 11 release its synchronizer,
    // so it restarts at tone 705 and tones 700 to 704 are lost. No coefficient write
    // falls near tone 700, so SPI is free for RESET.
    u_dsp.add_hold(13, u_dsp.unit_beat(13, 699, 11), 600);
    u_dsp.add_hold(13, u_dsp.unit_beat(13, 704, 9), 600);
    prepare(1'b1);
    start_traffic();

    // SPI shift logic: a transaction cut by spi_cs_n, then one at once after it
    phase = "spi_cs_n";
    wait_progress(0, 200);
    u_spi.lock();
    u_spi.words[0] = 16'h1111;
    u_spi.write(COEF_DATA0, 1);
    u_spi.words[0] = 16'h2222;
    u_spi.gap_ns = u_spi.period_ns;
    u_spi.transfer(1'b0, COEF_DATA0, 1, 8 + 9);
    u_spi.read(COEF_DATA0, 1);
    if (u_spi.words[0] !== 16'h1111) fail($sformatf("cut word reached COEF_DATA0 (%h)", u_spi.words[0]));
    u_spi.transfer(1'b1, ID, 1, 5);
    u_spi.words[0] = 16'h3333;
    u_spi.write(COEF_DATA0, 1);
    u_spi.gap_ns = 2.0 * u_spi.period_ns;
    u_spi.read(COEF_DATA0, 1);
    if (u_spi.words[0] !== 16'h3333) fail($sformatf("COEF_DATA0 reads %h after a cut transaction", u_spi.words[0]));
    u_spi.read(ID, 1);
    if (u_spi.words[0] !== 16'h5650) fail($sformatf("ID reads %h after a cut command", u_spi.words[0]));
    u_spi.unlock();

    // Ring receiver held late in symbol 1, released while the upstream is idle
    phase = "ring receiver reset";
    wait_progress(1, 1470);
    reg_write(RESET, 16'h0002);
    reg_expect(RESET, 16'h0002, "ring receiver held");
    dead[1] = 1'b1;
    do begin
      sent = u_upstream.sent;
      cycles(200);
    end while (u_upstream.sent != sent);
    reg_write(RESET, 16'h0000);
    wait_done(2);
    status_expect(OVERRUN, "after the ring receiver reset");
    status_clear();

    // Symbol receiver held late in symbol 3, released once the DSP has sent the rest
    phase = "symbol receiver reset";
    wait_progress(3, 1470);
    reg_write(RESET, 16'h0004);
    dead[3] = 1'b1;
    while (dsp_symbol == 3) cycles(12);
    reg_write(RESET, 16'h0000);
    wait_done(4);
    status_expect(OVERRUN | RING_MARK, "after the symbol receiver reset");
    status_clear();

    // Core held late in symbol 5 and over the strobe of symbol 6
    phase = "core reset";
    wait_progress(5, 1470);
    core_held = 1'b1;
    reg_write(RESET, 16'h0001);
    cycles(20);
    u_ring_rx.go_silent();
    u_sym_rx.go_silent();
    dead[5] = 1'b1;
    reg_read(STATUS, value);
    if (value[SYMBOL_ACTIVE]) fail("STATUS.symbol_active while the core is held");
    reg_write(COEF_CMD, 16'h0002);
    status_expect(COEF_REFUSED, "coefficient read while the core is held");
    while (sym_rx_symbol < 6) cycles(12);
    cycles(2000);
    reg_write(RESET, 16'h0000);
    dead[6] = 1'b1;
    core_held = 1'b0;
    wait_done(7);
    status_expect(COEF_REFUSED, "after the core reset");
    status_clear();

    // Symbol receiver reset while symbol 8 waits at slot 0 for its late DSP
    phase = "symbol receiver reset at slot 0";
    reset_at_slot_zero(8);

    // A reset of both receivers drops the marks that symbol 8 left unused (see the marks run)
    reg_write(RESET, 16'h0006);
    reg_write(RESET, 16'h0000);
    wait_done(9);
    status_expect(OVERRUN, "after a symbol receiver reset at slot 0");
    status_clear();

    // Losses on the symbol link: the symbol hit is not compared, and the one after it
    // must find its base at its own tone-0 mark
    phase = "clean symbol";
    wait_done(10);
    status_expect(NONE, "after symbol 10");

    // Symbol 11 has 1,531 tones in the receiver's count, so it waits for the first tones
    // of symbol 12 and strobe 12 ends it
    phase = "five tones lost";
    wait_done(12);
    status_expect(OVERRUN | SYM_MARK | RING_MARK, "after symbol 11 lost tones 900 to 904");
    status_clear();
    $display("NOTE %s: symbol 12 in step", phase);

    // The first symbol after a receiver reset sets no sym_mark, the second is in step
    phase = "symbol receiver reset in tones 700 to 704";
    reset_in_pause(13, u_dsp.unit_beat(13, 700, 0), 16'h0004);
    reset_in_pause(13, u_dsp.unit_beat(13, 704, 10), 16'h0000);
    wait_done(14);
    status_expect(OVERRUN | RING_MARK, "after a symbol receiver reset in tones 700 to 704 of symbol 13");
    status_clear();
    wait_done(15);
    status_expect(NONE, "in the second symbol after the symbol receiver reset");
    $display("NOTE %s: symbols 14 and 15 in step", phase);

    // Tone 1000 of symbol 16 misses beat 5, so the receiver restarts it at the frame of tone 1001
    phase = "one beat lost";
    wait_done(17);
    status_expect(OVERRUN | SYM_MARK | RING_MARK, "after symbol 16 lost beat 5 of tone 1000");
    status_clear();
    $display("NOTE %s: symbol 17 in step", phase);

    // Symbol 18 has no tone-0 mark, so it waits at slot 0 until strobe 19 ends it,
    // and symbol 19 must start at its own mark
    phase = "tone-0 mark lost";
    wait_done(19);
    status_expect(OVERRUN | SYM_MARK | RING_MARK, "after symbol 18 lost its tone-0 mark");
    status_clear();
    $display("NOTE %s: symbol 19 in step", phase);

    // The strobe of symbol 6 came while the core was held
    reg_expect(SYMBOLS, 16'd19, "19 symbols started");
    finish_run();
  endtask

  task automatic run_spi();
    logic [15:0] odd_commands [5] = '{16'h0000, 16'h0003, 16'h0005, 16'h0006, 16'h0007};
    logic [15:0] value;
    logic [15:0] word;
    real started;
    int shown;
    configure("w6", 1, 3);
    coef_vector[2] = coef_vector[1];
    start_senders();
    reset_chip();
    phase = "reset values";

    // Reset values, burst read
    u_spi.lock();
    u_spi.read(ID, 11);
    for (int i = 0; i < 11; i++) begin
      value = i == 0 ? 16'h5650 : i == 1 ? 16'h0060 : 16'h0000;
      if (u_spi.words[i] !== value)
        fail($sformatf("register 0x%02h reads %h after reset, expected %h", i, u_spi.words[i], value));
    end
    u_spi.unlock();
    reg_expect(7'h0B, 16'h0000, "unlisted address");
    reg_expect(7'h7F, 16'h0000, "unlisted address");

    // Writes, read-back and unused bits
    phase = "registers";
    reg_write(CONFIG, 16'hFF93);
    reg_expect(CONFIG, 16'h0093, "CONFIG with unused bits set");
    reg_write(CONFIG, 16'h0032);
    reg_expect(CONFIG, 16'h0032, "CONFIG D=3");
    reg_write(CONFIG, 16'h00A1);
    reg_expect(CONFIG, 16'h00A1, "CONFIG D=10");
    status_expect(NONE, "legal CONFIG writes");
    reg_write(CONFIG, 16'h0022);
    reg_expect(CONFIG, 16'h00A1, "CONFIG after D=2");
    status_expect(CONFIG_REFUSED, "CONFIG with D=2");
    reg_write(STATUS, 16'h0000);
    status_expect(CONFIG_REFUSED, "writing zero to STATUS");
    reg_write(STATUS, 16'hFFEF);
    status_expect(CONFIG_REFUSED, "writing ones to other STATUS bits");
    reg_write(STATUS, 16'h0010);
    status_expect(NONE, "clearing config_refused");
    reg_write(CONFIG, 16'h00B3);
    reg_expect(CONFIG, 16'h00A1, "CONFIG after D=11");
    status_expect(CONFIG_REFUSED, "CONFIG with D=11");
    status_clear();
    reg_write(CONFIG, 16'h0003);
    reg_expect(CONFIG, 16'h00A1, "CONFIG after D=0");
    status_expect(CONFIG_REFUSED, "CONFIG with D=0");
    status_clear();
    reg_write(RESET, 16'hFFF8);
    reg_expect(RESET, 16'h0000, "RESET unused bits");
    reg_write(RESET, 16'h0006);
    reg_expect(RESET, 16'h0006, "RESET receivers");
    reg_write(RESET, 16'h0000);
    reg_expect(RESET, 16'h0000, "RESET released");
    reg_write(COEF_ADDR, 16'hFFFF);
    reg_expect(COEF_ADDR, 16'h3FFF, "COEF_ADDR unused bits");
    u_spi.lock();
    u_spi.words[0] = 16'h2A55;
    u_spi.words[1] = 16'h1234;
    u_spi.words[2] = 16'hABCD;
    u_spi.words[3] = 16'hFFFF;
    u_spi.words[4] = 16'h8001;
    u_spi.write(COEF_ADDR, 5);
    u_spi.read(COEF_ADDR, 5);
    if (u_spi.words[0] !== 16'h2A55 || u_spi.words[1] !== 16'h1234 || u_spi.words[2] !== 16'hABCD ||
        u_spi.words[3] !== 16'hFFFF || u_spi.words[4] !== 16'h8001)
      fail($sformatf("burst read-back %h %h %h %h %h", u_spi.words[0], u_spi.words[1], u_spi.words[2],
                     u_spi.words[3], u_spi.words[4]));
    u_spi.unlock();
    reg_write(ID, 16'h0000);
    reg_expect(ID, 16'h5650, "ID after a write");
    reg_write(SYMBOLS, 16'hFFFF);
    reg_expect(SYMBOLS, 16'h0000, "SYMBOLS after a write");
    reg_expect(COEF_CMD, 16'h0000, "COEF_CMD");
    reg_write(7'h0B, 16'hFFFF);
    reg_expect(7'h0B, 16'h0000, "write to an unlisted address");
    status_expect(NONE, "register writes");

    // Coefficient commands with no symbol running
    phase = "coefficient commands";
    coef_write(16'h2A55, 64'h0123_4567_89AB_CDEF);
    wait_not_busy(COEF_BUSY, 100, "coefficient write");
    reg_write(COEF_DATA0, 16'hDEAD);
    coef_expect(16'h2A55, "east word, tone pair 330");
    coef_write(16'h37FF, 64'h0FED_CBA9_8765_4321);
    coef_expect(16'h37FF, "east word of tone pair 767");
    coef_write(16'h0000, 64'h0555_AAAA_5555_AAAA);
    coef_expect(16'h0000, "west word of tone pair 0");

    // Two words of each bank, read back in the order they were written
    for (int bank = 0; bank < 6; bank++) begin
      word = 16'((bank / 3) << 13 | (256 * (bank % 3) + 74) << 3 | 2 << 1);
      coef_write(word, 64'h0A0A_0000_0000_0000 | 64'(bank));
      coef_write(word | 16'h0001, 64'h0B0B_0000_0000_0000 | 64'(bank));
      coef_expect(word, "after a write to another word of its bank");
      coef_expect(word | 16'h0001, "second word of its bank");
    end
    status_expect(NONE, "legal coefficient commands");
    reg_write(COEF_ADDR, 16'h1800);
    reg_write(COEF_CMD, 16'h0001);
    status_expect(COEF_REFUSED, "write to tone pair 768");
    status_clear();
    reg_write(COEF_ADDR, 16'h3FF8);
    reg_write(COEF_CMD, 16'h0002);
    status_expect(COEF_REFUSED, "read of tone pair 1023");
    status_clear();
    reg_write(RESET, 16'h0001);
    reg_write(COEF_ADDR, 16'h2A55);
    reg_write(COEF_CMD, 16'h0001);
    status_expect(COEF_REFUSED, "write while the core is held");
    reg_write(RESET, 16'h0000);
    status_clear();
    u_spi.lock();
    u_spi.words[0] = 16'h2A55;
    u_spi.words[1] = 16'h0F0F;
    u_spi.words[2] = 16'h0F0F;
    u_spi.words[3] = 16'h0F0F;
    u_spi.words[4] = 16'h0F0F;
    u_spi.write(COEF_ADDR, 5);
    u_spi.unlock();
    foreach (odd_commands[i]) reg_write(COEF_CMD, odd_commands[i]);
    status_expect(NONE, "commands with none or several bits");
    coef_expect(16'h2A55, "after ignored commands");

    // Clear, and commands refused while it runs
    reg_write(COEF_CMD, 16'h0004);
    started = u_spi.last_edge_ns;
    reg_read(STATUS, value);
    if (!value[CLEAR_BUSY]) fail("STATUS.clear_busy low right after a clear");
    reg_write(COEF_CMD, 16'h0001);
    status_expect(COEF_REFUSED, "write during a clear");
    reg_write(COEF_CMD, 16'h0004);
    status_expect(COEF_REFUSED, "clear during a clear");
    wait_not_busy(CLEAR_BUSY, 2600, "clear");
    if ($realtime - started < 2000.0 * period_ns) fail("clear ended before 2,048 cycles");
    shadow.delete();
    status_clear();
    coef_expect(16'h2A55, "cleared");
    coef_expect(16'h37FF, "cleared");
    coef_expect(16'h0000, "cleared");

    // Traffic: symbols 0 and 1 from the vectors
    phase = "setup";
    prepare(1'b0);
    dsp_offset[2] = 1700;
    upstream_offset[2] = 1882;

    // Symbol 1 pauses after tone 299, where every group reads bank 0 of its column,
    // and after tone 899, where every group reads bank 1
    u_dsp.add_hold(1, u_dsp.unit_beat(1, 299, 11), 1200);
    u_dsp.add_hold(1, u_dsp.unit_beat(1, 899, 11), 1200);
    start_traffic();
    wait_progress(0, 300);
    phase = "commands during traffic";
    reg_write(COEF_CMD, 16'h0004);
    status_expect(COEF_REFUSED, "clear while a symbol is active");
    status_clear();
    reg_read(STATUS, value);
    if (!value[SYMBOL_ACTIVE]) fail("STATUS.symbol_active low during a symbol");
    coef_expect(16'h0000, "tone pair 0 while in use");
    shown = 0;
    for (int i = 0; i < writes && shown < 2; i++) begin
      if (line_symbol(i) != 0) continue;
      coef_expect(line_address(i), "written before the first symbol, during traffic");
      shown++;
    end
    while (!writer_done) cycles(12);
    for (int i = 0; i < writes; i++) if (line_symbol(i) == 1) coef_expect(line_address(i), "written for symbol 1");

    // A read of a bank with a pipeline read in flight waits while the chip stalls,
    // and a second command in that time is refused
    phase = "read during a stall";
    paused_read(300, 16'h0000);
    coef_expect(16'h0000, "after a write refused during a read");

    // The same in west bank 1: tone pair 443, own line 3, block bit 1
    paused_read(900, 16'h0DDF);
    coef_expect(16'h0DDF, "after a write refused during a read");

    // Symbol 2 starts only when a clear ends, with every word zero
    phase = "strobe during a clear";
    wait_done(1);
    status_expect(NONE, "two symbols");
    load_pass_through(data_vector[2]);
    u_ring_rx.vector[2] = PASS_VECTOR;
    u_sym_rx.vector[2] = PASS_VECTOR;
    if (strobe_plan[2] - 300.0 * period_ns < $realtime) fail("no time left for a clear before strobe 2");
    #(strobe_plan[2] - 300.0 * period_ns - $realtime);
    reg_write(COEF_CMD, 16'h0004);
    started = u_spi.last_edge_ns;
    wait_done(2);
    if (u_ring_rx.start_ns[2] < started + 2040.0 * period_ns || u_ring_rx.start_ns[2] > started + 2100.0 * period_ns)
      fail($sformatf("symbol 2 started %0.0f cycles after the clear command, not when the clear ended",
                     (u_ring_rx.start_ns[2] - started) / period_ns));
    shadow.delete();
    status_expect(NONE, "after a strobe during a clear");
    reg_expect(SYMBOLS, 16'd3, "three symbols started");
    finish_run();
  endtask

  // In test mode clk drives the receivers, and rst_n passes straight through
  // the reset synchronizers. The senders run on clk, and the ring_in_clk,
  // sym_in_clk and spi_sclk pins stay low. The symbol needs the CONFIG and
  // coefficients written before, so the register file must keep them.
  task automatic run_test_mode();
    configure("w3", 2, 1);
    start_senders(1'b1);
    prepare(1'b1);

    // Switched while every clock pin is low
    @(negedge clk);
    test_mode_q = 1'b1;
    start_traffic();
    phase = "test mode";
    wait_done(0);
    cycles(300);
    @(negedge clk);
    test_mode_q = 1'b0;

    // SPI is not framed by spi_cs_n in test mode, so a reset comes before it is used again
    reset_chip();
    finish_run();
  endtask

  // Twelve symbols, each cut by the next strobe 10 to 21 cycles after its first
  // ring beat, so in slot 1 or 2, before any east bank is read. While the next
  // symbol waits for its DSP, the chip is stalled with no read in flight in east
  // bank 0, so a coefficient read there must finish at once.
  task automatic run_restarts();
    logic [15:0] value;
    configure("w6", 1, 13);
    start_senders();
    reset_chip();
    phase = "setup";
    clear_all();
    reg_write(CONFIG, 16'(delay << 4 | chip));
    coef_write(16'h2008, 64'h0123_4567_89AB_CDEF);
    writer_done = 1'b1;

    // Only the DSP sends; it drops a cut symbol when the next one starts
    for (int n = 0; n < count; n++) begin
      check_mode[n] = SKIP;
      u_ring_rx.mode[n] = SKIP;
      u_sym_rx.mode[n] = SKIP;
      u_dsp.vector[n] = 0;
      u_dsp.start_ns[n] = 1.0e15;
    end
    u_dsp.abandon = 1'b1;
    u_dsp.symbols = count;
    deadline_ns = $realtime + real'(count) * 3000.0 * period_ns;
    phase = "restarts";
    u_dsp.start_ns[0] = $realtime;
    cycles(200);
    for (int n = 0; n < count; n++) begin

      // Strobe n, 10 to 21 cycles after the first ring beat of symbol n-1
      if (n > 0) begin
        while (u_ring_rx.start_ns[n - 1] == 0.0) cycles(1);
        cycles(9 + n);
      end
      #(0.3 * period_ns);
      strobe_q = 1'b1;
      u_ring_rx.new_symbol(n);
      u_sym_rx.new_symbol(n);
      #(3.0 * period_ns);
      strobe_q = 1'b0;
      if (n > 0) idle_read(16'h2008, n);

      // The last symbol gets its preamble's first beat only, so no store overflows
      if (n == count - 1) u_dsp.add_hold(n, 0, 1 << 30);
      u_dsp.start_ns[n] = $realtime;
    end
    cycles(300);
    reg_read(STATUS, value);
    if ((value[6:0] & OVERRUN) == NONE) fail($sformatf("STATUS %h after cut symbols, expected overrun", value));
    status_clear();
    finish_run();
  endtask

  // Symbol 1 takes none of its marks, so symbol 2 has two unused marks on each link
  // and must start at the newest. Not in the sign-off, which takes twelve runs at most.
  task automatic run_marks();
    configure("w6", 1, 3);
    check_mode[1] = SILENT;
    dsp_offset[1] = 1500;
    start_senders();
    prepare(1'b1);
    start_traffic();
    wait_done(0);
    phase = "symbol receiver reset at slot 0";
    reset_at_slot_zero(1);
    phase = "two unused marks";
    wait_done(2);
    status_expect(OVERRUN | RING_MARK, "after a symbol that took no marks");
    status_clear();
    finish_run();
  endtask

  // MAIN
  // Starts a little after time 0, once every block has set its variables
  initial begin
    #1.0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("NOTE test %s, clk period %0.3f ns", test, period_ns);
    case (test)
      "workload": run_workload();
      "holds": run_holds();
      "resets": run_resets();
      "spi": run_spi();
      "delay3": run_delay3();
      "delay10": run_plain("w10", 3, 2, 8, 20, 1'b0);
      "late": run_late();
      "overflow": run_overflow();
      "position0": run_plain("w6", 0, 3, 12, 20, 1'b1);
      "position3": run_plain("w6", 3, 3, 12, 20, 1'b0);
      "testmode": run_test_mode();
      "restarts": run_restarts();
      "marks": run_marks();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
