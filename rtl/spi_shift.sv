// SPI slave shift logic in the spi_sclk domain with the request side of the handshake.
module spi_shift (
  input  logic        spi_sclk,
  input  logic        transfer_rst_n,   // held low while spi_cs_n is high
  input  logic        handshake_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_addr,
  output logic [15:0] request_data,
  input  logic        request_done,     // synchronized to spi_sclk
  input  logic [15:0] read_data
);

  logic [3:0]  bit_count;
  logic        command_done;
  logic        transfer_read;
  logic [6:0]  word_addr;
  logic [14:0] shift_in;
  logic [15:0] shift_out;
  logic [7:0]  command;
  logic        command_end;
  logic        write_end;
  logic        read_boundary;
  logic        read_ready;

  // PHASES
  assign command = {shift_in[6:0], spi_mosi};
  assign command_end = !command_done && (bit_count == 4'd7);
  assign write_end = command_done && !transfer_read && (bit_count == 4'd7);
  assign read_boundary = command_done && transfer_read && (bit_count == 4'd15);
  assign read_ready = (request_done == request_toggle);

  // RECEIVE
  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= 4'd0;
      command_done <= 1'b0;
      transfer_read <= 1'b0;
      word_addr <= 7'd0;
      shift_in <= 15'd0;
    end else begin
      bit_count <= bit_count + 4'd1;
      shift_in <= {shift_in[13:0], spi_mosi};
      if (command_end) begin
        // A read requests its first word with the command, so its running address starts one ahead.
        command_done <= 1'b1;
        transfer_read <= command[7];
        word_addr <= command[6:0] + 7'(command[7]);
      end else if (write_end || read_boundary) begin
        word_addr <= word_addr + 7'd1;
      end
    end
  end

  // TRANSMIT
  // The master samples on the rising edge, so each bit launches one full period ahead of it.
  always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      shift_out <= 16'd0;
    end else if (read_boundary && read_ready) begin
      shift_out <= read_data;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // REQUESTS TO CLK
  // The toggle survives spi_cs_n, because a reset toggle would look like a new request on the clk side.
  always_ff @(posedge spi_sclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
    end else if (write_end || read_boundary || (command_end && command[7])) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge spi_sclk) begin
    if (command_end && command[7]) begin
      request_write <= 1'b0;
      request_addr <= command[6:0];
    end else if (read_boundary) begin
      request_write <= 1'b0;
      request_addr <= word_addr;
    end else if (write_end) begin
      request_write <= 1'b1;
      request_addr <= word_addr;
      request_data <= {shift_in, spi_mosi};
    end
  end

endmodule
