--- a/tb/lane/smc_lane_tb.sv
+++ b/tb/lane/smc_lane_tb.sv
@@ -578,6 +578,7 @@
   logic        tx_flush_pending;
   logic        tx_flush_seen;
   int          tx_first_writes;
+  int          tx_flush_wait;
   int          tx_token_gap;
   int          tx_cycles_since_token;
   logic [63:0] tx_random;
@@ -593,6 +594,57 @@
   int          tx_credit_previous;
   logic        tx_valid_previous;
 
+  // TX RESET PULSE MONITOR
+  // Port rule of the TX reset ECO (interface specification, section Resets): txq_credit is 0 after every rising
+  // clk_core edge from the fourth after tx_rst_n falls to the twelfth after it rises, so that no word is accepted
+  // from the fifth edge after the fall, and every pulse shows credit 0 for at least 9 cycles. Edge k after an event
+  // is the k-th rising edge after it, and the value checked at an edge is the one before it; the bench never
+  // moves tx_rst_n at an edge.
+  logic pulse_fell;
+  logic pulse_offer;
+  int   pulse_offered;
+  logic pulse_window;
+  int   pulse_edges_fall;
+  int   pulse_edges_rise;
+  int   pulse_zero_run;
+  int   pulse_last_run;
+  int   pulse_closed;
+
+  // Called by the writer at every rising clk_core edge, before it decides the next write
+  task automatic tx_pulse_edge();
+    if (pulse_fell) begin
+      pulse_fell = 1'b0;
+      pulse_window = 1'b1;
+      pulse_edges_fall = 0;
+      pulse_edges_rise = 0;
+      pulse_zero_run = 0;
+    end
+    if (pulse_window) begin
+      pulse_edges_fall++;
+      pulse_edges_rise = tx_rst_n ? pulse_edges_rise + 1 : 0;
+      if (pulse_edges_fall >= 5 && pulse_edges_rise <= 13) begin
+        if (txq_valid && txq_credit != 0)
+          fail($sformatf("reset_tx_pulse: a word was accepted at edge %0d after tx_rst_n fell (credit %0d)",
+                         pulse_edges_fall, txq_credit));
+        if (txq_credit != 0)
+          fail($sformatf("reset_tx_pulse: credit %0d at edge %0d after tx_rst_n fell, edge %0d after it rose",
+                         txq_credit, pulse_edges_fall, pulse_edges_rise));
+      end
+      // The credit-0 run counts from the first edge after the fall; it ends when credit returns after the window
+      if (txq_credit == 0) begin
+        pulse_zero_run++;
+      end else if (pulse_edges_fall < 5) begin
+        pulse_zero_run = 0;
+      end else if (pulse_edges_rise > 13) begin
+        pulse_last_run = pulse_zero_run;
+        pulse_closed++;
+        pulse_window = 1'b0;
+      end
+    end
+    // Whether the next edge lies where the credit must be 0: a word offered there must be dropped
+    pulse_offer = pulse_window && pulse_edges_fall >= 4 && (!tx_rst_n || pulse_edges_rise <= 12);
+  endtask
+
   // TRANSMIT WORD INTERFACE
   // A write is issued only when the credit seen, less the write already on the port, is above zero. After a
   // core or TX reset the credit must fall to 0 for the flush and come back; the first write after that is a token.
@@ -601,10 +653,15 @@
     logic token;
     logic [63:0] token_data;
     int returned;
+    tx_pulse_edge();
     tx_random = next_random(tx_random);
 
     // End of a flush
-    if (tx_flush_pending && rst_core_n && txq_credit == 0)
+    // Short TX reset pulses set tx_flush_wait: a credit of 0 at the first four edges after the fall may still be a
+    // full FIFO, so it does not count as the flush
+    if (tx_flush_wait > 0)
+      tx_flush_wait--;
+    else if (tx_flush_pending && rst_core_n && txq_credit == 0)
       tx_flush_seen = 1'b1;
     if (tx_flush_pending && rst_core_n && tx_flush_seen && txq_credit != 0) begin
       tx_flush_pending = 1'b0;
@@ -659,6 +716,11 @@
         tx_cycles_since_token = 0;
         tx_token_gap = 16 + below(next_random(tx_random), 44);
       end
+    end else if (pulse_offer) begin
+      txq_valid <= 1'b1;
+      txq_token <= token_data[8];
+      txq_data <= next_random(tx_random);
+      pulse_offered++;
     end else begin
       txq_valid <= 1'b0;
       txq_token <= 1'b0;
@@ -1195,6 +1257,92 @@
     wait_core(2000);
   endtask
 
+  // TX reset pulses from 0.3 ns to 12.5 ns at random phase in mid-traffic; the writer writes whenever credit allows,
+  // at every edge or at a random rate
+  task automatic test_reset_tx_pulse();
+    int pulses;
+    int length_ps;
+    int delay_ps;
+    int shortest_ps;
+    int longest_ps;
+    int shortest_run;
+    int closed;
+    int waited;
+    int first_writes;
+    int unsigned observed;
+    pulses = 24;
+    shortest_ps = 1000000;
+    longest_ps = 0;
+    shortest_run = 1000000;
+    rx_threshold_vary = 1'b1;
+    tx_write_percent = 100;
+    wait_core(200);
+    for (int pulse = 0; pulse < pulses; pulse++) begin
+      // Half the pulses are shorter than one core cycle, many shorter than one tx_clk period
+      if (pulse == 0)
+        length_ps = 300;
+      else if (pulse == 1)
+        length_ps = 12500;
+      else if (pulse % 2 == 0)
+        length_ps = 300 + below(next_random(tx_random), 950);
+      else
+        length_ps = 1250 + below(next_random(tx_random), 11251);
+      // At every credit the writer fills the FIFO, and the credit at the fall is mostly 0 or 1; at a lower rate
+      // the FIFO has room and the credit that the pulse takes away is larger
+      tx_write_percent = (pulse % 4 < 2) ? 100 : 20 + below(next_random(tx_random), 61);
+      tx_random = next_random(tx_random);
+      delay_ps = below(tx_random, 5000);
+      // Neither edge of the pulse may fall on a clk_core edge, where the order of events would decide the count
+      while (delay_ps % 625 == 0 || (delay_ps + length_ps) % 625 == 0)
+        delay_ps++;
+      if (length_ps < shortest_ps)
+        shortest_ps = length_ps;
+      if (length_ps > longest_ps)
+        longest_ps = length_ps;
+      first_writes = tx_first_writes;
+      closed = pulse_closed;
+      @(posedge clk_core);
+      #(real'(delay_ps) / 1000.0);
+      tx_rst_n = 1'b0;
+      pulse_fell = 1'b1;
+      tx_reset_request = 1'b1;
+      tx_flush_pending = 1'b1;
+      tx_flush_seen = 1'b0;
+      tx_flush_wait = 4;
+      #(real'(length_ps) / 1000.0);
+      tx_rst_n = 1'b1;
+
+      // RECOVERY
+      waited = 0;
+      while (pulse_closed == closed && waited < 200) begin
+        @(posedge clk_core);
+        waited++;
+      end
+      if (pulse_closed == closed) begin
+        fail($sformatf("reset_tx_pulse: credit did not come back within 200 cycles of a %0d ps pulse", length_ps));
+      end else begin
+        if (verbose)
+          $display("reset_tx_pulse: %0d ps at %0d ps after an edge, credit 0 for %0d cycles", length_ps, delay_ps,
+                   pulse_last_run);
+        // The top takes a lane whose credit stays 0 for 8 cycles as stalled; the interface gives 9, one to spare
+        if (pulse_last_run < 9)
+          fail($sformatf("reset_tx_pulse: credit 0 for only %0d cycles after a %0d ps pulse", pulse_last_run,
+                         length_ps));
+        if (pulse_last_run < shortest_run)
+          shortest_run = pulse_last_run;
+      end
+      first_write_after_reset("TX reset pulse", first_writes);
+      observed = tx_observed;
+      wait_core(150 + below(next_random(tx_random), 200));
+      if (tx_observed - observed < 20)
+        fail($sformatf("reset_tx_pulse: %0d words at tx_data in the cycles after a %0d ps pulse",
+                       tx_observed - observed, length_ps));
+    end
+    wait_core(500);
+    $display("reset_tx_pulse: %0d pulses from %0d ps to %0d ps, shortest credit-0 run %0d cycles, %0d words offered at credit 0",
+             pulses, shortest_ps, longest_ps, shortest_run, pulse_offered);
+  endtask
+
   task automatic test_vectors();
     wait_core(int'(count_vectors[0]) * 2 + 1500);
     if (rx_check_state != CHECK_SYNCED)
@@ -1394,6 +1542,16 @@
     tx_flush_pending = 1'b0;
     tx_flush_seen = 1'b0;
     tx_first_writes = 0;
+    tx_flush_wait = 0;
+    pulse_fell = 1'b0;
+    pulse_offer = 1'b0;
+    pulse_offered = 0;
+    pulse_window = 1'b0;
+    pulse_edges_fall = 0;
+    pulse_edges_rise = 0;
+    pulse_zero_run = 0;
+    pulse_last_run = 0;
+    pulse_closed = 0;
 
     // Clocks start at unrelated phases
     core_phase_fs = 64'd1000000 + 1000 * longint'(below(next_random(tx_random), 700));
@@ -1462,6 +1620,7 @@
         end
         wait_core(1000);
       end
+      "reset_tx_pulse": test_reset_tx_pulse();
       "reset_tx": begin
         rx_threshold_vary = 1'b1;
         for (int round = 0; round < 12; round++) begin
--- a/tb/smc_top_tb.sv
+++ b/tb/smc_top_tb.sv
@@ -1431,45 +1431,82 @@
   endtask
 
   // TX RESETS SHORTER THAN 8 CORE CYCLES
-  // The top sees a TX reset only as a lane whose credit stays 0 for 8 cycles (interface, Resets). A
-  // shorter pulse flushes the lane's TX FIFO while the top keeps writing, so the device loses words on
-  // that lane alone, realigns and NAKs; every transaction must still complete once, in order.
+  // With the TX reset ECO (specification, section TX reset ECO) the lane holds its credit at 0 long enough
+  // for the top to see a stalled lane for every pulse, however short: the link leaves UP for TRAIN and
+  // IRQ_STATUS[0] sets. The words written at the first four edges are lost with
+  // the lane's TX FIFO; the device realigns and NAKs, and every transaction must still complete once, in order.
+  // The link can leave UP for DOWN only when it is disabled, so a link that left UP with no DOWN header at the
+  // device went to TRAIN.
   task automatic run_reset_tx_short();
     int lane;
     int pulse_ps;
     int drops;
     logic [31:0] irq;
     int link_left;
+    int device_train;
+    bit saw_train;
+    bit saw_down;
+    bit watching;
+    int restarts;
     configure_lanes(1'b0, 4);
     bring_up(1'b0);
     stream_on = 1'b1;
     gap_percent = 10;
     wait_cycles(300);
     link_left = 0;
+    device_train = 0;
     for (int round = 0; round < 8; round++) begin
       lane = (1 + 5 * round) % 8;
       pulse_ps = (round % 4 == 0) ? 300 : (round % 4 == 1) ? 1600 : (round % 4 == 2) ? 5000 : 8700;
       drops = u_device.link_drops;
+      restarts = u_device.restart_count;
       u_ahb.write(REG_IRQ_STATUS, 32'hF);
       relax_checks(5000);
+      saw_train = 1'b0;
+      saw_down = 1'b0;
+      watching = 1'b1;
+      // The link state in the controller's headers, as the device receives them
+      fork
+        while (watching) begin
+          @(negedge clk_core);
+          if (u_device.peer_state == LINK_TRAIN)
+            saw_train = 1'b1;
+          if (u_device.peer_state == LINK_DOWN)
+            saw_down = 1'b1;
+        end
+      join_none
       #0.4;
       tx_rst_n[lane] = 1'b0;
       #(real'(pulse_ps) / 1000.0);
       tx_rst_n[lane] = 1'b1;
       wait_cycles(400);
       wait_link_up(6000, $sformatf("after a TX reset of %0d ps on lane %0d", pulse_ps, lane));
+      watching = 1'b0;
       u_ahb.read(REG_IRQ_STATUS, irq);
       if (irq[0])
         link_left++;
-      $display("short TX reset: lane %0d, %0d ps, device realigned %0d times in all, the device's link left UP %0d times, IRQ_STATUS %h, %0d responses so far",
-               lane, pulse_ps, u_device.realigns, u_device.link_drops - drops, irq[3:0], responses_total);
+      if (saw_train)
+        device_train++;
+      $display("short TX reset: lane %0d, %0d ps, device realigned %0d times in all, the device's link left UP %0d times, the device saw TRAIN %0d, IRQ_STATUS %h, %0d responses so far",
+               lane, pulse_ps, u_device.realigns, u_device.link_drops - drops, saw_train, irq[3:0], responses_total);
+      if (!irq[0])
+        fail($sformatf("short TX reset: the controller's link stayed UP through a %0d ps TX reset on lane %0d (IRQ_STATUS %h)",
+                       pulse_ps, lane, irq[3:0]));
+      if (saw_down || u_device.restart_count != restarts)
+        fail($sformatf("short TX reset: the controller's link went DOWN for a %0d ps TX reset on lane %0d", pulse_ps,
+                       lane));
       wait_cycles(200);
       resume_checks();
     end
     stream_on = 1'b0;
     gap_percent = 0;
     drain();
-    $display("short TX reset: the controller's link left UP after %0d of 8 pulses", link_left);
+    // check_response takes each response in order against its request and drain leaves none outstanding; a
+    // read that the device executed twice would change no memory word, so the device's count is checked too
+    if (u_device.executed != accepted_total)
+      fail($sformatf("short TX reset: the device executed %0d requests of %0d", u_device.executed, accepted_total));
+    $display("short TX reset: the controller's link left UP for TRAIN after %0d of 8 pulses (the device saw TRAIN after %0d); %0d requests, %0d responses, %0d executed",
+             link_left, device_train, accepted_total, responses_total, u_device.executed);
     if (u_device.restart_count != 0)
       fail("device restarted its numbering after a TX reset");
     finish_test();
