// Receiver and checker of one outgoing link of the chip.
`timescale 1ns/1ps

module furth_link_rx #(
  parameter int WIDTH = 24,
  parameter int MAX_BEATS = 4 * 1556 * 12,
  parameter int MAX_SYMBOLS = 16,
  parameter string NAME = "ring_out",
  parameter string UNIT = "slot"
) (
  input  wire             link_clk,
  input  wire [WIDTH-1:0] link_data,
  input  wire             link_frame,
  input  wire             core_clk,
  output int              current,
  output int              units_done
);

  localparam int SKIP = 0;
  localparam int COMPARE = 1;
  localparam int SILENT = 2;

  localparam int WAIT_MARK = 0;
  localparam int IN_UNITS = 1;
  localparam int FINISHED = 2;

  // SETTINGS FROM THE BENCH
  real period_ns;
  int units;
  bit armed;
  logic [WIDTH-1:0] expected [MAX_BEATS];
  int mode [MAX_SYMBOLS];
  int vector [MAX_SYMBOLS];

  // RESULTS
  bit finished [MAX_SYMBOLS];
  real strobe_ns [MAX_SYMBOLS];
  real start_ns [MAX_SYMBOLS];
  real first_ns [MAX_SYMBOLS];
  real last_ns [MAX_SYMBOLS];
  int min_spacing;
  longint beats_seen;

  // Beats from beat 0 of unit 0 on, each one period after the one before
  int steady [MAX_SYMBOLS];

  // STATE
  logic [WIDTH-1:0] sampled_data;
  logic sampled_frame;
  int state;
  int unit;
  int beat;
  int preamble_beats;
  int since_strobe;
  int since_mark;
  bit tolerate;
  bit pending;
  logic [WIDTH-1:0] pending_data;
  real pending_ns;
  real unit_start_ns;
  real beat_ns;

  initial begin
    period_ns = 11.428;
    units = 1536;
    armed = 1'b0;
    current = -1;
    units_done = 0;
    min_spacing = 1 << 30;
    beats_seen = 0;
    state = FINISHED;
    unit = 0;
    beat = 0;
    preamble_beats = 0;
    since_strobe = 0;
    since_mark = 0;
    tolerate = 1'b0;
    pending = 1'b0;
    pending_data = '0;
    pending_ns = 0.0;
    unit_start_ns = 0.0;
    beat_ns = 0.0;
    sampled_data = '0;
    sampled_frame = 1'b0;
    for (int n = 0; n < MAX_SYMBOLS; n++) begin
      mode[n] = SKIP;
      vector[n] = 0;
      finished[n] = 1'b0;
      strobe_ns[n] = 0.0;
      start_ns[n] = 0.0;
      first_ns[n] = 0.0;
      last_ns[n] = 0.0;
      steady[n] = 0;
    end
  end

  function automatic void fail(string text);
    $display("BENCH FAIL %s: %s at %0.3f ns", NAME, text, $realtime);
    $fatal(1, "%s check failed", NAME);
  endfunction

  // A symbol that was being compared must be complete here
  function automatic void check_complete(string why);
    if (current >= 0 && mode[current] == COMPARE && !finished[current]) begin
      if (state == WAIT_MARK)
        fail($sformatf("symbol %0d never started (%s)", current, why));
      else
        fail($sformatf("symbol %0d incomplete at %s %0d beat %0d (%s)", current, UNIT, unit, beat, why));
    end
  endfunction

  function automatic void new_symbol(int symbol);
    check_complete($sformatf("strobe of symbol %0d", symbol));
    tolerate = current >= 0 && mode[current] != COMPARE;
    current = symbol;
    strobe_ns[symbol] = $realtime;
    state = WAIT_MARK;
    unit = 0;
    beat = 0;
    units_done = 0;
    preamble_beats = 0;
    since_strobe = 0;
    since_mark = 0;
    pending = 1'b0;
  endfunction

  // The chip must stay quiet from here on, for example once its core is held in reset
  function automatic void go_silent();
    if (current >= 0) mode[current] = SILENT;
  endfunction

  function automatic void check_beat(logic [WIDTH-1:0] data, logic frame, real at_ns);
    logic [WIDTH-1:0] want;
    logic want_frame;
    want = expected[(vector[current] * units + unit) * 12 + beat];
    want_frame = (beat == 0) || (unit == 0 && beat == 1);
    if (data !== want || frame !== want_frame)
      fail($sformatf("symbol %0d (vector symbol %0d) %s %0d beat %0d: got %h frame %b, expected %h frame %b",
                     current, vector[current], UNIT, unit, beat, data, frame, want, want_frame));
    if (unit == 0 && beat == 0)
      steady[current] = 1;
    else if (steady[current] == 12 * unit + beat && int'((at_ns - beat_ns) / period_ns) == 1)
      steady[current] = steady[current] + 1;
    beat_ns = at_ns;
    if (beat == 0) begin
      if (unit > 0 && int'((at_ns - unit_start_ns) / period_ns + 0.5) < min_spacing)
        min_spacing = int'((at_ns - unit_start_ns) / period_ns + 0.5);
      unit_start_ns = at_ns;
    end
    if (beat == 11) begin
      units_done = unit + 1;
      if (unit == units - 1) begin
        state = FINISHED;
        finished[current] = 1'b1;
        last_ns[current] = at_ns;
        return;
      end
      unit = unit + 1;
      beat = 0;
    end else begin
      beat = beat + 1;
    end
  endfunction

  function automatic void take(logic [WIDTH-1:0] data, logic frame);
    beats_seen = beats_seen + 1;
    if (current < 0) fail("beat before the first strobe");
    since_strobe = since_strobe + 1;
    if (since_strobe == 1) start_ns[current] = $realtime;

    case (mode[current])
      SILENT: fail($sformatf("beat while symbol %0d must be silent", current));

      // Loose deframing: only the progress is kept, for the upstream's pace
      SKIP: begin
        if (frame && pending) since_mark = 2;
        else since_mark = since_mark + 1;
        pending = frame;
        units_done = since_mark / 12;
      end

      default: begin
        case (state)
          WAIT_MARK: begin
            if (!pending) begin
              if (!frame) begin
                if (data === '0) preamble_beats = preamble_beats + 1;
                else if (tolerate) preamble_beats = 0;
                else fail($sformatf("beat %h before the preamble of symbol %0d", data, current));
              end else if (preamble_beats >= 3 && (tolerate || (preamble_beats == 3 && since_strobe == 4))) begin
                pending = 1'b1;
                pending_data = data;
                pending_ns = $realtime;
              end else if (tolerate) begin
                preamble_beats = 0;
              end else begin
                fail($sformatf("frame after %0d preamble beats (%0d beats since the strobe) in symbol %0d",
                               preamble_beats, since_strobe - 1, current));
              end
            end else if (frame) begin
              pending = 1'b0;
              state = IN_UNITS;
              first_ns[current] = pending_ns;
              unit_start_ns = pending_ns;
              check_beat(pending_data, 1'b1, pending_ns);
              check_beat(data, frame, $realtime);
            end else if (tolerate) begin
              pending = 1'b0;
              preamble_beats = 0;
            end else begin
              fail($sformatf("no %s-0 mark after the preamble of symbol %0d", UNIT, current));
            end
          end
          IN_UNITS: check_beat(data, frame, $realtime);
          default: fail($sformatf("beat %h frame %b after the end of symbol %0d", data, frame, current));
        endcase
      end
    endcase
  endfunction

  // The chip launches on the rising edge of its clock, so the beat that a
  // forwarded edge captures is stable at the falling edge before it.
  always @(negedge core_clk) begin
    sampled_data = link_data;
    sampled_frame = link_frame;
  end

  always @(posedge link_clk) if (armed) take(sampled_data, sampled_frame);

endmodule
