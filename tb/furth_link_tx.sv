// Sender of one link: a DSP or an upstream chip, clocked on its own.
`timescale 1ns/1ps

module furth_link_tx #(
  parameter int WIDTH = 24,
  parameter int MAX_BEATS = 4 * 1556 * 12,
  parameter int MAX_SYMBOLS = 16
) (
  output wire             link_clk,
  output logic [WIDTH-1:0] link_data,
  output logic             link_frame,
  input  int               gate_symbol,
  input  int               gate_units,
  output int               busy_symbol
);

  // SETTINGS FROM THE BENCH
  real period_ns;
  real phase_ns;
  real launch_ns;
  int units;
  int symbols;
  bit running;
  logic [WIDTH-1:0] beats [MAX_BEATS];

  // Per symbol: start, data, preamble length, and whether it is sent at all
  real start_ns [MAX_SYMBOLS];
  int vector [MAX_SYMBOLS];
  int preamble [MAX_SYMBOLS];
  bit silent [MAX_SYMBOLS];

  // Copies of the last unit sent after it
  int extra [MAX_SYMBOLS];

  // Pace of a ring upstream: unit k goes only once the chip has sent unit k-gate_slack
  bit gated [MAX_SYMBOLS];
  int gate_slack;

  // Holds after given beats and after every unit; a new symbol drops the old one if abandon
  int hold [longint];
  int unit_gap;
  bit abandon;

  // Beats lost from given beats on, with their clock edges
  int drop [longint];

  // STATE
  logic source_clk;
  logic launched;
  logic gate;
  int current;
  int next;
  int position;
  int hold_left;
  int idle_pulses;

  // A stray unit of ones, sent first, whose first two beats carry frame as a unit-0 mark does
  int stray_pulses;
  longint sent;
  real began_ns [MAX_SYMBOLS];

  assign link_clk = source_clk & gate;

  initial begin
    source_clk = 1'b0;
    launched = 1'b0;
    gate = 1'b0;
    link_data = '0;
    link_frame = 1'b0;
    period_ns = 11.428;
    phase_ns = 0.0;
    launch_ns = 2.0;
    units = 1536;
    symbols = 0;
    gate_slack = 0;
    unit_gap = 0;
    abandon = 1'b0;
    running = 1'b0;
    current = -1;
    next = 0;
    position = 0;
    hold_left = 0;
    idle_pulses = 0;
    stray_pulses = 0;
    sent = 0;
    busy_symbol = -1;
    for (int n = 0; n < MAX_SYMBOLS; n++) begin
      start_ns[n] = 0.0;
      vector[n] = 0;
      preamble[n] = 3;
      gated[n] = 1'b0;
      silent[n] = 1'b0;
      extra[n] = 0;
      began_ns[n] = 0.0;
    end
  end

  function automatic longint hold_key(int symbol, int beat);
    return (longint'(symbol) << 20) + longint'(beat);
  endfunction

  task automatic add_hold(int symbol, int beat, int cycles);
    hold[hold_key(symbol, beat)] = cycles;
  endtask

  task automatic add_drop(int symbol, int beat, int beats);
    drop[hold_key(symbol, beat)] = beats;
  endtask

  // Beat position of beat b of unit k in symbol n, counting the preamble
  function automatic int unit_beat(int symbol, int unit, int beat);
    return preamble[symbol] + 12 * unit + beat;
  endfunction

  function automatic bit gate_open(int unit);
    if (!gated[current]) return 1'b1;
    if (gate_symbol == current) return unit <= gate_units + gate_slack - 1;
    if (gate_symbol > current) return 1'b1;
    return unit <= gate_slack - 1;
  endfunction

  // Next beat, if one may go in this cycle
  function automatic bit pick(output logic [WIDTH-1:0] data, output logic frame);
    int unit;
    int beat;
    data = '0;
    frame = 1'b0;
    while (next < symbols && silent[next] && $realtime >= start_ns[next]) next = next + 1;
    if (next < symbols && $realtime >= start_ns[next] && (abandon || current < 0)) begin
      current = next;
      next = next + 1;
      position = 0;
      began_ns[current] = $realtime;
    end
    if (current < 0) return 1'b0;
    if (drop.exists(hold_key(current, position))) position = position + drop[hold_key(current, position)];

    if (position >= preamble[current]) begin
      unit = (position - preamble[current]) / 12;
      beat = (position - preamble[current]) % 12;
      if (beat == 0 && !gate_open(unit)) return 1'b0;
      data = beats[(vector[current] * units + (unit < units ? unit : units - 1)) * 12 + beat];
      frame = (beat == 0) || (unit == 0 && beat == 1);
      if (beat == 11) hold_left = unit_gap;
    end
    if (hold.exists(hold_key(current, position))) hold_left = hold[hold_key(current, position)];
    position = position + 1;
    if (position == preamble[current] + 12 * (units + extra[current])) current = -1;
    return 1'b1;
  endfunction

  // SOURCE CLOCK
  initial begin
    wait (running);
    #(phase_ns);
    forever begin
      #(period_ns / 2.0) source_clk = 1'b1;
      #(period_ns / 2.0) source_clk = 1'b0;
    end
  end

  // LAUNCH
  initial begin
    logic [WIDTH-1:0] data;
    logic frame;
    wait (running);
    forever begin
      @(posedge source_clk);
      launched = 1'b0;
      if (idle_pulses > 0) begin
        idle_pulses = idle_pulses - 1;
        launched = 1'b1;
        #(launch_ns);
        link_data = '0;
        link_frame = 1'b0;
      end else if (stray_pulses > 0) begin
        stray_pulses = stray_pulses - 1;
        launched = 1'b1;
        #(launch_ns);
        link_data = '1;
        link_frame = stray_pulses >= 10;
      end else if (hold_left > 0) begin
        hold_left = hold_left - 1;
      end else if (pick(data, frame)) begin
        launched = 1'b1;
        sent = sent + 1;
        #(launch_ns);
        link_data = data;
        link_frame = frame;
      end
      busy_symbol = current;
    end
  end

  // The forwarded edge comes one period after each launch
  always @(negedge source_clk) gate = launched;

endmodule
