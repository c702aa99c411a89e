diff -ruN a/rtl/smc_ahb_config_core.sv b/rtl/smc_ahb_config_core.sv
--- a/rtl/smc_ahb_config_core.sv
+++ b/rtl/smc_ahb_config_core.sv
@@ -10,6 +10,7 @@
   input  logic [15:0] held_replay_timeout,
   output logic        config_ack,
   output logic        core_settled,
+  output logic        config_loaded,  // both fields loaded since the last core reset
 
   // CORE COPY
   output logic        cfg_link_enable,
@@ -42,14 +43,19 @@
     .data_out(request_sync)
   );
 
-  // The held data is stable from the request until the acknowledgement is seen
+  // The held data is stable from the request until the acknowledgement is seen. config_loaded is 0 from a
+  // core reset until a transfer with both fields has been loaded; the fabric side sends both fields for as
+  // long as it reads 0, so a core reset of any length brings back the fabric's values.
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       config_ack <= 1'b0;
+      config_loaded <= 1'b0;
       cfg_link_enable <= 1'b1;
       cfg_replay_timeout <= DEFAULT_REPLAY_TIMEOUT;
     end else if (request_sync && !config_ack && core_settled) begin
       config_ack <= 1'b1;
+      if (held_fields == 2'b11)
+        config_loaded <= 1'b1;
       if (held_fields[0])
         cfg_link_enable <= held_link_enable;
       if (held_fields[1])
diff -ruN a/rtl/smc_ahb_regs.sv b/rtl/smc_ahb_regs.sv
--- a/rtl/smc_ahb_regs.sv
+++ b/rtl/smc_ahb_regs.sv
@@ -48,7 +48,6 @@
 
   // RESETS
   logic fabric_rst_n;
-  logic core_running;
 
   smc_reset_sync u_fabric_reset (
     .clk(clk_fab),
@@ -56,11 +55,24 @@
     .rst_out_n(fabric_rst_n)
   );
 
-  smc_sync2 u_core_reset_sync (
-    .clk(clk_fab),
-    .data_in(rst_core_n),
-    .data_out(core_running)
-  );
+  // HANDSHAKE HOLD-OFF AFTER A FABRIC RESET
+  // A fabric reset clears both requests at the first clk_fab edge in reset (t1), when an acknowledgement
+  // may still be on its way: the core may sample the old request up to t1 and acknowledge two core edges
+  // later, drop the acknowledgement one edge after it sees the request low, and the fabric's two-flop
+  // synchronizer shows that within three clk_fab edges, by t1 + 4 x 1.25 + 3 x 2.5 = 12.5 ns. The
+  // synchronized reset holds the count at 0 through the second edge (t2) at least, so neither handshake
+  // starts before t1 + 9 x 2.5 = 22.5 ns, when no acknowledgement from before the reset is left.
+  logic [2:0] handshake_wait_q;
+  logic       handshakes_ready;
+
+  assign handshakes_ready = (handshake_wait_q == 3'd7);
+
+  always_ff @(posedge clk_fab) begin
+    if (!fabric_rst_n)
+      handshake_wait_q <= 3'd0;
+    else if (!handshakes_ready)
+      handshake_wait_q <= handshake_wait_q + 3'd1;
+  end
 
   // AHB ADDRESS PHASE
   // These flops have no reset. AHB-Lite masters drive IDLE during ahb_hresetn, so the first edge in reset
@@ -132,11 +144,23 @@
   assign write_irq_mask = write_commit & (address_q == ADDR_IRQ_MASK) & byte_enable_q[0];
 
   // CONFIGURATION WRITTEN BY AHB
+  // The fabric copy holds the values last written. A fabric reset returns it to the reset values only while
+  // the core has not loaded both fields since its own reset (both domains in reset, as at power-up); a
+  // fabric reset alone keeps it, so that a byte or halfword write after it merges with the value that reads
+  // show, and a later core reset gets the values last written.
   logic        link_enable_q;
   logic [15:0] replay_timeout_q;
+  logic        config_loaded;
+  logic        config_loaded_sync;
+
+  smc_sync2 u_config_loaded_sync (
+    .clk(clk_fab),
+    .data_in(config_loaded),
+    .data_out(config_loaded_sync)
+  );
 
   always_ff @(posedge clk_fab) begin
-    if (!fabric_rst_n) begin
+    if (!fabric_rst_n && !config_loaded_sync) begin
       link_enable_q <= 1'b1;
       replay_timeout_q <= DEFAULT_REPLAY_TIMEOUT;
     end else begin
@@ -149,10 +173,11 @@
   end
 
   // CONFIGURATION HANDSHAKE TO THE CORE
-  // Four phases with held data that is never reset. A fabric reset clears only the request, so the
-  // core cannot load cleared data. Each transfer carries only the fields written since the last one,
-  // so a write after a fabric reset does not return the other field to its reset value. While the
-  // core is in reset every field is marked, so the core copy matches the fabric registers after it.
+  // Four phases with held data that is never reset. A fabric reset clears the request and marks both
+  // fields, so a transfer that it cut short is sent again after the hold-off. Each transfer carries the
+  // fields written since the last one. While the core reads as not loaded (config_loaded, 0 from a core
+  // reset until it has loaded both fields), both fields are marked, so a core reset of any length brings
+  // the core copy back to the fabric's values.
   logic        config_request_q;
   logic [1:0]  config_dirty_q;
   logic        config_ack;
@@ -170,20 +195,20 @@
     .data_out(config_ack_sync)
   );
 
-  assign config_start = fabric_rst_n & (|config_dirty_q) & !config_request_q & !config_ack_sync;
+  assign config_start = fabric_rst_n & handshakes_ready & (|config_dirty_q) & !config_request_q & !config_ack_sync;
   assign config_written = {write_timeout, write_ctrl};
 
   always_ff @(posedge clk_fab) begin
     if (!fabric_rst_n) begin
       config_request_q <= 1'b0;
-      config_dirty_q <= 2'b00;
+      config_dirty_q <= 2'b11;
     end else begin
       if (config_start)
         config_request_q <= 1'b1;
       else if (config_ack_sync)
         config_request_q <= 1'b0;
 
-      config_dirty_q <= (config_start ? 2'b00 : config_dirty_q) | config_written | {2{!core_running}};
+      config_dirty_q <= (config_start ? 2'b00 : config_dirty_q) | config_written | {2{!config_loaded_sync}};
     end
   end
 
@@ -204,6 +229,7 @@
     .held_replay_timeout(held_replay_timeout_q),
     .config_ack(config_ack),
     .core_settled(core_settled),
+    .config_loaded(config_loaded),
     .cfg_link_enable(cfg_link_enable),
     .cfg_replay_timeout(cfg_replay_timeout)
   );
@@ -261,13 +287,15 @@
     .data_out(status_ack_sync)
   );
 
-  // The fabric polls continuously: request, take the snapshot on the acknowledgement, release
+  // The fabric polls continuously: request, take the snapshot on the acknowledgement, release. After a
+  // fabric reset the first request waits for the hold-off, so each acknowledgement answers the request
+  // that it follows.
   assign status_capture = fabric_rst_n & status_request_q & status_ack_sync;
 
   always_ff @(posedge clk_fab) begin
     if (!fabric_rst_n)
       status_request_q <= 1'b0;
-    else if (!status_request_q && !status_ack_sync)
+    else if (!status_request_q && !status_ack_sync && handshakes_ready)
       status_request_q <= 1'b1;
     else if (status_capture)
       status_request_q <= 1'b0;
diff -ruN a/rtl/smc_rx_frame_check.sv b/rtl/smc_rx_frame_check.sv
--- a/rtl/smc_rx_frame_check.sv
+++ b/rtl/smc_rx_frame_check.sv
@@ -200,12 +200,14 @@
     peer_restart_echo <= echo_q;
   end
 
-  // Peer link state is forgotten whenever the receiver is not aligned
+  // The peer is up only on a good header with link state UP and the restart echo clear. The device sent it
+  // after acting on one of our TRAIN or UP headers, so every echo of its last restart has already arrived.
+  // Peer link state is forgotten whenever the receiver is not aligned.
   always_ff @(posedge clk_core) begin
     if (!rst_core_n || core_flush || !rx_aligned)
       peer_up <= 1'b0;
     else if (frame_good)
-      peer_up <= (link_q == LINK_UP);
+      peer_up <= (link_q == LINK_UP) & !echo_q;
   end
 
   // OUTPUTS
