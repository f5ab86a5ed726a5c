// Four Furth-VP chips in a ring, each with its DSP, checked on all 16 lines.
`timescale 1ns/1ps

module ring_tb;

  localparam int CHIPS = 4;
  localparam int TONES = 1536;
  localparam int STROBE_CYCLES = 21875;
  localparam int MAX_SYMBOLS = 4;
  localparam int COMPARE = 1;
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONFIG = 7'h01;
  localparam logic [6:0] STATUS = 7'h03;

  // PINS
  logic [CHIPS-1:0] clk_q;
  logic rst_n_q;
  logic strobe_q;
  wire [CHIPS-1:0] clk = clk_q;
  wire rst_n = rst_n_q;
  wire symbol_start = strobe_q;
  wire [CHIPS-1:0] ring_out_clk, ring_out_frame, ring_in_frame;
  wire [23:0] ring_out_data [CHIPS];
  wire [23:0] ring_in_data [CHIPS];
  wire [CHIPS-1:0] sym_in_clk, sym_in_frame, sym_out_clk, sym_out_frame;
  wire [7:0] sym_in_data [CHIPS];
  wire [9:0] sym_out_data [CHIPS];
  wire [CHIPS-1:0] spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  wire [3:0] scan_out [CHIPS];
  int sym_rx_symbol [CHIPS];
  int sym_rx_units [CHIPS];
  int dsp_symbol [CHIPS];
  int no_gate_symbol = -1;
  int no_gate_units = 0;

  // RUN SETTINGS
  string test;
  string cases;
  string case_name;
  real period_ns;
  int delay;
  int vectors;
  int count;
  real strobe_plan [MAX_SYMBOLS + 1];
  real deadline_ns;
  string phase;
  logic [15:0] params [8];
  string bank_names [6] = '{"w0", "w1", "w2", "e0", "e1", "e2"};

  initial begin
    rst_n_q = 1'b0;
    strobe_q = 1'b0;
    clk_q = '0;
    deadline_ns = 2.0e6;
    phase = "start";
    count = 0;
    delay = 6;
    vectors = 1;
  end

  function automatic void fail(string text);
    $display("BENCH FAIL %s: %s at %0.3f ns", test, text, $realtime);
    $fatal(1, "ring check failed");
  endfunction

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

  for (genvar c = 0; c < CHIPS; c++) begin : g_chip

    // Board wires between neighbours, with a little flight time on the data
    assign #1.5 ring_in_data[c] = ring_out_data[(c + CHIPS - 1) % CHIPS];
    assign #1.5 ring_in_frame[c] = ring_out_frame[(c + CHIPS - 1) % CHIPS];

    furth_chip dut (
      .clk(clk[c]), .rst_n(rst_n), .symbol_start(symbol_start),
      .spi_sclk(spi_sclk[c]), .spi_cs_n(spi_cs_n[c]), .spi_mosi(spi_mosi[c]), .spi_miso(spi_miso[c]),
      .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'b0), .scan_out(scan_out[c]),
      .ring_in_clk(ring_out_clk[(c + CHIPS - 1) % CHIPS]), .ring_in_data(ring_in_data[c]),
      .ring_in_frame(ring_in_frame[c]),
      .ring_out_clk(ring_out_clk[c]), .ring_out_data(ring_out_data[c]), .ring_out_frame(ring_out_frame[c]),
      .sym_in_clk(sym_in_clk[c]), .sym_in_data(sym_in_data[c]), .sym_in_frame(sym_in_frame[c]),
      .sym_out_clk(sym_out_clk[c]), .sym_out_data(sym_out_data[c]), .sym_out_frame(sym_out_frame[c])
    );

    furth_link_tx #(.WIDTH(8), .MAX_BEATS(3 * TONES * 12), .MAX_SYMBOLS(MAX_SYMBOLS)) u_dsp (
      .link_clk(sym_in_clk[c]), .link_data(sym_in_data[c]), .link_frame(sym_in_frame[c]),
      .gate_symbol(no_gate_symbol), .gate_units(no_gate_units), .busy_symbol(dsp_symbol[c]));

    furth_link_rx #(.WIDTH(10), .MAX_BEATS(3 * TONES * 12), .MAX_SYMBOLS(MAX_SYMBOLS),
                    .NAME($sformatf("chip%0d sym_out", c)), .UNIT("tone")) u_sym_rx (
      .link_clk(sym_out_clk[c]), .link_data(sym_out_data[c]), .link_frame(sym_out_frame[c]),
      .core_clk(clk[c]), .current(sym_rx_symbol[c]), .units_done(sym_rx_units[c]));

    furth_spi_master #(.NAME($sformatf("chip%0d spi", c))) u_spi (
      .sclk(spi_sclk[c]), .cs_n(spi_cs_n[c]), .mosi(spi_mosi[c]), .miso(spi_miso[c]));

    // Each chip has its own crystal: the same period, another phase
    initial begin
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.428;
      #(period_ns * (0.13 + 0.21 * c));
      forever begin
        #(period_ns / 2.0) clk_q[c] = 1'b1;
        #(period_ns / 2.0) clk_q[c] = 1'b0;
      end
    end

    // Vectors of this chip; the coefficients go straight into the banks' arrays
    task automatic load();
      string prefix;
      logic [95:0] sym_in [3 * TONES];
      logic [111:0] sym_out [3 * TONES];
      prefix = $sformatf("%s/%s/chip%0d_", cases, case_name, c);
      need_file({prefix, "sym_in.hex"}, vectors * TONES);
      need_file({prefix, "sym_out.hex"}, vectors * TONES);
      $readmemh({prefix, "sym_in.hex"}, sym_in);
      $readmemh({prefix, "sym_out.hex"}, sym_out);
      for (int t = 0; t < vectors * TONES; t++) begin
        for (int b = 0; b < 12; b++) begin
          u_dsp.beats[t * 12 + b] = sym_in[t][8 * b +: 8];
          u_sym_rx.expected[t * 12 + b] = 10'({8'b0, sym_out[t]} >> (10 * b));
        end
      end
      u_dsp.units = TONES;
      u_sym_rx.units = TONES;
      u_sym_rx.period_ns = period_ns;
      foreach (bank_names[i]) need_file({prefix, "bank_", bank_names[i], ".hex"}, 2048);
`ifdef GATE_LEVEL
      // The netlist is flat: each macro instance carries its RTL path as an escaped name
      $readmemh({prefix, "bank_w0.hex"}, dut.\u_core.u_coef.u_coef_w0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory);
      $readmemh({prefix, "bank_w1.hex"}, dut.\u_core.u_coef.u_coef_w1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory);
      $readmemh({prefix, "bank_w2.hex"}, dut.\u_core.u_coef.u_coef_w2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory);
      $readmemh({prefix, "bank_e0.hex"}, dut.\u_core.u_coef.u_coef_e0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory);
      $readmemh({prefix, "bank_e1.hex"}, dut.\u_core.u_coef.u_coef_e1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory);
      $readmemh({prefix, "bank_e2.hex"}, dut.\u_core.u_coef.u_coef_e2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory);
`else
      $readmemh({prefix, "bank_w0.hex"}, dut.u_core.u_coef.u_coef_w0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
      $readmemh({prefix, "bank_w1.hex"}, dut.u_core.u_coef.u_coef_w1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
      $readmemh({prefix, "bank_w2.hex"}, dut.u_core.u_coef.u_coef_w2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
      $readmemh({prefix, "bank_e0.hex"}, dut.u_core.u_coef.u_coef_e0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
      $readmemh({prefix, "bank_e1.hex"}, dut.u_core.u_coef.u_coef_e1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
      $readmemh({prefix, "bank_e2.hex"}, dut.u_core.u_coef.u_coef_e2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
`endif
    endtask

    // CONFIG over SPI, then a read-back
    task automatic configure();
      u_spi.read(ID, 1);
      if (u_spi.words[0] !== 16'h5650) fail($sformatf("chip %0d ID reads %h", c, u_spi.words[0]));
      u_spi.words[0] = 16'(delay << 4 | c);
      u_spi.write(CONFIG, 1);
      u_spi.read(CONFIG, 1);
      if (u_spi.words[0] !== 16'(delay << 4 | c)) fail($sformatf("chip %0d CONFIG reads %h", c, u_spi.words[0]));
    endtask

    task automatic status_expect(logic [6:0] want);
      u_spi.read(STATUS, 1);
      if (u_spi.words[0][6:0] !== want)
        fail($sformatf("chip %0d STATUS[6:0] is %b, expected %b", c, u_spi.words[0][6:0], want));
    endtask

    task automatic plan();
      for (int n = 0; n < count; n++) begin
        u_dsp.start_ns[n] = strobe_plan[n] - 27.0 * period_ns;
        u_dsp.vector[n] = n;
        u_sym_rx.vector[n] = n;
        u_sym_rx.mode[n] = COMPARE;
      end
      u_dsp.symbols = count;
      u_dsp.period_ns = period_ns * (1.0 + 0.0001 * (c - 1.5));
      u_dsp.phase_ns = period_ns * (0.4 + 0.15 * c);
      u_dsp.launch_ns = 1.0 + 0.7 * c;
      u_dsp.running = 1'b1;
      u_sym_rx.armed = 1'b1;
    endtask

    // Unread ring slots in the chip's ring store
`ifdef GATE_LEVEL
    // Rebuilt from the Q pins of the store's counter flops, whose instances keep the register names;
    // -1 stands for an unknown count
    function automatic int ring_backlog();
      logic [6:0] gray;
      logic [6:0] half_count;
      logic [5:0] read_count;
      gray = {dut.\u_core.u_ring_store.u_count_sync.q[6]$_DFF_PN0_ .Q,
              dut.\u_core.u_ring_store.u_count_sync.q[5]$_DFF_PN0_ .Q,
              dut.\u_core.u_ring_store.u_count_sync.q[4]$_DFF_PN0_ .Q,
              dut.\u_core.u_ring_store.u_count_sync.q[3]$_DFF_PN0_ .Q,
              dut.\u_core.u_ring_store.u_count_sync.q[2]$_DFF_PN0_ .Q,
              dut.\u_core.u_ring_store.u_count_sync.q[1]$_DFF_PN0_ .Q,
              dut.\u_core.u_ring_store.u_count_sync.q[0]$_DFF_PN0_ .Q};
      read_count = {dut.\u_core.u_ring_store.read_count_q[5]$_DFFE_PN0P_ .Q,
                    dut.\u_core.u_ring_store.read_count_q[4]$_DFFE_PN0P_ .Q,
                    dut.\u_core.u_ring_store.read_count_q[3]$_DFFE_PN0P_ .Q,
                    dut.\u_core.u_ring_store.read_count_q[2]$_DFFE_PN0P_ .Q,
                    dut.\u_core.u_ring_store.read_count_q[1]$_DFFE_PN0P_ .Q,
                    dut.\u_core.u_ring_store.read_count_q[0]$_DFFE_PN0P_ .Q};
      for (int i = 0; i < 7; i++) half_count[i] = ^(gray >> i);
      if ($isunknown({gray, read_count})) return -1;
      return int'(6'(half_count[6:1] - read_count));
    endfunction
`else
    function automatic int ring_backlog();
      return int'(6'(dut.u_core.u_ring_store.count - dut.u_core.u_ring_store.read_count_q));
    endfunction
`endif
  end

  // WATCHDOG
  initial begin
    forever begin
      #(20000.0);
      if ($realtime > deadline_ns) fail($sformatf("watchdog: no end by %0.0f ns in phase '%s'", deadline_ns, phase));
    end
  end

  task automatic cycles(int n);
    repeat (n) @(posedge clk[0]);
  endtask

  // STROBES AND CHECKS
  function automatic void check_rings(int n);
    int backlog [CHIPS];
    backlog[0] = g_chip[0].ring_backlog();
    backlog[1] = g_chip[1].ring_backlog();
    backlog[2] = g_chip[2].ring_backlog();
    backlog[3] = g_chip[3].ring_backlog();
    for (int c = 0; c < CHIPS; c++)
      assert (backlog[c] == 0)
        else fail($sformatf("chip %0d ring store holds %s at strobe %0d", c,
                            backlog[c] < 0 ? "an unknown count" : $sformatf("%0d slots", backlog[c]), n));
  endfunction

  // Largest backlog seen, to show that the store signal is live
  int most [CHIPS];

  initial begin
    most = '{0, 0, 0, 0};
    forever begin
      #(100.0);
      if (g_chip[0].ring_backlog() > most[0]) most[0] = g_chip[0].ring_backlog();
      if (g_chip[1].ring_backlog() > most[1]) most[1] = g_chip[1].ring_backlog();
      if (g_chip[2].ring_backlog() > most[2]) most[2] = g_chip[2].ring_backlog();
      if (g_chip[3].ring_backlog() > most[3]) most[3] = g_chip[3].ring_backlog();
    end
  end

  task automatic strobes();
    for (int n = 0; n < count; n++) begin
      #(strobe_plan[n] - $realtime);
      check_rings(n);
      strobe_q = 1'b1;
      g_chip[0].u_sym_rx.new_symbol(n);
      g_chip[1].u_sym_rx.new_symbol(n);
      g_chip[2].u_sym_rx.new_symbol(n);
      g_chip[3].u_sym_rx.new_symbol(n);
      #(3.0 * period_ns);
      strobe_q = 1'b0;
    end
    #(strobe_plan[count] - $realtime);
    check_rings(count);
  endtask

  // RUN
  task automatic run(string name, int stalled_chip, int stall_tone);
    real t0;
    case_name = name;
    need_file($sformatf("%s/%s/params.hex", cases, case_name), 8);
    $readmemh($sformatf("%s/%s/params.hex", cases, case_name), params);
    delay = params[0];
    vectors = params[1];
    count = vectors;
    if (delay < 3 || delay > 10 || vectors < 1 || vectors > 3 || params[6] != TONES + 2 * delay)
      fail($sformatf("params.hex of %s out of range", case_name));

    // +symbols=N runs only the first N symbols of the case
    if ($value$plusargs("symbols=%d", count) && (count < 1 || count > vectors))
      fail($sformatf("+symbols=%0d outside 1 to %0d", count, vectors));
    $display("NOTE %0d of %0d symbols", count, vectors);

    // rst_n rises and falls once, so that its assertion is an edge on every net behind
    // the pad even from a random start, and reaches the flops of clocks that do not run
    phase = "reset";
    rst_n_q = 1'b1;
    #(0.5);
    rst_n_q = 1'b0;
    cycles(8);
    #(0.3 * period_ns);
    rst_n_q = 1'b1;
    cycles(4);

    phase = "setup";
    g_chip[0].load();
    g_chip[1].load();
    g_chip[2].load();
    g_chip[3].load();
    fork
      g_chip[0].configure();
      g_chip[1].configure();
      g_chip[2].configure();
      g_chip[3].configure();
    join

    // A stall of one chip: its DSP pauses for 40 tones
    if (stalled_chip == 0) g_chip[0].u_dsp.add_hold(0, g_chip[0].u_dsp.unit_beat(0, stall_tone, 11), 40 * 12);
    if (stalled_chip == 1) g_chip[1].u_dsp.add_hold(0, g_chip[1].u_dsp.unit_beat(0, stall_tone, 11), 40 * 12);
    if (stalled_chip == 2) g_chip[2].u_dsp.add_hold(1, g_chip[2].u_dsp.unit_beat(1, stall_tone, 11), 40 * 12);
    if (stalled_chip == 3) g_chip[3].u_dsp.add_hold(1, g_chip[3].u_dsp.unit_beat(1, stall_tone, 11), 40 * 12);

    t0 = $realtime + 200.0 * period_ns + 0.37 * period_ns;
    for (int n = 0; n <= count; n++) strobe_plan[n] = t0 + real'(n) * STROBE_CYCLES * period_ns;
    g_chip[0].plan();
    g_chip[1].plan();
    g_chip[2].plan();
    g_chip[3].plan();
    deadline_ns = strobe_plan[count] + 5000.0 * period_ns;
    phase = "traffic";
    strobes();

    phase = "ending";
    for (int n = 0; n < count; n++) begin
      if (!g_chip[0].u_sym_rx.finished[n] || !g_chip[1].u_sym_rx.finished[n] ||
          !g_chip[2].u_sym_rx.finished[n] || !g_chip[3].u_sym_rx.finished[n])
        fail($sformatf("symbol %0d unfinished at the next strobe", n));
    end
    fork
      g_chip[0].status_expect(7'h00);
      g_chip[1].status_expect(7'h00);
      g_chip[2].status_expect(7'h00);
      g_chip[3].status_expect(7'h00);
    join
    $display("NOTE %0d output beats checked on chip 0", g_chip[0].u_sym_rx.beats_seen);
    $display("NOTE ring stores held at most %0d, %0d, %0d and %0d slots", most[0], most[1], most[2], most[3]);
    $display("BENCH PASS");
    $finish(0);
  endtask

  // Starts a little after time 0, once every block has set its variables
  initial begin
    #1.0;
    if (!$value$plusargs("test=%s", test)) test = "ring6";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    $display("NOTE test %s, clk period %0.3f ns", test, period_ns);
    case (test)
      "ring6": run("ring6", -1, 0);
      "ring3": run("ring3", 1, 700);
      "ring10": run("ring10", 2, 900);
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
