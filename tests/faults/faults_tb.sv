// Faults of releases 1.4 to 1.6 and 1.8 in marks, coefficient reads and overflow flags, seen at the pins and over SPI.
`timescale 1ns/1ps

module faults_tb #(
  parameter int LANES = 8
);

  // REGISTERS
  localparam logic [6:0] CONFIG = 7'h01;
  localparam logic [6:0] RESET = 7'h02;
  localparam logic [6:0] STATUS = 7'h03;
  localparam logic [6:0] COEF_ADDR = 7'h04;
  localparam logic [6:0] COEF_DATA0 = 7'h05;
  localparam logic [6:0] COEF_CMD = 7'h09;
  localparam logic [6:0] SYMBOLS = 7'h0A;

  localparam logic [6:0] NONE = 7'b0000000;
  localparam logic [6:0] RING_OVERFLOW = 7'b0000001;
  localparam logic [6:0] SYM_OVERFLOW = 7'b0000010;
  localparam logic [6:0] RING_MARK = 7'b0000100;
  localparam logic [6:0] SYM_MARK = 7'b0001000;
  localparam logic [6:0] OVERRUN = 7'b1000000;
  localparam int COEF_BUSY = 8;
  localparam int CLEAR_BUSY = 9;
  localparam int SYMBOL_ACTIVE = 10;

  localparam int TONES = 1536;
  localparam int STROBE_CYCLES = 21875;
  localparam int MAX_SYMBOLS = 8;
  localparam int PLACES = 42;           // ring store, in slots
  localparam int REACH = 128;           // symbol store, in tones
  localparam real SPI_PERIOD = 50.0;

  localparam int SKIP = 0;
  localparam int COMPARE = 1;
  localparam int SILENT = 2;

  // Pace of the upstream
  localparam int FREE = 0;
  localparam int RING = 1;              // at most 3D slots ahead of ring_out, as in a ring of chips
  localparam int EDGE = 2;              // ring slot k only once this chip has read ring slot k-42

  // PINS
  logic clk_q;
  logic rst_n_q;
  logic strobe_q;
  wire clk = clk_q;
  wire ring_in_clk, sym_in_clk, spi_sclk;
  wire ring_in_frame;
  wire [23:0] ring_in_data;
  wire ring_out_clk, ring_out_frame;
  wire [23:0] ring_out_data;
  wire sym_in_frame;
  wire [7:0] sym_in_data;
  wire sym_out_clk, sym_out_frame;
  wire [9:0] sym_out_data;
  wire spi_cs_n, spi_mosi, spi_miso;
  wire [3:0] scan_out;

  furth_chip #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n_q), .symbol_start(strobe_q),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'b0), .scan_out(scan_out),
    .ring_in_clk(ring_in_clk), .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
    .ring_out_clk(ring_out_clk), .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .sym_in_clk(sym_in_clk), .sym_in_data(sym_in_data), .sym_in_frame(sym_in_frame),
    .sym_out_clk(sym_out_clk), .sym_out_data(sym_out_data), .sym_out_frame(sym_out_frame)
  );

  // NEIGHBOURS
  int ring_rx_symbol, ring_rx_units, sym_rx_symbol, sym_rx_units;
  int upstream_symbol, dsp_symbol;
  int pace;
  int reach_units;
  int no_gate_symbol = -1;
  int no_gate_units = 0;

  furth_link_tx #(.WIDTH(24), .MAX_SYMBOLS(MAX_SYMBOLS)) u_upstream (
    .link_clk(ring_in_clk), .link_data(ring_in_data), .link_frame(ring_in_frame),
    .gate_symbol(ring_rx_symbol), .gate_units(pace == EDGE ? reach_units : ring_rx_units),
    .busy_symbol(upstream_symbol));

  furth_link_tx #(.WIDTH(8), .MAX_SYMBOLS(MAX_SYMBOLS)) u_dsp (
    .link_clk(sym_in_clk), .link_data(sym_in_data), .link_frame(sym_in_frame),
    .gate_symbol(no_gate_symbol), .gate_units(no_gate_units), .busy_symbol(dsp_symbol));

  furth_link_rx #(.WIDTH(24), .MAX_SYMBOLS(MAX_SYMBOLS), .NAME("ring_out"), .UNIT("slot")) u_ring_rx (
    .link_clk(ring_out_clk), .link_data(ring_out_data), .link_frame(ring_out_frame), .core_clk(clk),
    .current(ring_rx_symbol), .units_done(ring_rx_units));

  furth_link_rx #(.WIDTH(10), .MAX_SYMBOLS(MAX_SYMBOLS), .NAME("sym_out"), .UNIT("tone")) u_sym_rx (
    .link_clk(sym_out_clk), .link_data(sym_out_data), .link_frame(sym_out_frame), .core_clk(clk),
    .current(sym_rx_symbol), .units_done(sym_rx_units));

  furth_spi_master u_spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // RUN SETTINGS
  string test;
  string cases;
  string case_name;
  string phase;
  real period_ns;
  real deadline_ns;
  int seed;
  int chip;
  int delay;
  int slots;
  int count;
  int writes;
  int check_mode [MAX_SYMBOLS];
  real dsp_offset [MAX_SYMBOLS];        // cycles from the strobe to the DSP's first preamble beat
  real upstream_offset [MAX_SYMBOLS];   // the same for the upstream
  int pace_plan [MAX_SYMBOLS];
  real strobe_plan [MAX_SYMBOLS + 1];

  // VECTORS
  logic [15:0] params [8];
  logic [95:0] coef_lines [512];
  logic [95:0] sym_in [3 * TONES];
  logic [111:0] sym_out [3 * TONES];
  logic [23:0] ring_in [3 * 1556 * 12];
  logic [23:0] ring_out [3 * 1556 * 12];
  logic [63:0] shadow [logic [15:0]];

  // OUTPUT EDGES
  // Every ring_out edge of a symbol, preamble first. Ring beat b of slot m leaves in
  // cycle beat_lag + b of slot m, so the edges also give the chip's slot starts.
  int symbol_now;
  real ring_edges [MAX_SYMBOLS][$];
  int sym_edges [MAX_SYMBOLS];
  int beat_lag;

  initial begin
    clk_q = 1'b0;
    rst_n_q = 1'b0;
    strobe_q = 1'b0;
    symbol_now = -1;
    beat_lag = -1;
    pace = RING;
    reach_units = 0;
    phase = "start";
    deadline_ns = 1.0e6;
    for (int n = 0; n < MAX_SYMBOLS; n++) begin
      check_mode[n] = COMPARE;
      dsp_offset[n] = -27.0;
      upstream_offset[n] = 21.0;
      pace_plan[n] = RING;
      sym_edges[n] = 0;
    end
  end

  // Ring slot k may begin once the edge of the beat that left in cycle 3 of slot k-41+D is seen
  function automatic int reach_of(int edges);
    return (edges - 7 + beat_lag + 12) / 12 - 1 + PLACES - delay;
  endfunction

  always @(posedge ring_out_clk) begin
    if (symbol_now >= 0) begin
      ring_edges[symbol_now].push_back($realtime);
      if (beat_lag >= 0) reach_units = reach_of(ring_edges[symbol_now].size());
    end
  end

  always @(posedge sym_out_clk) if (symbol_now >= 0) sym_edges[symbol_now]++;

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
        fail($sformatf("watchdog: no end by %0.0f ns in phase '%s'", deadline_ns, phase));
    end
  end

  function automatic void fail(string text);
    $display("BENCH FAIL %s: %s at %0.3f ns", test, text, $realtime);
    $fatal(1, "bench check failed");
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(real at_ns);
    if (at_ns < $realtime) fail($sformatf("%0.3f ns is already past (phase '%s')", at_ns, phase));
    #(at_ns - $realtime);
  endtask

  // VECTORS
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

  function automatic string chip_file(string what);
    return $sformatf("%s/%s/chip%0d_%s.hex", cases, case_name, chip, what);
  endfunction

  // Every symbol repeats vector symbol 0, so the coefficients written before the first stay
  task automatic configure(string name, int position, int symbols);
    int vectors;
    case_name = name;
    chip = position;
    count = symbols;
    need_file($sformatf("%s/%s/params.hex", cases, name), 8);
    $readmemh($sformatf("%s/%s/params.hex", cases, name), params);
    delay = params[0];
    vectors = params[1];
    writes = params[2 + chip];
    slots = TONES + 2 * delay;
    if (vectors < 1 || vectors > 3 || writes > 512 || params[6] != slots || params[7] != TONES)
      fail($sformatf("params.hex of %s out of range", name));
    need_file(chip_file("coef"), writes);
    need_file(chip_file("sym_in"), vectors * TONES);
    need_file(chip_file("sym_out"), vectors * TONES);
    need_file(chip_file("ring_in"), vectors * slots * 12);
    need_file(chip_file("ring_out"), vectors * slots * 12);
    $readmemh(chip_file("coef"), coef_lines);
    $readmemh(chip_file("sym_in"), sym_in);
    $readmemh(chip_file("sym_out"), sym_out);
    $readmemh(chip_file("ring_in"), ring_in);
    $readmemh(chip_file("ring_out"), ring_out);
    u_upstream.units = slots;
    u_ring_rx.units = slots;
    for (int i = 0; i < slots * 12; i++) begin
      u_upstream.beats[i] = ring_in[i];
      u_ring_rx.expected[i] = ring_out[i];
    end
    for (int t = 0; t < TONES; t++) begin
      for (int b = 0; b < 12; b++) begin
        u_dsp.beats[t * 12 + b] = sym_in[t][8 * b +: 8];
        u_sym_rx.expected[t * 12 + b] = 10'({8'b0, sym_out[t]} >> (10 * b));
      end
    end
  endtask

  // SPI ACCESS
  task automatic reg_write(logic [6:0] address, logic [15:0] value);
    u_spi.lock();
    u_spi.words[0] = value;
    u_spi.write(address, 1);
    u_spi.unlock();
    cycles(10);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] value);
    u_spi.lock();
    u_spi.read(address, 1);
    value = u_spi.words[0];
    u_spi.unlock();
  endtask

  task automatic status_expect(logic [6:0] want, string what);
    logic [15:0] value;
    reg_read(STATUS, value);
    if (value[6:0] !== want) fail($sformatf("STATUS[6:0] is %b, expected %b (%s)", value[6:0], want, what));
  endtask

  task automatic status_clear();
    reg_write(STATUS, 16'h007F);
    status_expect(NONE, "after clearing STATUS");
  endtask

  // A single-word write whose last rising spi_sclk edge falls at the given time
  task automatic write_at(logic [6:0] address, logic [15:0] value, real last_edge_ns);
    u_spi.lock();
    wait_until(last_edge_ns - (0.75 + 23.0) * SPI_PERIOD);
    u_spi.words[0] = value;
    u_spi.write(address, 1);
    u_spi.unlock();
    if (u_spi.last_edge_ns < last_edge_ns - 0.01 || u_spi.last_edge_ns > last_edge_ns + 0.01)
      fail($sformatf("write of register 0x%02h ended at %0.3f ns, planned %0.3f ns", address, u_spi.last_edge_ns,
                     last_edge_ns));
  endtask

  // COEF_ADDR and COEF_DATA0 to 3 in one burst
  task automatic coef_setup(logic [15:0] address, logic [63:0] data);
    u_spi.lock();
    u_spi.words[0] = address;
    for (int i = 0; i < 4; i++) u_spi.words[1 + i] = data[16 * i +: 16];
    u_spi.write(COEF_ADDR, 5);
    u_spi.unlock();
  endtask

  // SETUP
  task automatic reset_chip();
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
    cycles(4);
    u_ring_rx.period_ns = period_ns;
    u_sym_rx.period_ns = period_ns;
    u_ring_rx.armed = 1'b1;
    u_sym_rx.armed = 1'b1;
  endtask

  task automatic coef_write(logic [15:0] address, logic [63:0] data);
    coef_setup(address, data);
    reg_write(COEF_CMD, 16'h0001);
    shadow[address] = data;
  endtask

  // Reset, a cleared store and CONFIG
  task automatic bring_up();
    logic [15:0] value;
    reset_chip();
    phase = "setup";
    reg_write(COEF_CMD, 16'h0004);
    do reg_read(STATUS, value); while (value[CLEAR_BUSY]);
    reg_write(CONFIG, 16'(delay << 4 | chip));
  endtask

  task automatic prepare();
    bring_up();
    for (int i = 0; i < writes; i++) if (coef_lines[i][95:80] == 0) coef_write(coef_lines[i][79:64], coef_lines[i][63:0]);
    status_expect(NONE, "after setup");
  endtask

  // The senders run 0.01% off clk at a random phase; the DSP runs on clk's period if exact
  task automatic start_senders(bit exact = 1'b0);
    u_dsp.period_ns = exact ? period_ns : period_ns * 0.9999;
    u_upstream.period_ns = period_ns * 1.0001;
    u_dsp.phase_ns = period_ns * real'($urandom_range(0, 999)) / 1000.0;
    u_upstream.phase_ns = period_ns * real'($urandom_range(0, 999)) / 1000.0;
    u_dsp.launch_ns = 1.0 + 2.5 * real'($urandom_range(0, 999)) / 1000.0;
    u_upstream.launch_ns = 1.0 + 4.0 * real'($urandom_range(0, 999)) / 1000.0;
    u_dsp.running = 1'b1;
    u_upstream.running = 1'b1;
  endtask

  // STROBES
  task automatic strobes();
    for (int n = 0; n < count; n++) begin
      wait_until(strobe_plan[n]);
      strobe_q = 1'b1;
      pace = pace_plan[n];
      u_upstream.gate_slack = pace == EDGE ? 0 : 3 * delay;
      symbol_now = n;
      if (beat_lag >= 0) reach_units = reach_of(0);
      u_ring_rx.new_symbol(n);
      u_sym_rx.new_symbol(n);
      #(3.0 * period_ns);
      strobe_q = 1'b0;
    end
  endtask

  // The upstream starts ring slot 0 about two slots after the strobe, as in the ring
  task automatic start_traffic();
    real t0;
    t0 = $realtime + 2000.0 * period_ns + period_ns * real'($urandom_range(0, 999)) / 1000.0;
    for (int n = 0; n <= count; n++) strobe_plan[n] = t0 + real'(n) * STROBE_CYCLES * period_ns;
    for (int n = 0; n < count; n++) begin
      u_ring_rx.mode[n] = check_mode[n];
      u_sym_rx.mode[n] = check_mode[n];
      u_dsp.start_ns[n] = strobe_plan[n] + dsp_offset[n] * period_ns;
      u_upstream.start_ns[n] = strobe_plan[n] + upstream_offset[n] * period_ns;
      u_upstream.gated[n] = pace_plan[n] != FREE;
    end
    u_dsp.symbols = count;
    u_upstream.symbols = count;
    u_upstream.abandon = 1'b1;
    deadline_ns = strobe_plan[count] + 20000.0 * period_ns;
    phase = "traffic";
    fork
      strobes();
    join_none
  endtask

  // ENDING
  task automatic wait_done(int n);
    while (!(u_sym_rx.finished[n] && u_ring_rx.finished[n])) cycles(12);
    if (u_sym_rx.last_ns[n] >= strobe_plan[n + 1] || u_ring_rx.last_ns[n] >= strobe_plan[n + 1])
      fail($sformatf("symbol %0d ended after the next strobe", n));
  endtask

  // Every beat of a symbol that is not compared has left
  task automatic wait_sent(int n);
    while (ring_edges[n].size() < 3 + 12 * slots || sym_edges[n] < 3 + 12 * TONES) begin
      if ($realtime > strobe_plan[n + 1] - 20.0 * period_ns)
        fail($sformatf("symbol %0d sent %0d ring and %0d output beats of %0d and %0d before the next strobe", n,
                       ring_edges[n].size(), sym_edges[n], 3 + 12 * slots, 3 + 12 * TONES));
      cycles(12);
    end
    cycles(20);
  endtask

  task automatic wait_progress(int n, int tones);
    while (!(sym_rx_symbol > n || (sym_rx_symbol == n && sym_rx_units >= tones))) cycles(12);
  endtask

  task automatic finish_run();
    phase = "ending";
    for (int n = 0; n < count; n++) if (check_mode[n] == COMPARE) wait_done(n);
    cycles(300);
    status_expect(NONE, "at the end of the run");
    $display("NOTE %0d ring beats and %0d output beats compared", u_ring_rx.beats_seen, u_sym_rx.beats_seen);
    $display("BENCH PASS");
    $finish(0);
  endtask

  // SLOT TIMING AT THE PINS
  // A tone held back stops the chip at the start of slot t0, so the first pause in
  // ring_out comes after the beat that left in cycle 11 of slot t0-1.
  task automatic measure_lag(int n, int t0);
    int preamble_lag;
    for (int i = 3 + 12 * (t0 - 2); i < 3 + 12 * (t0 + 1) && i < ring_edges[n].size(); i++) begin
      if (ring_edges[n][i] - ring_edges[n][i - 1] > 1.5 * period_ns) begin
        beat_lag = 12 * t0 + 3 - i;
        break;
      end
    end
    if (beat_lag < 0) fail($sformatf("no pause in ring_out where symbol %0d waits for tone %0d", n, t0));
    preamble_lag = int'((ring_edges[n][3] - ring_edges[n][0]) / period_ns);
    $display("NOTE ring beat b of slot m leaves in cycle %0d + b of slot m (%0d cycles after the first preamble beat)",
             beat_lag, preamble_lag);
  endtask

  // Launch of cycle 0 of slot m, from the ring beat that left in that cycle
  function automatic real slot_start(int n, int m);
    int index;
    index = 3 + 12 * m - beat_lag;
    if (index < 3 || index >= ring_edges[n].size()) fail($sformatf("no ring beat of symbol %0d left in slot %0d", n, m));
    return ring_edges[n][index] - period_ns;
  endfunction

  // Ring beats that left a cycle or more apart, with the missing edge times after from_ns
  function automatic int pauses(int n, real from_ns, real to_ns, output real first_ns, output int longest);
    int found;
    found = 0;
    longest = 0;
    first_ns = 0.0;
    for (int i = 4; i < ring_edges[n].size(); i++) begin
      if (ring_edges[n][i - 1] < from_ns || ring_edges[n][i - 1] > to_ns) continue;
      if (ring_edges[n][i] - ring_edges[n][i - 1] > 1.5 * period_ns) begin
        if (found == 0) first_ns = ring_edges[n][i - 1] + period_ns;
        found++;
        if (int'((ring_edges[n][i] - ring_edges[n][i - 1]) / period_ns) - 1 > longest)
          longest = int'((ring_edges[n][i] - ring_edges[n][i - 1]) / period_ns) - 1;
      end
    end
    return found;
  endfunction

  // CASE CORE_RESET_MARK
  task automatic hold_core(int n);
    reg_write(RESET, 16'h0001);
    cycles(20);
    u_ring_rx.go_silent();
    u_sym_rx.go_silent();
    check_mode[n] = SKIP;
  endtask

  task automatic release_core(real last_edge_ns);
    write_at(RESET, 16'h0000, last_edge_ns);
    cycles(10);
  endtask

  // The strobe starts the symbol: its preamble leaves within a few cycles
  task automatic check_start(int n);
    real late;
    wait_until(strobe_plan[n] + 200.0 * period_ns);
    if (u_ring_rx.start_ns[n] == 0.0)
      fail($sformatf("symbol %0d sent nothing on ring_out in the 200 cycles after its strobe", n));
    late = (u_ring_rx.start_ns[n] - strobe_plan[n]) / period_ns;
    $display("NOTE symbol %0d: first ring_out beat %0.1f cycles after the strobe", n, late);
    if (late > 20.0) fail($sformatf("symbol %0d started %0.1f cycles after its strobe", n, late));
  endtask

  // The DSP leads by 100 tones, so it sends the next symbol's tone 0 while the core is held
  task automatic run_core_reset_mark();
    configure("w6", 1, 5);
    for (int n = 0; n < count; n++) dsp_offset[n] = -1203.0;
    start_senders();
    prepare();
    start_traffic();
    check_start(0);
    wait_done(0);
    status_expect(NONE, "after symbol 0");

    phase = "release after the tone-0 mark";
    wait_progress(1, 800);
    hold_core(1);
    while (!(dsp_symbol == 2 && u_dsp.position > u_dsp.unit_beat(2, 1, 11))) cycles(4);
    $display("NOTE symbol 2: the DSP sent tone 1 %0.0f cycles before the strobe, RESET = 0 lands 862 to 870 cycles before it",
             (strobe_plan[2] - $realtime) / period_ns);
    release_core(strobe_plan[2] - 870.0 * period_ns);
    check_start(2);
    wait_done(2);
    status_expect(NONE, "after symbol 2, which took the tone-0 mark sent while the core was held");

    phase = "release before tone 0";
    wait_progress(3, 800);
    hold_core(3);
    release_core(u_dsp.start_ns[4] - 200.0 * period_ns);
    if (u_dsp.began_ns[4] != 0.0) fail("the DSP began symbol 4 before the core was released");
    check_start(4);
    wait_done(4);
    status_expect(NONE, "after symbol 4, released before its tone 0");
    finish_run();
  endtask

  // CASE COEF_READ_LANES6
  // East bank of the word that group g (1 or 3) reads in slot s, or -1
  function automatic int east_bank(int s, int group);
    int tone;
    tone = s - group * delay;
    return (tone < 0 || tone >= TONES) ? -1 : tone / 512;
  endfunction

  // With LANES = 6 g1 reads the east column in cycles 0 to 7 and g3 in 8 to 11, so a bank
  // that both read has no idle cycle, and a command to it waits for the dropped cycle
  task automatic timed_command(int n, int s, logic [15:0] address, bit write, logic [63:0] data);
    logic [15:0] value;
    logic [63:0] want;
    logic [63:0] word;
    real last_edge;
    real pause_ns;
    real busy_cycles;
    int bank;
    int longest;
    int found;
    bit full;
    bank = int'(address[12:3]) / 256;
    for (int group = 1; group <= 3; group += 2)
      for (int change = 0; change < 4; change++)
        if (s - (512 * change + group * delay) > -4 && s - (512 * change + group * delay) < 4)
          fail($sformatf("slot %0d is too near a bank change to plan a command", s));
    full = east_bank(s, 1) == bank && east_bank(s, 3) == bank;
    want = write ? data : shadow.exists(address) ? shadow[address] : 64'h0;

    // A read starts from COEF_DATA inverted, so a read that has not landed shows
    coef_setup(address, write ? data : ~want);

    // The command lands within eight cycles of its last edge, so that edge comes four cycles before slot s
    while (ring_edges[n].size() <= 3 + 12 * (s - 20) - beat_lag) cycles(1);
    write_at(COEF_CMD, write ? 16'h0001 : 16'h0002, slot_start(n, s - 20) + (20.0 * 12.0 - 4.0) * period_ns);
    last_edge = u_spi.last_edge_ns;

    // The first STATUS read samples at least 48 cycles after the command's last edge
    reg_read(STATUS, value);
    if (value[COEF_BUSY]) begin
      do reg_read(STATUS, value); while (value[COEF_BUSY] && $realtime < last_edge + 20000.0 * period_ns);
      busy_cycles = ($realtime - last_edge) / period_ns;
      fail($sformatf("coefficient %s of %h in slot %0d (east bank %0d, %s): coef_busy still high %0.0f cycles after the command",
                     write ? "write" : "read", address, s, bank, full ? "read every cycle" : "idle cycles", busy_cycles));
    end
    if (value[6:0] !== NONE) fail($sformatf("STATUS %h after the coefficient command in slot %0d", value, s));
    if (!write) begin
      u_spi.lock();
      u_spi.read(COEF_DATA0, 4);
      for (int i = 0; i < 4; i++) word[16 * i +: 16] = u_spi.words[i];
      u_spi.unlock();
      if (word !== want)
        fail($sformatf("coefficient %h read in slot %0d gives %h, expected %h", address, s, word, want));
    end
    shadow[address] = want;

    // The dropped cycle shows as one missing edge on ring_out
    found = pauses(n, last_edge - period_ns, last_edge + 40.0 * period_ns, pause_ns, longest);
    $display("NOTE coefficient %s of %h in slot %0d, east bank %0d with %s: %0d dropped cycle(s)%s",
             write ? "write" : "read", address, s, bank, full ? "no idle cycle" : "idle cycles", found,
             found > 0 ? $sformatf(", %0.1f cycles after the last spi_sclk edge", (pause_ns - last_edge) / period_ns) : "");
    if (found != (full ? 1 : 0) || longest > 1)
      fail($sformatf("%0d pause(s) on ring_out, the longest %0d cycles, after the command in slot %0d; expected %0d of one cycle",
                     found, longest, s, full ? 1 : 0));
    if (found == 1 && pause_ns > last_edge + 24.0 * period_ns)
      fail($sformatf("the command in slot %0d was carried out %0.1f cycles after its last spi_sclk edge", s,
                     (pause_ns - last_edge) / period_ns));
  endtask

  // From slot 2D on, where the chip has taken its marks
  task automatic check_pauses(int n, int expected);
    real first;
    int longest;
    int found;
    found = pauses(n, slot_start(n, 2 * delay), 1.0e15, first, longest);
    if (found != expected) fail($sformatf("symbol %0d paused %0d times on ring_out, expected %0d", n, found, expected));
  endtask

  task automatic run_coef_read_lanes6();
    logic [63:0] original;
    $display("NOTE LANES %0d", LANES);
    if (LANES != 6) fail($sformatf("the case needs the chip's LANES = 6, not %0d", LANES));
    configure("w10", 3, 2);
    for (int n = 0; n < count; n++) dsp_offset[n] = -99.0;
    start_senders();
    prepare();
    start_traffic();
    // A command needs its slot only to a few cycles, so the preamble gives the lag here
    wait_progress(0, 10);
    beat_lag = int'((ring_edges[0][3] - ring_edges[0][0]) / period_ns);
    $display("NOTE ring beat b of slot m leaves about %0d + b cycles after slot m starts", beat_lag);

    // Reads of the pair g1 reads next, where g3 reads the same bank, and reads of the bank
    // of g1 or g3 where the two read different banks
    phase = "reads";
    timed_command(0, 282, 16'h2448, 1'b0, '0);
    timed_command(0, 532, 16'h2B81, 1'b0, '0);
    timed_command(0, 798, 16'h2C59, 1'b0, '0);
    timed_command(0, 1044, 16'h2D61, 1'b0, '0);
    timed_command(0, 1416, 16'h3602, 1'b0, '0);
    wait_done(0);
    check_pauses(0, 3);

    // A word of g1 after its last use, written while bank 0 has no idle cycle and put back later
    phase = "writes";
    original = shadow[16'h2448];
    timed_command(1, 400, 16'h2448, 1'b1, original ^ 64'h0AAA_AAAA_AAAA_AAAA);
    timed_command(1, 470, 16'h2448, 1'b0, '0);
    timed_command(1, 700, 16'h2448, 1'b1, original);
    timed_command(1, 900, 16'h2448, 1'b0, '0);
    wait_done(1);
    check_pauses(1, 2);
    finish_run();
  endtask

  // CASE SYM_OVERFLOW
  // Where each tone t starts at the pin (the forwarded edge of its beat 0) against slot
  // t+3D-128, the last slot that reads tone t-128
  task automatic tone_starts(int n, output real earliest, output real latest);
    real start;
    earliest = 1.0e9;
    latest = -1.0e9;
    for (int t = REACH; t < TONES; t++) begin
      start = u_dsp.began_ns[n] + real'(u_dsp.unit_beat(n, t, 0) + 1) * u_dsp.period_ns;
      start = (start - slot_start(n, t + 3 * delay - REACH)) / period_ns;
      if (start < earliest) earliest = start;
      if (start > latest) latest = start;
    end
    $display("NOTE symbol %0d: the DSP began %0.1f cycles before the strobe; tone t starts in cycles %0.1f to %0.1f of slot t+3D-128",
             n, (strobe_plan[n] - u_dsp.began_ns[n]) / period_ns, earliest, latest);
  endtask

  // Both senders run on clk's period and the strobes keep their phase, so every symbol
  // takes its slots at the same time after its strobe, and a DSP placed against the
  // slots of symbol 0 keeps each tone at one place in the slot.
  task automatic place_dsp(int n, real slot_offset, real cycle);
    u_dsp.start_ns[n] = strobe_plan[n] + (slot_offset + 12.0 * (3 * delay - REACH) + cycle - 4.0 - 0.5) * period_ns;
    if (u_dsp.start_ns[n] < $realtime) fail($sformatf("no time left to place the DSP of symbol %0d", n));
  endtask

  task automatic run_sym_overflow();
    int held;
    int stalled;
    int tone;
    real slot_offset;
    real earliest;
    real latest;
    configure("w3", 2, 5);
    check_mode = '{COMPARE, COMPARE, SKIP, SKIP, COMPARE, COMPARE, COMPARE, COMPARE};

    // Symbol 0 pauses before tone 400 to place the ring beats in the slots
    u_dsp.add_hold(0, u_dsp.unit_beat(0, 399, 11), 100);

    // Symbol 3 waits for ring slot 600 at slot 603 until the DSP has begun tone 722
    held = 600;
    stalled = held + delay;
    tone = stalled - 3 * delay + REACH;
    u_upstream.add_hold(3, u_upstream.unit_beat(3, held, 10), 1 << 30);
    start_senders(1'b1);
    prepare();
    start_traffic();
    wait_done(0);
    measure_lag(0, 400);
    slot_offset = (slot_start(0, 200) - strobe_plan[0]) / period_ns - 2400.0;
    $display("NOTE slot m starts %0.1f + 12m cycles after the strobe", slot_offset);
    status_expect(NONE, "after symbol 0");

    // Tone t starts in cycle 13 of slot t+3D-128 (cycle 1 of the next), then in cycle 1
    place_dsp(1, slot_offset, 13.0);
    place_dsp(2, slot_offset, 1.0);
    phase = "control within reach";
    wait_done(1);
    tone_starts(1, earliest, latest);
    if (earliest < 12.0) fail("the DSP of the control starts a tone before slot t+3D-128 has ended");
    status_expect(NONE, "after symbol 1, each tone t starting after slot t+3D-128 has ended");

    phase = "one tone past the reach";
    wait_sent(2);
    tone_starts(2, earliest, latest);
    if (earliest < 0.0 || latest >= 12.0) fail("the DSP of symbol 2 does not start each tone t in slot t+3D-128");
    status_expect(SYM_OVERFLOW, "after symbol 2, each tone t starting in slot t+3D-128");
    status_clear();

    phase = "stall";
    while (!(dsp_symbol == 3 && u_dsp.position > u_dsp.unit_beat(3, tone, 9))) @(posedge sym_in_clk);
    u_upstream.hold_left = 0;
    $display("NOTE symbol 3: ring slot %0d let go when the DSP had begun tone %0d and sent its beat 9", held, tone);
    wait_sent(3);
    if (ring_edges[3].size() <= 3 + 12 * stalled - beat_lag ||
        ring_edges[3][3 + 12 * stalled - beat_lag] - ring_edges[3][2 + 12 * stalled - beat_lag] < 100.0 * period_ns)
      fail($sformatf("symbol 3 did not wait at slot %0d", stalled));
    status_expect(SYM_OVERFLOW, "after symbol 3, whose DSP began a tone over one still to be read while the chip waited");
    status_clear();
    wait_done(4);
    finish_run();
  endtask

  // CASE RING_OVERFLOW
  // Launch of beat 0 of each ring slot by the upstream
  real slot_launch [MAX_SYMBOLS][int];

  always @(u_upstream.sent) begin
    if (u_upstream.current >= 0 && u_upstream.position > u_upstream.preamble[u_upstream.current] &&
        (u_upstream.position - 1 - u_upstream.preamble[u_upstream.current]) % 12 == 0)
      slot_launch[u_upstream.current][(u_upstream.position - 1 - u_upstream.preamble[u_upstream.current]) / 12] = $realtime;
  end

  // Cycles from the chip's read of the last beats of ring slot k-42 (cycle 3 of its slot
  // k-41+D) to the edge of beat 0 of ring slot k at the pin
  function automatic real reach_margin(int n, int k);
    return (slot_launch[n][k] + u_upstream.period_ns - slot_start(n, k - PLACES + 1 + delay)) / period_ns - 3.0;
  endfunction

  task automatic run_ring_overflow();
    int tone;
    int read_slot;
    real held_ns;
    real margin;
    real least;
    configure("w10", 3, 3);
    check_mode[2] = SKIP;
    pace_plan[1] = EDGE;
    pace_plan[2] = FREE;

    // Symbol 0 pauses before tone 400 to place the ring beats in the slots. In symbols 1 and 2
    // the DSP holds tone 700, so the chip waits at slot 700 with ring slot 690 unread.
    tone = 700;
    read_slot = tone - delay;
    u_dsp.add_hold(0, u_dsp.unit_beat(0, 399, 11), 100);
    u_dsp.add_hold(1, u_dsp.unit_beat(1, tone, 10), 480);
    u_dsp.add_hold(2, u_dsp.unit_beat(2, tone, 10), 1 << 30);
    start_senders();
    prepare();
    start_traffic();
    wait_done(0);
    measure_lag(0, 400);
    status_expect(NONE, "after symbol 0");

    phase = "control within reach";
    wait_done(1);
    least = 1.0e9;
    for (int k = PLACES - 1 - delay + 2; k < slots; k++) begin
      margin = reach_margin(1, k);
      if (margin < least) least = margin;
    end
    $display("NOTE symbol 1: each ring slot k began %0.1f cycles or more after ring slot k-42 was read", least);
    if (least < 1.0) fail("the upstream of symbol 1 began a ring slot before ring slot k-42 was read");
    if (least > 3.0) fail("the upstream of symbol 1 never came to the store's reach");
    status_expect(NONE, "after symbol 1, each ring slot k starting after ring slot k-42 was read");

    // The upstream runs free; the DSP lets tone 700 go at beat 8 of ring slot 731
    phase = "ring slot 42 ahead begun";
    while (!(upstream_symbol == 2 && u_upstream.position > u_upstream.unit_beat(2, read_slot + PLACES - 1, 8)))
      @(posedge ring_in_clk);
    u_dsp.hold_left = 0;
    held_ns = $realtime - (u_dsp.began_ns[2] + real'(u_dsp.unit_beat(2, tone, 10)) * u_dsp.period_ns);
    wait_sent(2);
    margin = reach_margin(2, read_slot + PLACES);
    $display("NOTE symbol 2: the DSP held tone %0d %0.0f cycles; ring slot %0d began %0.1f cycles before ring slot %0d was read",
             tone, held_ns / period_ns, read_slot + PLACES, -margin, read_slot);
    if (margin > -4.0) fail($sformatf("ring slot %0d of symbol 2 began within three cycles of the read", read_slot + PLACES));
    status_expect(RING_OVERFLOW, $sformatf("after symbol 2, whose ring slot %0d began before ring slot %0d was read",
                                           read_slot + PLACES, read_slot));
    status_clear();
    finish_run();
  endtask

  // CASE HELD_STROBE_MARK
  // Beats of one symbol as they leave, for a compare that counts the units in error
  int capture_symbol = -1;
  bit capture_tail = 1'b0;              // on past the next strobe
  logic [24:0] ring_sample;
  logic [10:0] sym_sample;
  logic [24:0] ring_captured [$];
  logic [10:0] sym_captured [$];

  always @(negedge clk) begin
    ring_sample = {ring_out_frame, ring_out_data};
    sym_sample = {sym_out_frame, sym_out_data};
  end

  always @(posedge ring_out_clk)
    if (capture_symbol >= 0 && (symbol_now == capture_symbol || capture_tail)) ring_captured.push_back(ring_sample);
  always @(posedge sym_out_clk)
    if (capture_symbol >= 0 && (symbol_now == capture_symbol || capture_tail)) sym_captured.push_back(sym_sample);

  // Ring slots or output tones whose beats differ from the vectors; preamble beats count as unit 0
  function automatic int wrong_units(bit ring, output int first_unit, output int first_beat);
    int unit;
    int beat;
    int wrong;
    int last;
    int base;
    logic [24:0] got;
    logic [24:0] want;
    base = ring ? u_ring_rx.vector[capture_symbol] * slots * 12 : u_sym_rx.vector[capture_symbol] * TONES * 12;
    wrong = 0;
    last = -1;
    first_unit = -1;
    first_beat = 0;
    for (int i = 0; i < (ring ? ring_captured.size() : sym_captured.size()); i++) begin
      unit = i < 3 ? 0 : (i - 3) / 12;
      beat = i < 3 ? i - 3 : (i - 3) % 12;
      if (ring) got = ring_captured[i];
      else got = {sym_captured[i][10], 14'b0, sym_captured[i][9:0]};
      if (i < 3) want = '0;
      else if (ring) want = {beat == 0 || (unit == 0 && beat == 1), u_ring_rx.expected[base + i - 3]};
      else want = {beat == 0 || (unit == 0 && beat == 1), 14'b0, u_sym_rx.expected[base + i - 3]};
      if (got !== want) begin
        if (first_unit < 0) begin
          first_unit = unit;
          first_beat = beat;
        end
        if (unit != last) wrong++;
        last = unit;
      end
    end
    return wrong;
  endfunction

  function automatic string first_wrong(string unit_name, int unit, int beat);
    return beat < 0 ? $sformatf("%s preamble beat %0d", unit_name, beat + 3) : $sformatf("%s %0d beat %0d", unit_name, unit, beat);
  endfunction

  // Every captured beat of symbol n, which sent the given numbers of ring slots and output tones
  task automatic compare_captured(int n, int ring_units, int sym_units);
    int ring_wrong;
    int ring_unit;
    int ring_beat;
    int sym_wrong;
    int sym_unit;
    int sym_beat;
    string where;
    ring_wrong = wrong_units(1'b1, ring_unit, ring_beat);
    sym_wrong = wrong_units(1'b0, sym_unit, sym_beat);
    $display("NOTE symbol %0d: %0d of %0d ring slots and %0d of %0d output tones differ from the vectors", n, ring_wrong,
             ring_units, sym_wrong, sym_units);
    where = ring_wrong > 0 ? first_wrong("ring slot", ring_unit, ring_beat) : "";
    if (sym_wrong > 0) where = {where, ring_wrong > 0 ? " and " : "", first_wrong("output tone", sym_unit, sym_beat)};
    if (ring_wrong + sym_wrong > 0)
      fail($sformatf("symbol %0d is wrong in %0d of %0d ring slots and %0d of %0d output tones, first at %s", n, ring_wrong,
                     ring_units, sym_wrong, sym_units, where));
  endtask

  task automatic check_captured(int n);
    if (ring_captured.size() != 3 + 12 * slots || sym_captured.size() != 3 + 12 * TONES)
      fail($sformatf("symbol %0d sent %0d ring and %0d output beats, expected %0d and %0d", n, ring_captured.size(),
                     sym_captured.size(), 3 + 12 * slots, 3 + 12 * TONES));
    compare_captured(n, slots, TONES);
  endtask

  // The DSP begins every symbol 20 tones after its strobe, so each tone-0 mark comes after
  // the strobe. RESET.core is held across strobe 2, and the DSP restarts in symbol 4.
  task automatic run_held_strobe_mark();
    int cut;
    real held_ns;
    logic [15:0] value;
    configure("w6", 1, 7);
    cut = 60;
    for (int n = 0; n < count; n++) dsp_offset[n] = 240.0;
    check_mode[1] = SKIP;
    check_mode[2] = SKIP;
    check_mode[5] = SKIP;

    // The DSP stops at beat 5 of tone 60 of symbol 4 and begins symbol 5 after strobe 5 as usual
    u_dsp.add_hold(4, u_dsp.unit_beat(4, cut, 5), 1 << 30);
    u_dsp.abandon = 1'b1;
    start_senders();
    prepare();
    start_traffic();
    wait_done(0);
    status_expect(NONE, "after symbol 0");

    phase = "core held across strobe 2";
    write_at(RESET, 16'h0001, strobe_plan[1] + 6000.0 * period_ns);
    held_ns = u_spi.last_edge_ns;

    // Nothing may leave from the hold until strobe 3
    cycles(20);
    u_ring_rx.go_silent();
    u_sym_rx.go_silent();
    wait (symbol_now == 2);
    cycles(2);
    u_ring_rx.go_silent();
    u_sym_rx.go_silent();
    write_at(RESET, 16'h0000, strobe_plan[2] + 4000.0 * period_ns);
    if (dsp_symbol != 2 || u_dsp.position <= u_dsp.unit_beat(2, 1, 1))
      fail("the DSP had not sent tone 0 of symbol 2 when RESET.core was cleared");
    $display("NOTE RESET.core set %0.0f cycles after strobe 1 and cleared %0.0f cycles after strobe 2; the DSP began symbol 2 %0.0f cycles after its strobe",
             (held_ns - strobe_plan[1]) / period_ns, (u_spi.last_edge_ns - strobe_plan[2]) / period_ns,
             (u_dsp.began_ns[2] - strobe_plan[2]) / period_ns);

    phase = "symbols 3 and 4";
    wait_done(3);
    status_expect(NONE, "after symbol 3, the first after RESET.core");

    // Symbol 4 is compared up to the slot where the chip waits for tone 60. The last few
    // slots before it stay in the chip's pipeline while it waits.
    wait_until(strobe_plan[5] - 1000.0 * period_ns);
    $display("NOTE symbol 4: the DSP stopped at tone %0d; %0d ring slots and %0d output tones compared", cut,
             u_ring_rx.units_done, u_sym_rx.units_done);
    if (u_ring_rx.units_done < cut - 4 || u_ring_rx.units_done > cut ||
        u_sym_rx.units_done < cut - 3 * delay - 4 || u_sym_rx.units_done > cut - 3 * delay)
      fail($sformatf("symbol 4 did not run up to tone %0d, where the DSP stopped", cut));
    u_ring_rx.mode[4] = SKIP;
    u_sym_rx.mode[4] = SKIP;
    check_mode[4] = SKIP;
    status_expect(NONE, "in symbol 4, waiting for the tone after the DSP stopped");

    phase = "symbol 5 after the DSP restart";
    capture_symbol = 5;
    wait_until(u_dsp.start_ns[5]);
    u_dsp.hold_left = 0;
    wait_sent(5);
    $display("NOTE symbol 5: the DSP began %0.0f cycles after strobe 5", (u_dsp.began_ns[5] - strobe_plan[5]) / period_ns);
    check_captured(5);

    // Overrun and ring_mark come from the cut symbol 4, and symbol 5 may set sym_mark because
    // its tone 0 follows tone 60 of symbol 4. ring_overflow may be set too, because the 4D
    // ring slots that the upstream sent past the stall and its 3D lead in symbol 5 pass the
    // 42 places before symbol 5 moves its read pointer at slot D.
    reg_read(STATUS, value);
    $display("NOTE STATUS[6:0] after symbol 5: %b", value[6:0]);
    if ((value[6:0] & ~(SYM_MARK | RING_OVERFLOW)) !== (OVERRUN | RING_MARK))
      fail($sformatf("STATUS[6:0] is %b, expected %b with sym_mark and ring_overflow free (after symbol 5)", value[6:0],
                     OVERRUN | RING_MARK));
    status_clear();
    finish_run();
  endtask

  // CASES CUT_SYMBOL_MARK AND LOST_SYMBOL_MARK
  // The DSP begins every symbol 20 tones after its strobe. A reset before the tone-0 mark of
  // symbol 1 keeps symbol 1 from taking it, and the DSP restarts in symbol 3, so a symbol 4
  // that took the mark of symbol 3 reads its tones from the wrong store places.
  localparam int RESTART_TONE = 40;
  localparam int RESTART_BEAT = 5;

  task automatic start_unused_mark();
    configure("w6", 1, 6);
    for (int n = 0; n < count; n++) dsp_offset[n] = 240.0;
    check_mode[1] = SKIP;
    check_mode[4] = SKIP;

    // The DSP stops at beat 5 of tone 40 of symbol 3 and begins symbol 4 after strobe 4 as usual
    u_dsp.add_hold(3, u_dsp.unit_beat(3, RESTART_TONE, RESTART_BEAT), 1 << 30);
    u_dsp.abandon = 1'b1;
    start_senders();
    prepare();
    start_traffic();
    wait_done(0);
    status_expect(NONE, "after symbol 0");
  endtask

  // The write lands within eight cycles of its last spi_sclk edge, before write_at returns
  task automatic reset_before_dsp(logic [15:0] value, real cycles_after_strobe);
    write_at(RESET, value, strobe_plan[1] + cycles_after_strobe * period_ns);
    if (u_dsp.began_ns[1] != 0.0) fail($sformatf("the DSP began symbol 1 before RESET = 0x%04h landed", value));
    $display("NOTE RESET = 0x%04h: last spi_sclk edge %0.0f cycles after strobe 1, the DSP begins symbol 1 %0.0f cycles after it",
             value, (u_spi.last_edge_ns - strobe_plan[1]) / period_ns, (u_dsp.start_ns[1] - strobe_plan[1]) / period_ns);
  endtask

  task automatic status_flags(logic [6:0] want, logic [6:0] free, string what);
    logic [15:0] value;
    reg_read(STATUS, value);
    $display("NOTE STATUS[6:0] %s: %b", what, value[6:0]);
    if ((value[6:0] & ~free) !== want)
      fail($sformatf("STATUS[6:0] is %b, expected %b with %b free (%s)", value[6:0], want, free, what));
  endtask

  // Symbol n is compared up to the slot where the chip waits for the tone after the DSP's stop.
  // The last few slots before it stay in the chip's pipeline while it waits.
  task automatic check_stopped(int n, int tone, int beat);
    int waited;
    int outputs;
    waited = beat == 11 ? tone + 1 : tone;
    outputs = waited > 3 * delay ? waited - 3 * delay : 0;
    phase = $sformatf("symbol %0d up to the DSP's stop", n);
    wait_until(strobe_plan[n + 1] - 1000.0 * period_ns);
    $display("NOTE symbol %0d: the DSP stopped after beat %0d of tone %0d; %0d ring slots and %0d output tones compared", n,
             beat, tone, u_ring_rx.units_done, u_sym_rx.units_done);
    if (u_ring_rx.units_done < waited - 4 || u_ring_rx.units_done > waited ||
        u_sym_rx.units_done < outputs - 4 || u_sym_rx.units_done > outputs)
      fail($sformatf("symbol %0d did not run up to tone %0d, where the DSP stopped", n, waited));
    u_ring_rx.mode[n] = SKIP;
    u_sym_rx.mode[n] = SKIP;
    check_mode[n] = SKIP;
    status_expect(NONE, $sformatf("in symbol %0d, waiting for the tone after the DSP stopped", n));
  endtask

  task automatic restart_in_symbol_3();
    check_stopped(3, RESTART_TONE, RESTART_BEAT);

    phase = "symbol 4 after the DSP restart";
    capture_symbol = 4;
    wait_until(u_dsp.start_ns[4]);
    u_dsp.hold_left = 0;
    wait_sent(4);
    $display("NOTE symbol 4: the DSP began %0.0f cycles after strobe 4", (u_dsp.began_ns[4] - strobe_plan[4]) / period_ns);
    check_captured(4);

    // Symbol 4 sets sym_mark because its tone 0 follows tone 40 of symbol 3, and ring_mark
    // because the upstream ran 3D slots past the stall. ring_overflow may come as in
    // held_strobe_mark.
    status_flags(OVERRUN | SYM_MARK | RING_MARK, RING_OVERFLOW, "after symbol 4");
    status_clear();
    finish_run();
  endtask

  // RESET.core holds the core from before the DSP's tone 0 of symbol 1 until after it
  task automatic run_cut_symbol_mark();
    start_unused_mark();
    phase = "core held in symbol 1";
    reset_before_dsp(16'h0001, 80.0);
    u_ring_rx.go_silent();
    u_sym_rx.go_silent();
    write_at(RESET, 16'h0000, strobe_plan[1] + 4000.0 * period_ns);
    if (dsp_symbol != 1 || u_dsp.position <= u_dsp.unit_beat(1, 1, 1))
      fail("the DSP had not sent tone 0 of symbol 1 when RESET.core was cleared");

    phase = "symbols 2 and 3";
    wait_done(2);
    status_expect(NONE, "after symbol 2, the first after RESET.core");
    restart_in_symbol_3();
  endtask

  // The DSP's clock has no edges between symbols, so the symbol receiver, released before
  // symbol 1, restarts on its preamble and records the tone-0 mark of symbol 1. Symbol 1
  // stays at slot 0 and sends nothing until strobe 2 ends it.
  task automatic run_lost_symbol_mark();
    start_unused_mark();
    phase = "symbol receiver reset in symbol 1";
    reset_before_dsp(16'h0004, 70.0);
    u_ring_rx.go_silent();
    u_sym_rx.go_silent();
    reset_before_dsp(16'h0000, 195.0);

    // Symbol 2 moves its read pointer past the 3D ring slots of symbol 1 that were never read,
    // so it sets ring_mark. With up to 4D slots of symbol 2 begun before slot D the ring store
    // is full to its 42 places, and ring_overflow may come.
    phase = "symbols 2 and 3";
    wait_done(2);
    status_flags(OVERRUN | RING_MARK, RING_OVERFLOW, "after symbol 2");
    status_clear();
    restart_in_symbol_3();
  endtask

  // EXPECTED BEATS FROM THE BENCH'S OWN STORE
  // The words in shadow and zero elsewhere, as after a clear. Group g reads the west column
  // for g0 and g2 and the east column for g1 and g3, block bit 0 for g0 and g1.
  function automatic logic [63:0] stored(int group, int tone, int line);
    logic [15:0] address;
    address = 16'((group % 2) << 13 | (tone / 2) << 3 | line << 1 | group / 2);
    return shadow.exists(address) ? shadow[address] : 64'h0;
  endfunction

  // Sum at scale 2^-32 of one part (0 re, 1 im) of one victim, upstream sum and own symbol included
  function automatic longint exact_sum(int v, int group, int tone, int victim, logic [23:0] upstream, int part);
    longint sum;
    longint x_re;
    longint x_im;
    longint m_re;
    longint m_im;
    logic [23:0] own;
    logic [63:0] word;
    sum = longint'($signed(upstream[12 * part +: 12])) <<< 21;
    if (group == 3) begin
      own = sym_in[v * TONES + tone][24 * victim +: 24];
      sum += longint'($signed(own[12 * part +: 12])) <<< 21;
    end
    for (int line = 0; line < 4; line++) begin
      word = stored(group, tone, line);
      own = sym_in[v * TONES + tone][24 * line +: 24];
      x_re = longint'($signed(own[11:0]));
      x_im = longint'($signed(own[23:12]));
      m_re = longint'($signed(word[14 * victim +: 7]));
      m_im = longint'($signed(word[14 * victim + 7 +: 7]));
      if (part == 0) sum += (x_re * m_re - x_im * m_im) <<< (15 - int'(word[59:56]));
      else sum += (x_re * m_im + x_im * m_re) <<< (15 - int'(word[59:56]));
    end
    return sum;
  endfunction

  // Half to even at scale 2^-11, then saturated to the given width
  function automatic longint rounded(longint sum, int bits);
    longint result;
    longint rest;
    result = sum >>> 21;
    rest = sum - (result <<< 21);
    if (rest > (longint'(1) <<< 20) || (rest == (longint'(1) <<< 20) && result[0])) result++;
    if (result > (longint'(1) <<< (bits - 1)) - 1) result = (longint'(1) <<< (bits - 1)) - 1;
    if (result < -(longint'(1) <<< (bits - 1))) result = -(longint'(1) <<< (bits - 1));
    return result;
  endfunction

  // Ring and output beats of every vector symbol of the case, and the senders' beats with them
  task automatic load_expected();
    int tone;
    logic [23:0] upstream;
    logic [23:0] beat;
    logic [111:0] word;
    for (int v = 0; v < params[1]; v++) begin
      for (int k = 0; k < slots; k++) begin
        for (int group = 0; group < 3; group++) begin
          tone = k - group * delay;
          for (int victim = 0; victim < 4; victim++) begin
            beat = '0;
            if (tone >= 0 && tone < TONES) begin
              upstream = group == 0 ? 24'h0 : ring_in[(v * slots + k - delay) * 12 + 4 * (group - 1) + victim];
              beat[11:0] = 12'(rounded(exact_sum(v, group, tone, victim, upstream, 0), 12));
              beat[23:12] = 12'(rounded(exact_sum(v, group, tone, victim, upstream, 1), 12));
            end
            u_ring_rx.expected[(v * slots + k) * 12 + 4 * group + victim] = beat;
          end
        end
        for (int b = 0; b < 12; b++) u_upstream.beats[(v * slots + k) * 12 + b] = ring_in[(v * slots + k) * 12 + b];
      end
      for (int t = 0; t < TONES; t++) begin
        word = '0;
        for (int victim = 0; victim < 4; victim++) begin
          upstream = ring_in[(v * slots + t + 2 * delay) * 12 + 8 + victim];
          word[28 * victim +: 14] = 14'(rounded(exact_sum(v, 3, t, victim, upstream, 0), 14));
          word[28 * victim + 14 +: 14] = 14'(rounded(exact_sum(v, 3, t, victim, upstream, 1), 14));
        end
        for (int b = 0; b < 12; b++) begin
          u_sym_rx.expected[(v * TONES + t) * 12 + b] = 10'({8'b0, word} >> (10 * b));
          u_dsp.beats[(v * TONES + t) * 12 + b] = sym_in[v * TONES + t][8 * b +: 8];
        end
      end
    end
  endtask

  // From the case's own words the arithmetic must give the case's vector symbol 0
  task automatic check_model();
    shadow.delete();
    for (int i = 0; i < writes; i++) if (coef_lines[i][95:80] == 0) shadow[coef_lines[i][79:64]] = coef_lines[i][63:0];
    load_expected();
    for (int i = 0; i < slots * 12; i++)
      if (u_ring_rx.expected[i] !== ring_out[i])
        fail($sformatf("the bench's arithmetic gives %h for ring slot %0d beat %0d of %s, the case %h", u_ring_rx.expected[i],
                       i / 12, i % 12, case_name, ring_out[i]));
    for (int t = 0; t < TONES; t++)
      for (int b = 0; b < 12; b++)
        if (u_sym_rx.expected[t * 12 + b] !== 10'({8'b0, sym_out[t]} >> (10 * b)))
          fail($sformatf("the bench's arithmetic differs from %s in output tone %0d beat %0d", case_name, t, b));
    shadow.delete();
  endtask

  // A word of random mantissas and exponent, with bits 63:60 zero as written
  function automatic logic [63:0] random_word();
    return {4'b0, 4'($urandom_range(0, 15)), 24'($urandom), $urandom};
  endfunction

  // The 16 words of tone pair p: both columns, four own lines, both block bits
  task automatic write_pair(int p);
    for (int column = 0; column < 2; column++)
      for (int line = 0; line < 4; line++)
        for (int block = 0; block < 2; block++)
          coef_write(16'(column << 13 | p << 3 | line << 1 | block), random_word());
  endtask

  task automatic symbols_expect(int want, string what);
    logic [15:0] value;
    reg_read(SYMBOLS, value);
    if (value !== 16'(want)) fail($sformatf("SYMBOLS is %0d, expected %0d (%s)", value, want, what));
  endtask

  // Symbol n carries vector symbol n mod N of the case, so that no two symbols in a row agree
  task automatic vary_vectors();
    for (int n = 0; n < count; n++) begin
      u_ring_rx.vector[n] = n % params[1];
      u_sym_rx.vector[n] = n % params[1];
      u_upstream.vector[n] = n % params[1];
      u_dsp.vector[n] = n % params[1];
    end
  endtask

  // The DSP begins 0 to 40 tones after each strobe and the upstream 4 to 30 cycles after it
  task automatic draw_lags();
    for (int n = 0; n < count; n++) begin
      dsp_offset[n] = real'($urandom_range(0, 40 * 12));
      upstream_offset[n] = real'($urandom_range(4, 30));
      $display("NOTE symbol %0d: the DSP begins %0.0f cycles and the upstream %0.0f cycles after the strobe", n,
               dsp_offset[n], upstream_offset[n]);
    end
  endtask

  // CASE DROPPED_START_MARK
  // Strobe 1 comes during a clear, and RESET.core ends the clear and drops the held start
  // while the DSP sends symbol 1 as usual. In symbol 3 the DSP stops and then begins
  // symbol 4 after its strobe, so a symbol 4 that took the mark of symbol 3 reads its
  // tones from the wrong store places.
  task automatic run_dropped_start_mark();
    int lead;
    int lag;
    int release_cycles;
    int pair;
    int tone;
    int beat;
    logic [15:0] value;
    configure("w6", 1, 5);
    check_model();
    draw_lags();
    vary_vectors();
    check_mode[1] = SILENT;
    check_mode[4] = SKIP;

    // The RESET write needs about 120 cycles after the clear's last edge
    do begin
      lead = $urandom_range(100, 1500);
      lag = $urandom_range(10, 150);
    end while (lead + lag < 130);
    release_cycles = $urandom_range(2000, 6000);
    pair = $urandom_range(0, 767);
    tone = $urandom_range(4, 100);
    beat = $urandom_range(0, 11);
    $display("NOTE clear %0d cycles before strobe 1, RESET = 1 %0d and RESET = 0 %0d cycles after it; tone pair %0d; the DSP stops after beat %0d of tone %0d in symbol 3",
             lead, lag, release_cycles, pair, beat, tone);

    // The DSP stops in symbol 3 and begins symbol 4 after strobe 4 as usual
    u_dsp.add_hold(3, u_dsp.unit_beat(3, tone, beat), 1 << 30);
    u_dsp.abandon = 1'b1;
    start_senders();
    bring_up();
    load_expected();
    status_expect(NONE, "after setup");
    start_traffic();
    wait_done(0);
    status_expect(NONE, "after symbol 0");
    symbols_expect(1, "after symbol 0");

    // A clear makes no difference to a cleared store
    phase = "strobe 1 held by a clear";
    write_at(COEF_CMD, 16'h0004, strobe_plan[1] - real'(lead) * period_ns);
    write_at(RESET, 16'h0001, strobe_plan[1] + real'(lag) * period_ns);
    reg_read(STATUS, value);
    if (value[6:0] !== NONE || value[CLEAR_BUSY] || value[SYMBOL_ACTIVE])
      fail($sformatf("STATUS is %h, expected the clear ended and no symbol active (RESET.core set during the clear)", value));
    symbols_expect(1, "after strobe 1, whose start the clear held and RESET.core dropped");

    phase = "release and one tone pair";
    write_at(RESET, 16'h0000, strobe_plan[1] + real'(release_cycles) * period_ns);
    write_pair(pair);
    status_expect(NONE, "after the coefficient writes");
    symbols_expect(1, "after RESET.core was cleared");
    load_expected();

    phase = "symbols 2 and 3";
    wait_done(2);
    status_expect(NONE, "after symbol 2, the first after RESET.core");
    symbols_expect(2, "after symbol 2");
    check_stopped(3, tone, beat);

    phase = "symbol 4 after the DSP restart";
    capture_symbol = 4;
    wait_until(u_dsp.start_ns[4]);
    u_dsp.hold_left = 0;
    wait_sent(4);
    check_captured(4);

    // Overrun from the cut symbol 3 and ring_mark because the upstream ran 3D slots past the
    // stall. Symbol 4 may set sym_mark because its tone 0 follows a tone of symbol 3 other
    // than 1535, and ring_overflow as in held_strobe_mark.
    status_flags(OVERRUN | RING_MARK, SYM_MARK | RING_OVERFLOW, "after symbol 4");
    status_clear();
    symbols_expect(4, "after symbol 4");
    finish_run();
  endtask

  // CASE RESTART_MARK
  // In symbol 2, after the chip has taken its mark, the DSP stops and sends a whole symbol
  // from its preamble. That restart is an extra symbol of the DSP's own (3), so chip symbol
  // n of 3 or more is DSP symbol n+1. In symbol 4 the DSP stops again and begins symbol 5
  // after its strobe.
  task automatic run_restart_mark();
    int pairs [2];
    int tone;
    int beat;
    int last_tone;
    int last_beat;
    int lowest;
    int highest;
    real mark_cycles;
    configure("w10", 3, 6);
    check_model();
    draw_lags();
    vary_vectors();
    check_mode[2] = SKIP;
    check_mode[5] = SKIP;

    // The restart's tone-0 mark reaches the pin 12*tone + beat + 19 DSP cycles after the DSP
    // began symbol 2 (the beats of the stop, one preamble and tone 0 up to its beat 11), so the
    // tone is drawn to place it 1,050 to 1,750 cycles after strobe 2
    pairs[0] = $urandom_range(0, 767);
    do pairs[1] = $urandom_range(0, 767); while (pairs[1] == pairs[0]);
    beat = $urandom_range(0, 11);
    lowest = (1050 - 19 - beat - int'(dsp_offset[2]) + 11) / 12;
    highest = (1750 - 19 - beat - int'(dsp_offset[2])) / 12;
    tone = $urandom_range(lowest < 4 ? 4 : lowest, highest > 100 ? 100 : highest);
    last_tone = $urandom_range(4, 100);
    last_beat = $urandom_range(0, 11);
    $display("NOTE tone pairs %0d and %0d; the DSP restarts after beat %0d of tone %0d in symbol 2 and stops after beat %0d of tone %0d in symbol 4",
             pairs[0], pairs[1], beat, tone, last_beat, last_tone);

    u_dsp.add_hold(2, u_dsp.unit_beat(2, tone, beat), 1 << 30);
    u_dsp.add_hold(5, u_dsp.unit_beat(5, last_tone, last_beat), 1 << 30);
    u_dsp.abandon = 1'b1;
    start_senders();
    bring_up();
    write_pair(pairs[0]);
    write_pair(pairs[1]);
    status_expect(NONE, "after setup");
    load_expected();
    start_traffic();
    for (int n = count; n > 3; n--) begin
      u_dsp.start_ns[n] = u_dsp.start_ns[n - 1];
      u_dsp.vector[n] = u_dsp.vector[n - 1];
    end
    u_dsp.start_ns[3] = 1.0e15;         // set when the DSP stops
    u_dsp.vector[3] = u_dsp.vector[2];
    u_dsp.symbols = count + 1;
    wait_done(0);
    status_expect(NONE, "after symbol 0");
    wait_done(1);
    status_expect(NONE, "after symbol 1");

    // The restart follows the last beat before the stop at once
    phase = "DSP restart in symbol 2";
    while (!(u_dsp.current == 2 && u_dsp.hold_left > 0)) @(negedge u_dsp.source_clk);
    if (ring_edges[2].size() < 3 + 12) fail("symbol 2 had not begun slot 0 when the DSP stopped");
    u_dsp.start_ns[3] = $realtime;
    u_dsp.hold_left = 0;
    cycles(4);
    if (u_dsp.began_ns[3] == 0.0) fail("the DSP did not restart in symbol 2");
    mark_cycles = (u_dsp.began_ns[3] + real'(u_dsp.unit_beat(3, 0, 11) + 1) * u_dsp.period_ns - strobe_plan[2]) / period_ns;
    $display("NOTE symbol 2: the chip had sent %0d ring slots when the DSP restarted; its tone-0 mark comes %0.0f cycles after strobe 2",
             (ring_edges[2].size() - 3) / 12, mark_cycles);
    if (mark_cycles < 1000.0 || mark_cycles > 1800.0)
      fail($sformatf("the restart's tone-0 mark came %0.0f cycles after strobe 2, not 1,000 to 1,800", mark_cycles));
    wait_until(strobe_plan[3] - 300.0 * period_ns);
    status_expect(NONE, "after symbol 2, in which the DSP restarted");

    // Symbol 3 may set sym_mark because its base lies 1,536 tones after the restart's tone 0,
    // not after that of symbol 2
    phase = "symbols 3 and 4";
    wait_done(3);
    status_flags(NONE, SYM_MARK, "after symbol 3");
    status_clear();
    check_stopped(4, last_tone, last_beat);

    phase = "symbol 5 after the DSP restart";
    capture_symbol = 5;
    wait_until(u_dsp.start_ns[6]);
    u_dsp.hold_left = 0;
    wait_sent(5);
    check_captured(5);

    // The flags of symbol 4 in dropped_start_mark, for the same reasons
    status_flags(OVERRUN | RING_MARK, SYM_MARK | RING_OVERFLOW, "after symbol 5");
    status_clear();
    finish_run();
  endtask

  // CASE LATE_RESTART_MARK
  // In symbol 2 the DSP stops at the start of a tone and at once sends a whole symbol again,
  // whose tone-0 mark comes more than 8,192 cycles after strobe 2. From then on it sends every
  // symbol to its end, so its symbol 3 begins about 5,000 to 7,900 cycles after strobe 3 and
  // strobe 4 ends it. As in restart_mark, chip symbol n of 3 or more is DSP symbol n+1.

  // Tones of DSP symbol d that had left the DSP by now
  function automatic int dsp_tones(int d);
    if (u_dsp.current == d)
      return u_dsp.position > u_dsp.preamble[d] ? (u_dsp.position - u_dsp.preamble[d]) / 12 : 0;
    return u_dsp.began_ns[d] != 0.0 ? TONES : 0;
  endfunction

  // Edge of beat 11 of tone 0 of DSP symbol d at the pin
  function automatic real dsp_mark_ns(int d);
    return u_dsp.began_ns[d] + real'(u_dsp.unit_beat(d, 0, 11) + 1) * u_dsp.period_ns;
  endfunction

  // A symbol that a strobe ends still sends the beats that it launched before the chip saw
  // the strobe, within about five cycles of it. The next symbol's preamble waits for its
  // tone-0 mark, which comes 15 cycles or more after the strobe, so the capture of symbol n
  // runs on for 10 cycles past strobe n+1.
  task automatic end_capture(int n);
    capture_tail = 1'b1;
    wait (symbol_now == n + 1);
    #(10.0 * period_ns);
    capture_tail = 1'b0;
  endtask

  task automatic next_capture(int n);
    ring_captured.delete();
    sym_captured.delete();
    capture_symbol = n;
  endtask

  // Symbol n as captured up to strobe n+1, which may have ended it. Every beat it sent must
  // match, and it must have kept up with the DSP, which had sent the given tones of it. A
  // slot's last beats leave 30 cycles or more after its tone has arrived, and the chip sees
  // the strobe a few cycles late, so it trails the DSP by a few units there. Eight units allow
  // for that and still catch a stall.
  task automatic check_sent(int n, int tones);
    int ring_done;
    int sym_done;
    int least;
    ring_done = ring_captured.size() > 3 ? (ring_captured.size() - 3) / 12 : 0;
    sym_done = sym_captured.size() > 3 ? (sym_captured.size() - 3) / 12 : 0;
    compare_captured(n, ring_captured.size() > 3 ? (ring_captured.size() - 3 + 11) / 12 : 0,
                     sym_captured.size() > 3 ? (sym_captured.size() - 3 + 11) / 12 : 0);
    least = tones < TONES ? tones : TONES;
    $display("NOTE symbol %0d: %0d ring slots and %0d output tones sent by strobe %0d, when the DSP had sent %0d tones of it",
             n, ring_done, sym_done, n + 1, tones);
    if (ring_done < least - 8 || sym_done < least - 3 * delay - 8)
      fail($sformatf("symbol %0d sent %0d ring slots and %0d output tones by strobe %0d, when the DSP had sent %0d tones of it",
                     n, ring_done, sym_done, n + 1, tones));
  endtask

  task automatic run_late_restart_mark();
    int pairs [2];
    int tone;
    int lowest;
    int highest;
    int ring_done;
    bit complete;
    real mark_cycles;
    real start_cycles;
    real last_cycles;
    logic [6:0] want;
    logic [6:0] free;
    configure("w10", 3, 7);
    check_model();
    draw_lags();
    vary_vectors();
    check_mode[2] = SKIP;
    check_mode[3] = SKIP;
    check_mode[4] = SKIP;

    // The restart's tone-0 mark reaches the pin 12*tone + 18 DSP cycles after the DSP began
    // symbol 2 (the beats up to the stop, one preamble and tone 0 up to its beat 11), so the
    // tone is drawn to place it 8,450 to 11,250 cycles after strobe 2
    pairs[0] = $urandom_range(0, 767);
    do pairs[1] = $urandom_range(0, 767); while (pairs[1] == pairs[0]);
    lowest = (8450 - 18 - int'(dsp_offset[2]) + 11) / 12;
    highest = (11250 - 18 - int'(dsp_offset[2])) / 12;
    tone = $urandom_range(lowest, highest);
    $display("NOTE tone pairs %0d and %0d; the DSP restarts at the start of tone %0d in symbol 2", pairs[0], pairs[1], tone);

    u_dsp.add_hold(2, u_dsp.unit_beat(2, tone - 1, 11), 1 << 30);
    start_senders();
    bring_up();
    write_pair(pairs[0]);
    write_pair(pairs[1]);
    status_expect(NONE, "after setup");
    load_expected();
    start_traffic();
    for (int n = count; n > 3; n--) begin
      u_dsp.start_ns[n] = u_dsp.start_ns[n - 1];
      u_dsp.vector[n] = u_dsp.vector[n - 1];
    end
    u_dsp.start_ns[3] = 1.0e15;         // set when the DSP stops
    u_dsp.vector[3] = u_dsp.vector[2];
    u_dsp.symbols = count + 1;
    wait_done(0);
    status_expect(NONE, "after symbol 0");
    wait_done(1);
    status_expect(NONE, "after symbol 1");

    // The restart drops the rest of symbol 2, and each later symbol waits for the end of the
    // one before, so the DSP abandons a symbol only while the restart begins
    phase = "DSP restart in symbol 2";
    while (!(u_dsp.current == 2 && u_dsp.hold_left > 0)) @(negedge u_dsp.source_clk);
    u_dsp.start_ns[3] = $realtime;
    u_dsp.abandon = 1'b1;
    u_dsp.hold_left = 0;
    cycles(4);
    u_dsp.abandon = 1'b0;
    if (u_dsp.began_ns[3] == 0.0) fail("the DSP did not restart in symbol 2");
    mark_cycles = (dsp_mark_ns(3) - strobe_plan[2]) / period_ns;
    $display("NOTE symbol 2: the chip had sent %0d ring slots when the DSP restarted; its tone-0 mark comes %0.0f cycles after strobe 2",
             (ring_edges[2].size() - 3) / 12, mark_cycles);
    if (mark_cycles < 8400.0 || mark_cycles > 11300.0)
      fail($sformatf("the restart's tone-0 mark came %0.0f cycles after strobe 2, not 8,400 to 11,300", mark_cycles));
    wait_sent(2);
    wait_until(strobe_plan[3] - 300.0 * period_ns);
    capture_symbol = 3;
    status_expect(NONE, "after symbol 2, in which the DSP restarted");

    // The restart's mark is kept past 8,192 cycles, but it came 10,500 cycles or more
    // before strobe 3, further than the DSP's lead of 128 tones allows a mark of symbol 3
    phase = "symbol 3 after the late restart";
    end_capture(3);
    mark_cycles = (dsp_mark_ns(4) - strobe_plan[3]) / period_ns;
    $display("NOTE symbol 3: the DSP began %0.0f cycles after strobe 3 and its tone-0 mark came %0.0f cycles after it",
             (u_dsp.began_ns[4] - strobe_plan[3]) / period_ns, mark_cycles);
    if (mark_cycles > 8192.0)
      fail($sformatf("the tone-0 mark of symbol 3 came %0.0f cycles after strobe 3, past the 8,192", mark_cycles));
    check_sent(3, dsp_tones(4));
    start_cycles = (ring_edges[3][3] - strobe_plan[3]) / period_ns;
    $display("NOTE symbol 3: ring slot 0 left %0.0f cycles after strobe 3", start_cycles);
    if (start_cycles < mark_cycles)
      fail($sformatf("symbol 3 sent ring slot 0 %0.0f cycles after strobe 3, before its tone-0 mark came", start_cycles));
    next_capture(4);

    // Overrun because strobe 4 ended symbol 3. Symbol 3 may set sym_mark because its base lies
    // 1,536 tones after the restart's tone 0, not after that of symbol 2, and ring_overflow may
    // come as soon as the upstream begins symbol 4 over the 4D ring slots that symbol 3 left
    // unread. That flag can come again until symbol 4 moves its read pointer, so the clear is
    // not read back.
    status_flags(OVERRUN, SYM_MARK | RING_OVERFLOW, "after strobe 4 ended symbol 3");
    reg_write(STATUS, 16'h007F);

    // Symbol 4 moves its ring read pointer past what symbol 3 left unread, and its tone 0
    // follows tone 1535 of symbol 3. The read, the clear and its read-back take some 400
    // cycles and must end before strobe 5 can set overrun.
    phase = "symbol 4";
    wait_until(strobe_plan[5] - 1000.0 * period_ns);
    status_flags(RING_MARK, RING_OVERFLOW, "before strobe 5, in symbol 4");
    status_clear();
    end_capture(4);
    $display("NOTE symbol 4: its tone-0 mark came %0.0f cycles after strobe 4", (dsp_mark_ns(5) - strobe_plan[4]) / period_ns);
    check_sent(4, dsp_tones(5));
    capture_symbol = -1;

    // Symbol 4 finishes only when its tone-0 mark comes early enough. If strobe 5 ended it,
    // overrun is set and symbol 5 moves its read pointer past the ring slots left unread,
    // unless symbol 4 had begun its last ring slots. A symbol that sent its last beat just
    // before strobe 5 may not have drained.
    complete = ring_captured.size() == 3 + 12 * slots && sym_captured.size() == 3 + 12 * TONES;
    ring_done = (ring_captured.size() - 3) / 12;
    last_cycles = (strobe_plan[5] - ring_edges[4][ring_edges[4].size() - 1]) / period_ns;
    want = complete ? NONE : OVERRUN | RING_MARK;
    free = complete ? (last_cycles < 50.0 ? OVERRUN : NONE) : (ring_done >= slots - 4 ? RING_MARK | RING_OVERFLOW : RING_OVERFLOW);
    want = want & ~free;
    $display("NOTE symbol 4 %s", complete ? $sformatf("finished %0.0f cycles before strobe 5", last_cycles) : "was ended by strobe 5");

    phase = "symbols 5 and 6";
    wait_done(5);
    status_flags(want, free, "after symbol 5");
    status_clear();
    finish_run();
  endtask

  // MAIN
  initial begin
    #1.0;
    if (!$value$plusargs("test=%s", test)) test = "core_reset_mark";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("NOTE test %s, clk period %0.3f ns, LANES %0d", test, period_ns, LANES);
    case (test)
      "core_reset_mark": run_core_reset_mark();
      "coef_read_lanes6": run_coef_read_lanes6();
      "sym_overflow": run_sym_overflow();
      "ring_overflow": run_ring_overflow();
      "held_strobe_mark": run_held_strobe_mark();
      "cut_symbol_mark": run_cut_symbol_mark();
      "lost_symbol_mark": run_lost_symbol_mark();
      "dropped_start_mark": run_dropped_start_mark();
      "restart_mark": run_restart_mark();
      "late_restart_mark": run_late_restart_mark();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
