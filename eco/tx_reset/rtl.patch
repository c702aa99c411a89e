diff -ruN a/rtl/smc_lane.sv b/rtl/smc_lane.sv
--- a/rtl/smc_lane.sv	2026-12-21 22:38:46.580855839 +0000
+++ b/rtl/smc_lane.sv	2026-12-21 23:14:37.314404021 +0000
@@ -40,6 +40,8 @@
 
   logic        rx_rst_n_sync;
   logic        tx_rst_n_sync;
+  logic        tx_rst_n_core_caught;
+  logic        tx_rst_n_core_sync;
   logic        core_rst_n_sync;
   logic [63:0] aligned;
   logic        hunt_hit;
@@ -84,6 +86,21 @@
     .rst_out_n(tx_rst_n_sync)
   );
 
+  // The TX reset also enters the core domain, where it stops the TX credit. The reset synchronizer holds a
+  // pulse of any length until two core edges after its release, and its asynchronous fall is synchronized
+  // again, since the core logic that it stops keeps running.
+  smc_reset_sync u_tx_core_reset (
+    .clk(clk_core),
+    .rst_in_n(tx_rst_n),
+    .rst_out_n(tx_rst_n_core_caught)
+  );
+
+  smc_sync2 u_tx_core_sync (
+    .clk(clk_core),
+    .data_in(tx_rst_n_core_caught),
+    .data_out(tx_rst_n_core_sync)
+  );
+
   smc_reset_sync u_core_reset (
     .clk(clk_core),
     .rst_in_n(rst_core_n),
@@ -192,6 +209,7 @@
   smc_lane_tx_credit u_tx_credit (
     .clk(clk_core),
     .rst_n(core_rst_n_sync),
+    .tx_rst_n(tx_rst_n_core_sync),
     .txq_valid(txq_valid),
     .fifo_run(tx_fifo_write_run),
     .fifo_free(tx_fifo_free),
diff -ruN a/rtl/smc_lane_tx_credit.sv b/rtl/smc_lane_tx_credit.sv
--- a/rtl/smc_lane_tx_credit.sv	2026-12-21 22:38:46.580938183 +0000
+++ b/rtl/smc_lane_tx_credit.sv	2026-12-21 23:14:37.320708328 +0000
@@ -2,6 +2,7 @@
 module smc_lane_tx_credit (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       tx_rst_n,       // TX reset, synchronized to this clock
   input  logic       txq_valid,
   input  logic       fifo_run,
   input  logic [3:0] fifo_free,
@@ -9,12 +10,30 @@
   output logic [3:0] txq_credit
 );
 
+  // Eight cycles after the TX reset's release keep credit at 0 for at least nine cycles, so that the top
+  // always sees a stalled lane (eight cycles) and retrains
+  localparam logic [3:0] HOLD_OFF = 4'd8;
+
+  logic [3:0] hold_off;
+
   // A write without credit is dropped
   assign fifo_write = txq_valid && txq_credit != 4'd0;
 
+  // TX RESET HOLD-OFF
+  // Reloaded while the TX reset is low, so that a second pulse starts the count again
+  always_ff @(posedge clk) begin
+    if (!tx_rst_n)
+      hold_off <= HOLD_OFF;
+    else if (!rst_n)
+      hold_off <= 4'd0;
+    else if (hold_off != 4'd0)
+      hold_off <= hold_off - 4'd1;
+  end
+
+  // CREDIT
   // Credit after this edge counts this edge's write; freed entries arrive through the read pointer crossing
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n || !tx_rst_n || hold_off != 4'd0)
       txq_credit <= 4'd0;
     else if (!fifo_run)
       txq_credit <= 4'd0;
