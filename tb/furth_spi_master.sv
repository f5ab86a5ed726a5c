// SPI master in mode 0, most significant bit first.
`timescale 1ns/1ps

module furth_spi_master #(
  parameter string NAME = "spi"
) (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  real period_ns;
  real gap_ns;
  logic [15:0] words [64];
  bit owned;
  real last_edge_ns;

  // spi_cs_n rises once at the start: its rising edge resets the chip's shift logic
  initial begin
    sclk = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    period_ns = 50.0;
    gap_ns = 100.0;
    owned = 1'b0;
    last_edge_ns = 0.0;
    for (int i = 0; i < 64; i++) words[i] = '0;
    #(0.5);
    cs_n = 1'b1;
  end

  function automatic void fail(string text);
    $display("BENCH FAIL %s: %s at %0.3f ns", NAME, text, $realtime);
    $fatal(1, "%s check failed", NAME);
  endfunction

  // Only one sequence of transfers owns the bus at a time
  task automatic lock();
    while (owned) @(owned);
    owned = 1'b1;
  endtask

  task automatic unlock();
    owned = 1'b0;
  endtask

  // One transaction: MOSI changes a quarter period after each rising edge,
  // and MISO is taken just before the edge that follows its launch.
  // A transfer stopped after stop_bits bits leaves its last word partial.
  // Transfers run in one process, which the tasks below hand their requests to.
  bit request;
  bit request_read;
  logic [6:0] request_address;
  int request_count;
  int request_stop;

  initial begin
    request = 1'b0;
    forever begin
      wait (request);
      shift();
      request = 1'b0;
    end
  end

  task automatic shift();
    int bits;
    int total;
    logic [7:0] command;
    logic in_bit;
    command = {request_read, request_address};
    total = request_read ? 16 + 16 * request_count : 8 + 16 * request_count;
    bits = (request_stop >= 0 && request_stop < total) ? request_stop : total;

    cs_n = 1'b0;
    mosi = command[7];
    #(0.75 * period_ns);
    for (int i = 0; i < bits; i++) begin
      sclk = 1'b1;
      last_edge_ns = $realtime;
      #(0.25 * period_ns);
      if (i + 1 < total) begin
        if (i + 1 < 8) mosi = command[7 - (i + 1)];
        else if (request_read) mosi = 1'b0;
        else mosi = words[(i + 1 - 8) / 16][15 - ((i + 1 - 8) % 16)];
      end
      #(0.25 * period_ns);
      sclk = 1'b0;
      #(0.4 * period_ns);
      in_bit = miso;
      if (request_read && i + 1 >= 8 && i + 1 < 16 && in_bit !== 1'b0)
        fail($sformatf("MISO %b in dummy bit %0d of a read of 0x%02h", in_bit, i + 1 - 8, request_address));
      if (request_read && i + 1 >= 16 && i + 1 < total) begin
        if (in_bit !== 1'b0 && in_bit !== 1'b1)
          fail($sformatf("MISO %b in a read of 0x%02h", in_bit, request_address));
        words[(i + 1 - 16) / 16][15 - ((i + 1 - 16) % 16)] = in_bit;
      end
      #(0.1 * period_ns);
    end
    #(0.25 * period_ns);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(gap_ns);
  endtask

  task automatic transfer(input bit read, input logic [6:0] address, input int count, input int stop_bits);
    request_read = read;
    request_address = address;
    request_count = count;
    request_stop = stop_bits;
    request = 1'b1;
    wait (!request);
  endtask

  // Clock edges with spi_cs_n high, which the shift logic must ignore
  task automatic idle_clocks(input int count);
    repeat (count) begin
      #(0.5 * period_ns) sclk = 1'b1;
      #(0.5 * period_ns) sclk = 1'b0;
    end
  endtask

  task automatic write(input logic [6:0] address, input int count);
    transfer(1'b0, address, count, -1);
  endtask

  task automatic read(input logic [6:0] address, input int count);
    transfer(1'b1, address, count, -1);
  endtask

endmodule
