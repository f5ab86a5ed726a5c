// Furth-VP chip top with the core and its pad ring.
module furth_chip #(
  parameter int LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         symbol_start,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out,
  input  wire         ring_in_clk,
  input  wire  [23:0] ring_in_data,
  input  wire         ring_in_frame,
  output wire         ring_out_clk,
  output wire  [23:0] ring_out_data,
  output wire         ring_out_frame,
  input  wire         sym_in_clk,
  input  wire  [7:0]  sym_in_data,
  input  wire         sym_in_frame,
  output wire         sym_out_clk,
  output wire  [9:0]  sym_out_data,
  output wire         sym_out_frame
);

  // CORE SIDE OF THE PADS
  logic        core_clk;
  logic        core_rst_n;
  logic        core_symbol_start;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  core_scan_in;
  logic [3:0]  core_scan_out;
  logic        core_ring_in_clk;
  logic [23:0] core_ring_in_data;
  logic        core_ring_in_frame;
  logic        core_ring_out_clk;
  logic        shaped_ring_out_clk;
  logic [23:0] core_ring_out_data;
  logic        core_ring_out_frame;
  logic        core_sym_in_clk;
  logic [7:0]  core_sym_in_data;
  logic        core_sym_in_frame;
  logic        core_sym_out_clk;
  logic [9:0]  core_sym_out_data;
  logic        core_sym_out_frame;
  logic        core_spi_miso;

  // PAD SIDE OF THE INPUTS
  // Inputs reach their pads through nets of their own. The pad pin is inout, and simulators reject an input port that it could drive.
  wire         pad_clk;
  wire         pad_rst_n;
  wire         pad_symbol_start;
  wire         pad_spi_sclk;
  wire         pad_spi_cs_n;
  wire         pad_spi_mosi;
  wire         pad_test_mode;
  wire         pad_scan_en;
  wire  [3:0]  pad_scan_in;
  wire         pad_ring_in_clk;
  wire  [23:0] pad_ring_in_data;
  wire         pad_ring_in_frame;
  wire         pad_sym_in_clk;
  wire  [7:0]  pad_sym_in_data;
  wire         pad_sym_in_frame;

  assign pad_clk = clk;
  assign pad_rst_n = rst_n;
  assign pad_symbol_start = symbol_start;
  assign pad_spi_sclk = spi_sclk;
  assign pad_spi_cs_n = spi_cs_n;
  assign pad_spi_mosi = spi_mosi;
  assign pad_test_mode = test_mode;
  assign pad_scan_en = scan_en;
  assign pad_scan_in = scan_in;
  assign pad_ring_in_clk = ring_in_clk;
  assign pad_ring_in_data = ring_in_data;
  assign pad_ring_in_frame = ring_in_frame;
  assign pad_sym_in_clk = sym_in_clk;
  assign pad_sym_in_data = sym_in_data;
  assign pad_sym_in_frame = sym_in_frame;

  // CORE
  furth_core #(
    .LANES (LANES)
  ) u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .symbol_start   (core_symbol_start),
    .test_mode      (core_test_mode),
    .scan_en        (core_scan_en),
    .scan_in        (core_scan_in),
    .scan_out       (core_scan_out),
    .ring_in_clk    (core_ring_in_clk),
    .ring_in_data   (core_ring_in_data),
    .ring_in_frame  (core_ring_in_frame),
    .ring_out_clk   (core_ring_out_clk),
    .ring_out_data  (core_ring_out_data),
    .ring_out_frame (core_ring_out_frame),
    .sym_in_clk     (core_sym_in_clk),
    .sym_in_data    (core_sym_in_data),
    .sym_in_frame   (core_sym_in_frame),
    .sym_out_clk    (core_sym_out_clk),
    .sym_out_data   (core_sym_out_data),
    .sym_out_frame  (core_sym_out_frame),
    .spi_sclk       (core_spi_sclk),
    .spi_cs_n       (core_spi_cs_n),
    .spi_mosi       (core_spi_mosi),
    .spi_miso       (core_spi_miso)
  );

  // INPUT PADS
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad (pad_clk), .p2c (core_clk));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad (pad_rst_n), .p2c (core_rst_n));
  (* keep *) sg13g2_IOPadIn u_pad_symbol_start (.pad (pad_symbol_start), .p2c (core_symbol_start));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad (pad_spi_sclk), .p2c (core_spi_sclk));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad (pad_spi_cs_n), .p2c (core_spi_cs_n));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad (pad_spi_mosi), .p2c (core_spi_mosi));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad (pad_test_mode), .p2c (core_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad (pad_scan_en), .p2c (core_scan_en));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad (pad_scan_in[0]), .p2c (core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad (pad_scan_in[1]), .p2c (core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad (pad_scan_in[2]), .p2c (core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad (pad_scan_in[3]), .p2c (core_scan_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_clk (.pad (pad_ring_in_clk), .p2c (core_ring_in_clk));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_0 (.pad (pad_ring_in_data[0]), .p2c (core_ring_in_data[0]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_1 (.pad (pad_ring_in_data[1]), .p2c (core_ring_in_data[1]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_2 (.pad (pad_ring_in_data[2]), .p2c (core_ring_in_data[2]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_3 (.pad (pad_ring_in_data[3]), .p2c (core_ring_in_data[3]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_4 (.pad (pad_ring_in_data[4]), .p2c (core_ring_in_data[4]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_5 (.pad (pad_ring_in_data[5]), .p2c (core_ring_in_data[5]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_6 (.pad (pad_ring_in_data[6]), .p2c (core_ring_in_data[6]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_7 (.pad (pad_ring_in_data[7]), .p2c (core_ring_in_data[7]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_8 (.pad (pad_ring_in_data[8]), .p2c (core_ring_in_data[8]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_9 (.pad (pad_ring_in_data[9]), .p2c (core_ring_in_data[9]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_10 (.pad (pad_ring_in_data[10]), .p2c (core_ring_in_data[10]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_11 (.pad (pad_ring_in_data[11]), .p2c (core_ring_in_data[11]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_12 (.pad (pad_ring_in_data[12]), .p2c (core_ring_in_data[12]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_13 (.pad (pad_ring_in_data[13]), .p2c (core_ring_in_data[13]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_14 (.pad (pad_ring_in_data[14]), .p2c (core_ring_in_data[14]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_15 (.pad (pad_ring_in_data[15]), .p2c (core_ring_in_data[15]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_16 (.pad (pad_ring_in_data[16]), .p2c (core_ring_in_data[16]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_17 (.pad (pad_ring_in_data[17]), .p2c (core_ring_in_data[17]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_18 (.pad (pad_ring_in_data[18]), .p2c (core_ring_in_data[18]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_19 (.pad (pad_ring_in_data[19]), .p2c (core_ring_in_data[19]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_20 (.pad (pad_ring_in_data[20]), .p2c (core_ring_in_data[20]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_21 (.pad (pad_ring_in_data[21]), .p2c (core_ring_in_data[21]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_22 (.pad (pad_ring_in_data[22]), .p2c (core_ring_in_data[22]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_data_23 (.pad (pad_ring_in_data[23]), .p2c (core_ring_in_data[23]));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in_frame (.pad (pad_ring_in_frame), .p2c (core_ring_in_frame));
  (* keep *) sg13g2_IOPadIn u_pad_sym_in_clk (.pad (pad_sym_in_clk), .p2c (core_sym_in_clk));
  (* keep *) sg13g2_IOPadIn u_pad_sym_in_data_0 (.pad (pad_sym_in_data[0]), .p2c (core_sym_in_data[0]));
  (* keep *) sg13g2_IOPadIn u_pad_sym_in_data_1 (.pad (pad_sym_in_data[1]), .p2c (core_sym_in_data[1]));
  (* keep *) sg13g2_IOPadIn u_pad_sym_in_data_2 (.pad (pad_sym_in_data[2]), .p2c (core_sym_in_data[2]));
  (* keep *) sg13g2_IOPadIn u_pad_sym_in_data_3 (.pad (pad_sym_in_data[3]), .p2c (core_sym_in_data[3]));
  (* keep *) sg13g2_IOPadIn u_pad_sym_in_data_4 (.pad (pad_sym_in_data[4]), .p2c (core_sym_in_data[4]));
  (* keep *) sg13g2_IOPadIn u_pad_sym_in_data_5 (.pad (pad_sym_in_data[5]), .p2c (core_sym_in_data[5]));
  (* keep *) sg13g2_IOPadIn u_pad_sym_in_data_6 (.pad (pad_sym_in_data[6]), .p2c (core_sym_in_data[6]));
  (* keep *) sg13g2_IOPadIn u_pad_sym_in_data_7 (.pad (pad_sym_in_data[7]), .p2c (core_sym_in_data[7]));
  (* keep *) sg13g2_IOPadIn u_pad_sym_in_frame (.pad (pad_sym_in_frame), .p2c (core_sym_in_frame));

  // FORWARDED RING CLOCK
  // Its high time is cut at the sender, because the receiving pad stretches
  // it by its slow falling delay (specification, Clock's low half).
  furth_clock_shape #(.PAIRS(3)) u_ring_out_shape (
    .clk     (core_ring_out_clk),
    .clk_out (shaped_ring_out_clk)
  );

  // OUTPUT PADS
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad (scan_out[0]), .c2p (core_scan_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad (scan_out[1]), .c2p (core_scan_out[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad (scan_out[2]), .c2p (core_scan_out[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad (scan_out[3]), .c2p (core_scan_out[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_clk (.pad (ring_out_clk), .c2p (shaped_ring_out_clk));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_0 (.pad (ring_out_data[0]), .c2p (core_ring_out_data[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_1 (.pad (ring_out_data[1]), .c2p (core_ring_out_data[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_2 (.pad (ring_out_data[2]), .c2p (core_ring_out_data[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_3 (.pad (ring_out_data[3]), .c2p (core_ring_out_data[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_4 (.pad (ring_out_data[4]), .c2p (core_ring_out_data[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_5 (.pad (ring_out_data[5]), .c2p (core_ring_out_data[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_6 (.pad (ring_out_data[6]), .c2p (core_ring_out_data[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_7 (.pad (ring_out_data[7]), .c2p (core_ring_out_data[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_8 (.pad (ring_out_data[8]), .c2p (core_ring_out_data[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_9 (.pad (ring_out_data[9]), .c2p (core_ring_out_data[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_10 (.pad (ring_out_data[10]), .c2p (core_ring_out_data[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_11 (.pad (ring_out_data[11]), .c2p (core_ring_out_data[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_12 (.pad (ring_out_data[12]), .c2p (core_ring_out_data[12]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_13 (.pad (ring_out_data[13]), .c2p (core_ring_out_data[13]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_14 (.pad (ring_out_data[14]), .c2p (core_ring_out_data[14]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_15 (.pad (ring_out_data[15]), .c2p (core_ring_out_data[15]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_16 (.pad (ring_out_data[16]), .c2p (core_ring_out_data[16]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_17 (.pad (ring_out_data[17]), .c2p (core_ring_out_data[17]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_18 (.pad (ring_out_data[18]), .c2p (core_ring_out_data[18]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_19 (.pad (ring_out_data[19]), .c2p (core_ring_out_data[19]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_20 (.pad (ring_out_data[20]), .c2p (core_ring_out_data[20]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_21 (.pad (ring_out_data[21]), .c2p (core_ring_out_data[21]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_22 (.pad (ring_out_data[22]), .c2p (core_ring_out_data[22]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_data_23 (.pad (ring_out_data[23]), .c2p (core_ring_out_data[23]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out_frame (.pad (ring_out_frame), .c2p (core_ring_out_frame));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_clk (.pad (sym_out_clk), .c2p (core_sym_out_clk));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_data_0 (.pad (sym_out_data[0]), .c2p (core_sym_out_data[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_data_1 (.pad (sym_out_data[1]), .c2p (core_sym_out_data[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_data_2 (.pad (sym_out_data[2]), .c2p (core_sym_out_data[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_data_3 (.pad (sym_out_data[3]), .c2p (core_sym_out_data[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_data_4 (.pad (sym_out_data[4]), .c2p (core_sym_out_data[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_data_5 (.pad (sym_out_data[5]), .c2p (core_sym_out_data[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_data_6 (.pad (sym_out_data[6]), .c2p (core_sym_out_data[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_data_7 (.pad (sym_out_data[7]), .c2p (core_sym_out_data[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_data_8 (.pad (sym_out_data[8]), .c2p (core_sym_out_data[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_data_9 (.pad (sym_out_data[9]), .c2p (core_sym_out_data[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_frame (.pad (sym_out_frame), .c2p (core_sym_out_frame));

  // SPI DATA OUT
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (core_spi_miso));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss5 ();

endmodule
