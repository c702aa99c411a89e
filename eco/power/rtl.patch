diff -ruN a/rtl/smc_ram_64x256.sv b/rtl/smc_ram_64x256.sv
--- a/rtl/smc_ram_64x256.sv	2026-12-22 21:00:33.317981338 +0000
+++ b/rtl/smc_ram_64x256.sv	2026-12-22 21:00:33.329334595 +0000
@@ -1,6 +1,7 @@
-// Single-port 64 x 256 SRAM wrapper around the kit macro.
+// Single-port 64 x 256 SRAM wrapper around the kit macro, its clock gated by the enable.
 module smc_ram_64x256 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [5:0]   address,
@@ -8,8 +9,19 @@
   output logic [255:0] read_data
 );
 
-  fakeram7_64x256 u_macro (
+  // MACRO CLOCK
+  // The macro draws its clock power on every edge, enabled or not
+  logic macro_clk;
+
+  smc_clock_gate u_gate (
     .clk(clk),
+    .enable(enable),
+    .scan_en(scan_en),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram7_64x256 u_macro (
+    .clk(macro_clk),
     .ce_in(enable),
     .we_in(write),
     .addr_in(address),
diff -ruN a/rtl/smc_regfile_128x64.sv b/rtl/smc_regfile_128x64.sv
--- a/rtl/smc_regfile_128x64.sv	2026-12-22 21:00:33.318028787 +0000
+++ b/rtl/smc_regfile_128x64.sv	2026-12-22 21:00:33.329379629 +0000
@@ -1,6 +1,7 @@
-// Two-port 128 x 64 register-file wrapper; both ports on one clock.
+// Two-port 128 x 64 register-file wrapper; both ports on one clock, each gated by its enable.
 module smc_regfile_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -9,9 +10,28 @@
   input  logic [63:0] write_data
 );
 
+  // PORT CLOCKS
+  // The macro draws its clock power on every edge of each port clock, enabled or not
+  logic read_clk;
+  logic write_clk;
+
+  smc_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(read_enable),
+    .scan_en(scan_en),
+    .gated_clk(read_clk)
+  );
+
+  smc_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(write_enable),
+    .scan_en(scan_en),
+    .gated_clk(write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk(clk),
-    .wclk(clk),
+    .rclk(read_clk),
+    .wclk(write_clk),
     .ren_in(read_enable),
     .raddr_in(read_address),
     .rdata_out(read_data),
diff -ruN a/rtl/smc_ret_reorder_buffer.sv b/rtl/smc_ret_reorder_buffer.sv
--- a/rtl/smc_ret_reorder_buffer.sv	2026-12-22 21:00:33.318354618 +0000
+++ b/rtl/smc_ret_reorder_buffer.sv	2026-12-22 21:00:33.329768229 +0000
@@ -1,6 +1,7 @@
 // Reorder buffer: response data of 256 tags in two register files banked by tag bit 0.
 module smc_ret_reorder_buffer (
   input  logic        clk_core,
+  input  logic        scan_en,
 
   // ARRIVAL WRITES
   input  logic        even_write,
@@ -22,6 +23,7 @@
 
   smc_regfile_128x64 u_even (
     .clk(clk_core),
+    .scan_en(scan_en),
     .read_enable(read_enable & !read_tag[0]),
     .read_address(read_tag[7:1]),
     .read_data(even_macro_data),
@@ -32,6 +34,7 @@
 
   smc_regfile_128x64 u_odd (
     .clk(clk_core),
+    .scan_en(scan_en),
     .read_enable(read_enable & read_tag[0]),
     .read_address(read_tag[7:1]),
     .read_data(odd_macro_data),
diff -ruN a/rtl/smc_ret_tag_store.sv b/rtl/smc_ret_tag_store.sv
--- a/rtl/smc_ret_tag_store.sv	2026-12-22 21:00:33.318500622 +0000
+++ b/rtl/smc_ret_tag_store.sv	2026-12-22 21:00:33.329873065 +0000
@@ -1,6 +1,7 @@
 // Tag store: the 128-bit record of 256 tags in four register files, bank by tag bit 0 and half by bit position.
 module smc_ret_tag_store (
   input  logic         clk_core,
+  input  logic         scan_en,
   input  logic         rst_core_n,
   input  logic         core_flush,
 
@@ -38,6 +39,7 @@
 
   smc_regfile_128x64 u_even_low (
     .clk(clk_core),
+    .scan_en(scan_en),
     .read_enable(read_enable & !read_tag[0]),
     .read_address(read_tag[7:1]),
     .read_data(even_low),
@@ -48,6 +50,7 @@
 
   smc_regfile_128x64 u_even_high (
     .clk(clk_core),
+    .scan_en(scan_en),
     .read_enable(read_enable & !read_tag[0]),
     .read_address(read_tag[7:1]),
     .read_data(even_high),
@@ -58,6 +61,7 @@
 
   smc_regfile_128x64 u_odd_low (
     .clk(clk_core),
+    .scan_en(scan_en),
     .read_enable(read_enable & read_tag[0]),
     .read_address(read_tag[7:1]),
     .read_data(odd_low),
@@ -68,6 +72,7 @@
 
   smc_regfile_128x64 u_odd_high (
     .clk(clk_core),
+    .scan_en(scan_en),
     .read_enable(read_enable & read_tag[0]),
     .read_address(read_tag[7:1]),
     .read_data(odd_high),
diff -ruN a/rtl/smc_rx_path.sv b/rtl/smc_rx_path.sv
--- a/rtl/smc_rx_path.sv	2026-12-22 21:00:33.318755640 +0000
+++ b/rtl/smc_rx_path.sv	2026-12-22 21:00:33.330061569 +0000
@@ -184,6 +184,7 @@
 
   smc_ret_reorder_buffer u_reorder_buffer (
     .clk_core(clk_core),
+    .scan_en(scan_en),
     .even_write(even_write),
     .even_address(even_address),
     .even_data(even_data),
@@ -198,6 +199,7 @@
 
   smc_ret_tag_store u_tag_store (
     .clk_core(clk_core),
+    .scan_en(scan_en),
     .rst_core_n(rst_core_n),
     .core_flush(core_flush),
     .ts_wr_en(ts_wr_en),
diff -ruN a/rtl/smc_top_replay.sv b/rtl/smc_top_replay.sv
--- a/rtl/smc_top_replay.sv	2026-12-22 21:00:33.319194894 +0000
+++ b/rtl/smc_top_replay.sv	2026-12-22 21:00:33.330638401 +0000
@@ -1,6 +1,7 @@
 // Acknowledgement tracking, go-back-N replay control and the 64-frame replay buffer.
 module smc_top_replay (
   input  logic         clk_core,
+  input  logic         scan_en,
   input  logic         rst_core_n,
   input  logic         core_flush,
 
@@ -147,6 +148,7 @@
 
   smc_ram_64x256 u_buffer_low (
     .clk(clk_core),
+    .scan_en(scan_en),
     .enable(ram_enable),
     .write(frame_new),
     .address(ram_address),
@@ -156,6 +158,7 @@
 
   smc_ram_64x256 u_buffer_high (
     .clk(clk_core),
+    .scan_en(scan_en),
     .enable(ram_enable),
     .write(frame_new),
     .address(ram_address),
diff -ruN a/rtl/smc_top_tx_path.sv b/rtl/smc_top_tx_path.sv
--- a/rtl/smc_top_tx_path.sv	2026-12-22 21:00:33.319343243 +0000
+++ b/rtl/smc_top_tx_path.sv	2026-12-22 21:00:33.330791027 +0000
@@ -197,6 +197,7 @@
 
   smc_top_replay u_replay (
     .clk_core(clk_core),
+    .scan_en(scan_en),
     .rst_core_n(rst_core_n),
     .core_flush(core_flush),
     .link_up(link_up),
