diff -ruN a/tb/smc_device_model.sv b/tb/smc_device_model.sv
--- a/tb/smc_device_model.sv
+++ b/tb/smc_device_model.sv
@@ -94,7 +94,7 @@
   bit link_up = 1'b0;
   logic [1:0] peer_state = LINK_DOWN;
   bit restart_echo = 1'b0;               // header bit 27: the last good controller header said DOWN
-  logic [6:0] restart_number = 7'd0;     // header bits 7:1: the restart number of that header
+  logic [6:0] restart_number = 7'd0;     // header bits 7:1: the last restart number other than 0 acted on
   logic [1:0] arrived_state = LINK_DOWN; // link state of the last good controller header, as it arrives
   int arrived_down_starts = 0;           // good DOWN headers that arrived after a header without DOWN
   int down_waiting = 0;                  // DOWN headers that arrived and are not yet acted on
@@ -268,7 +268,8 @@
   logic [1:0] pin_state = LINK_DOWN;          // link state in lane 0's last header word at the TX pins
   int         pin_up_starts = 0;              // headers at the TX pins that went to UP from another state
   logic [6:0] pin_number = 7'd0;              // restart number in lane 0's last header word at the TX pins
-  int         pin_number_wraps = 0;           // headers at the TX pins whose number went from 127 to 0
+  int         pin_number_wraps = 0;           // headers at the TX pins whose number went from 127 to 1 (or 0)
+  int         pin_number_clears = 0;          // headers at the TX pins whose number went to 0 from another
 
   function automatic void close_burst();
     int spacing_ps;
@@ -293,8 +294,10 @@
     if (header[26:25] == LINK_UP && pin_state != LINK_UP)
       pin_up_starts++;
     pin_state = header[26:25];
-    if (pin_number == 7'd127 && header[7:1] == 7'd0)
+    if (pin_number == 7'd127 && header[7:1] <= 7'd1)
       pin_number_wraps++;
+    if (pin_number != 7'd0 && header[7:1] == 7'd0)
+      pin_number_clears++;
     pin_number = header[7:1];
     if (header[26:25] == LINK_DOWN) begin
       close_burst();
@@ -674,7 +677,9 @@
     // after it has discarded every old command, response and sequence number, and only while the last good
     // controller header said DOWN; lane retraining (TRAIN) never sets it.
     // The controller leaves DOWN only after this device has seen that DOWN and echoed its restart
-    restart_number = header[7:1];
+    // Number 0 says that the controller has none, and leaves the number returned
+    if (header[7:1] != 7'd0)
+      restart_number = header[7:1];
     if (header[26:25] != LINK_DOWN && down_missed)
       left_down_unseen++;
     down_missed = 1'b0;
diff -ruN a/tb/smc_top_tb.sv b/tb/smc_top_tb.sv
--- a/tb/smc_top_tb.sv
+++ b/tb/smc_top_tb.sv
@@ -1869,6 +1869,7 @@
   // slow acknowledgements start no replay.
   int stale_resets = 0;
   int stale_disables = 0;
+  int stale_fabric_resets = 0;
 
   task automatic stale_echo_setup(int default_delay = 700);
     if (!$test$plusargs("device_delay"))
@@ -1938,8 +1939,8 @@
   task automatic stale_echo_finish(string name);
     stream_on = 1'b0;
     drain(40000);
-    $display("%s: device delay %0d cycles, %0d core resets, %0d link disables, %0d requests, %0d responses checked, device restarts %0d",
-             name, u_device.device_delay, stale_resets, stale_disables, accepted_total, responses_total,
+    $display("%s: device delay %0d cycles, %0d core resets (%0d with a fabric reset), %0d link disables, %0d requests, %0d responses checked, device restarts %0d",
+             name, u_device.device_delay, stale_resets, stale_fabric_resets, stale_disables, accepted_total, responses_total,
              u_device.restart_count);
     $display("%s: DOWN periods that ended before the device had acted on them (on an older echo) %0d, UP headers sent while a DOWN header waited at the device %0d",
              name, u_device.left_down_unacted, u_device.up_before_restart);
@@ -1988,13 +1989,18 @@
 
   // NESTED RESTARTS
   // The stale echo setting, with a restart being a core reset of 2 ns or, with +by_enable=1, LINK_ENABLE
-  // written 0 and 30 cycles later 1. Each round: a restart in mid-traffic; a second one 10 to 200 cycles
+  // written 0 and 30 cycles later 1. With +both=1 a restart is rst_core_n and ahb_hresetn low together for
+  // 2 ns, and with +both=2 a fabric reset of 2 ns and a core reset of 2 ns that falls 0.1 to 1.2 ns after the
+  // fabric reset ends (stepped by 0.1 ns from one restart to the next), so within two clk_core cycles of its
+  // release. After either, REPLAY_TIMEOUT is written 8000 again while the link is DOWN, since the fabric
+  // copy returns to 256 when the core has not loaded it. Each round: a restart in mid-traffic; a second one 10 to 200 cycles
   // after pe_req_ready rose, swept over the rounds; a third, and with +resets=4 a fourth, 0 to 5 cycles after
   // the falling clk_core edge that sees the first sequenced frame of the UP that followed the restart before
   // it arrive at the device. The device may then still hold that UP's commands and not yet have acted on
   // the DOWN before it. The link must come up again, and 100 responses must come back with their own
   // requests' results before the next round.
   bit restart_by_enable = 1'b0;
+  int restart_both = 0;
 
   task automatic restart_link();
     if (restart_by_enable) begin
@@ -2004,6 +2010,27 @@
       u_ahb.write(REG_CTRL, 32'h1);
       return;
     end
+    if (restart_both != 0) begin
+      #0.3;
+      ahb_hresetn = 1'b0;
+      if (restart_both == 1) begin
+        rst_core_n = 1'b0;
+        #2;
+        ahb_hresetn = 1'b1;
+        rst_core_n = 1'b1;
+      end else begin
+        #2;
+        ahb_hresetn = 1'b1;
+        #(0.1 + 0.1 * real'(stale_fabric_resets % 12));
+        pulse_core_reset(2000);
+      end
+      stale_resets++;
+      stale_fabric_resets++;
+      repeat (3)
+        @(negedge clk_fab);
+      u_ahb.write(REG_REPLAY_TIMEOUT, 32'd8000);
+      return;
+    end
     #0.3;
     pulse_core_reset(2000);
     stale_resets++;
@@ -2044,7 +2071,10 @@
     enable = 0;
     void'($value$plusargs("resets=%d", resets));
     void'($value$plusargs("by_enable=%d", enable));
+    void'($value$plusargs("both=%d", restart_both));
     restart_by_enable = enable != 0;
+    if (restart_by_enable && restart_both != 0 || restart_both < 0 || restart_both > 2)
+      fail($sformatf("nested restart: +by_enable=%0d with +both=%0d asked", enable, restart_both));
     stale_echo_setup();
     rounds = (u_device.device_delay > 1000) ? 6 : 20;
     void'($value$plusargs("rounds=%d", rounds));
@@ -2081,8 +2111,12 @@
     reason = "core resets";
     if (restart_by_enable)
       reason = "LINK_ENABLE 0 and 1";
-    $display("nested restart: %0d rounds of %0d restarts by %s; restart number %0d at the TX pins at the end, passed from 127 to 0 %0d times",
-             rounds, resets, reason, u_device.pin_number, u_device.pin_number_wraps);
+    else if (restart_both == 1)
+      reason = "both resets together";
+    else if (restart_both == 2)
+      reason = "core resets 0.1 to 1.2 ns after fabric resets";
+    $display("nested restart: %0d rounds of %0d restarts by %s; restart number %0d at the TX pins at the end, passed from 127 to 1 (or 0) %0d times, went to 0 %0d times",
+             rounds, resets, reason, u_device.pin_number, u_device.pin_number_wraps, u_device.pin_number_clears);
     stale_echo_finish("nested restart");
   endtask
 
@@ -2097,7 +2131,7 @@
   // in +rounds restarts. Each time the controller must send UP within max(512, D + 240) + D + 240 core
   // cycles of the end of the reset or the write of LINK_ENABLE 1, D being the device delay, and 40
   // responses must come back with their results. +quick_restarts=N first restarts N times, each 20 cycles
-  // after pe_req_ready rose, so that the restart number passes from 127 to 0 during the run.
+  // after pe_req_ready rose, so that the restart number passes from 127 to 1 during the run.
   task automatic run_restart_header_loss();
     int rounds;
     int frames;
@@ -2203,7 +2237,7 @@
       kind = " after a first restart";
     $display("restart header loss: %0d restarts%s, each losing one of device frames 1 to %0d after DOWN: %0d with the restart echo, %0d null frames without it, %0d sequenced; UP at most %0d cycles after the restart (bound %0d)",
              rounds, kind, frames + 2, lost_echo, lost_clear, lost_sequenced, up_worst, bound);
-    $display("restart header loss: restart number %0d at the TX pins at the end, passed from 127 to 0 %0d times",
+    $display("restart header loss: restart number %0d at the TX pins at the end, passed from 127 to 1 (or 0) %0d times",
              u_device.pin_number, u_device.pin_number_wraps);
     stale_echo_finish("restart header loss");
   endtask
