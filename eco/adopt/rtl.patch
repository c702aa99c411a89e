diff -ruN a/rtl/smc_top_link.sv b/rtl/smc_top_link.sv
--- a/rtl/smc_top_link.sv
+++ b/rtl/smc_top_link.sv
@@ -33,6 +33,7 @@
   logic [1:0] state_next;
   logic [6:0] number_q;
   logic       number_used_q;
+  logic       number_adopt;
   logic [8:0] down_count;
   logic       echo_window;
   logic       echo_seen;
@@ -79,32 +80,42 @@
   end
 
   // RESTART NUMBER
-  // Kept across a core reset and LINK_ENABLE, so that the device's headers name the restart they answer. A
-  // number moves on at the start of a DOWN once a restart has left DOWN with it; a number that two restarts
-  // share was then carried only by the earlier one's DOWN headers. Both resets together, as at power-up,
-  // start again from 0.
+  // Numbers run from 1 to 127, and 0 means that the controller has none: a header with 0 changes nothing of
+  // the number that the device returns. The number is kept across a core reset and LINK_ENABLE, so that the
+  // device's headers name the restart they answer, and moves on at the start of a DOWN once a restart has
+  // left DOWN with it. Both resets together clear it to 0, and the controller then takes the number after the
+  // one that the first device header in the echo window returns: that header was sent after this DOWN began,
+  // and every number that an earlier restart left DOWN with, other than the returned one, is behind it.
+  function automatic logic [6:0] number_after(input logic [6:0] number);
+    number_after = (number == 7'd127) ? 7'd1 : number + 7'd1;
+  endfunction
+
+  assign number_adopt = rst_core_n & (number_q == 7'd0) & echo_window & peer_header_good;
+
   always_ff @(posedge clk_core) begin
     if (!rst_core_n && !fabric_rst_n) begin
       number_q <= '0;
       number_used_q <= 1'b0;
     end else if ((!rst_core_n || (state_next == LINK_DOWN)) && number_used_q) begin
-      number_q <= number_q + 7'd1;
+      number_q <= number_after(number_q);
       number_used_q <= 1'b0;
+    end else if (number_adopt) begin
+      number_q <= number_after(peer_restart_number);
     end else if (rst_core_n && (state == LINK_DOWN) && (state_next == LINK_TRAIN)) begin
       number_used_q <= 1'b1;
     end
   end
 
   // RESTART ECHO
-  // Taken from the latest good peer header in the echo window, and only with our restart number; lane
-  // retraining never looks at it.
+  // Taken from the latest good peer header in the echo window, and only with our restart number, never
+  // while that is 0; lane retraining never looks at it.
   assign echo_window = (state == LINK_DOWN) & (down_count >= ECHO_FROM);
 
   always_ff @(posedge clk_core) begin
     if (!rst_core_n || !echo_window)
       echo_seen <= 1'b0;
     else if (peer_header_good)
-      echo_seen <= peer_restart_echo & (peer_restart_number == number_q);
+      echo_seen <= peer_restart_echo & (peer_restart_number == number_q) & (number_q != 7'd0);
   end
 
   assign link_state = state;
