diff --git a/rtl/furth_chip.sv b/rtl/furth_chip.sv
index 1760464..e266548 100644
--- a/rtl/furth_chip.sv
+++ b/rtl/furth_chip.sv
@@ -51,7 +51,6 @@ module furth_chip #(
   logic [9:0]  core_sym_out_data;
   logic        core_sym_out_frame;
   logic        core_spi_miso;
-  logic        core_spi_miso_en;
 
   // PAD SIDE OF THE INPUTS
   // Inputs reach their pads through nets of their own. The pad pin is inout, and simulators reject an input port that it could drive.
@@ -113,8 +112,7 @@ module furth_chip #(
     .spi_sclk       (core_spi_sclk),
     .spi_cs_n       (core_spi_cs_n),
     .spi_mosi       (core_spi_mosi),
-    .spi_miso       (core_spi_miso),
-    .spi_miso_en    (core_spi_miso_en)
+    .spi_miso       (core_spi_miso)
   );
 
   // INPUT PADS
@@ -212,7 +210,7 @@ module furth_chip #(
   (* keep *) sg13g2_IOPadOut16mA u_pad_sym_out_frame (.pad (sym_out_frame), .c2p (core_sym_out_frame));
 
   // SPI DATA OUT
-  (* keep *) sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (core_spi_miso), .c2p_en (core_spi_miso_en));
+  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (core_spi_miso));
 
   // SUPPLY PADS
   (* keep *) sg13g2_IOPadVdd u_pad_west_vdd0 ();
diff --git a/rtl/furth_core.sv b/rtl/furth_core.sv
index 8b2cdeb..15d6d3b 100644
--- a/rtl/furth_core.sv
+++ b/rtl/furth_core.sv
@@ -24,8 +24,7 @@ module furth_core #(
   input  logic        spi_sclk,
   input  logic        spi_cs_n,
   input  logic        spi_mosi,
-  output logic        spi_miso,
-  output logic        spi_miso_en
+  output logic        spi_miso
 );
 
   // Clocks and resets
@@ -163,7 +162,6 @@ module furth_core #(
     .spi_cs_n          (spi_cs_n),
     .spi_mosi          (spi_mosi),
     .spi_miso          (spi_miso),
-    .spi_miso_en       (spi_miso_en),
     .cfg_ring_pos      (),
     .cfg_delay         (cfg_delay),
     .reset_core        (reset_core),
diff --git a/rtl/spi_port.sv b/rtl/spi_port.sv
index 8a0adf0..aedb450 100644
--- a/rtl/spi_port.sv
+++ b/rtl/spi_port.sv
@@ -7,7 +7,6 @@ module spi_port (
   input  logic        spi_cs_n,
   input  logic        spi_mosi,
   output logic        spi_miso,
-  output logic        spi_miso_en,
   output logic [1:0]  cfg_ring_pos,
   output logic [3:0]  cfg_delay,
   output logic        reset_core,
@@ -44,7 +43,6 @@ module spi_port (
   // In scan only the core reset reaches the shift logic, so spi_cs_n cannot disturb the chains.
   // Written as a gate pair rather than a choice, so a static test_mode leaves no glitch on the reset.
   assign transfer_rst_n = core_rst_n && (test_mode || !spi_cs_n);
-  assign spi_miso_en = !spi_cs_n;
 
   // SPI_SCLK DOMAIN
   spi_shift u_shift (
