diff -ruN a/tb/smc_device_model.sv b/tb/smc_device_model.sv
--- a/tb/smc_device_model.sv
+++ b/tb/smc_device_model.sv
@@ -39,6 +39,7 @@
   int send_corrupt_lane = -1;            // lane of the word that an injected error hits; -1 a random lane
   bit send_corrupt_next_null = 1'b0;     // the next null frame sent while device frames are unacknowledged
   bit send_corrupt_no_echo = 1'b0;       // every frame without the restart echo
+  int lose_after_next_down = 0;          // the Nth frame from acting on the next DOWN start, if N > 0
   int send_marker_error_lane = -1;       // the next marker on this lane, three bits inverted
   int send_diag_error_lane = -1;         // the next diagnostic header on this lane, three bits inverted
   int send_diag_crc_error_lane = -1;     // the next diagnostic word on this lane, one lane CRC bit inverted
@@ -93,6 +94,7 @@
   bit link_up = 1'b0;
   logic [1:0] peer_state = LINK_DOWN;
   bit restart_echo = 1'b0;               // header bit 27: the last good controller header said DOWN
+  logic [6:0] restart_number = 7'd0;     // header bits 7:1: the restart number of that header
   logic [1:0] arrived_state = LINK_DOWN; // link state of the last good controller header, as it arrives
   int arrived_down_starts = 0;           // good DOWN headers that arrived after a header without DOWN
   int down_waiting = 0;                  // DOWN headers that arrived and are not yet acted on
@@ -100,6 +102,12 @@
   logic [1:0] acted_state = LINK_DOWN;   // link state of the last good controller header acted on
   int acted_down_starts = 0;             // as arrived_down_starts, counted when acted on
   int left_down_unacted = 0;             // controller DOWN periods that ended before the device acted on them
+  int arrived_up_starts = 0;             // good UP headers that arrived after a header without UP
+  int arrived_sequenced = 0;             // good sequenced controller frames, counted as they arrive
+  int sent_since_down = 0;               // frames sent since acting on the last DOWN start
+  int lose_sent_at = 0;                  // lose_after_next_down, taken at that DOWN start
+  int headers_lost = 0;                  // frames sent with a CRC error by lose_after_next_down
+  logic [63:0] lost_header = '0;         // the header of the last of them
   logic [63:0] diag_crc_error_word = '0; // the last diagnostic word sent with a lane CRC error
   int diag_crc_errors_sent = 0;
 
@@ -139,6 +147,7 @@
   bit          last_sent_nak = 1'b0;
   logic [1:0]  last_sent_state = LINK_DOWN;
   bit          last_sent_echo = 1'b0;
+  logic [6:0]  last_sent_number = 7'd0;
   bit          duplicate_owed = 1'b0;
   bit          was_up = 1'b0;
   int          sequenced_sent = 0;
@@ -258,6 +267,8 @@
   int         burst_slowest_frames = 0;
   logic [1:0] pin_state = LINK_DOWN;          // link state in lane 0's last header word at the TX pins
   int         pin_up_starts = 0;              // headers at the TX pins that went to UP from another state
+  logic [6:0] pin_number = 7'd0;              // restart number in lane 0's last header word at the TX pins
+  int         pin_number_wraps = 0;           // headers at the TX pins whose number went from 127 to 0
 
   function automatic void close_burst();
     int spacing_ps;
@@ -282,6 +293,9 @@
     if (header[26:25] == LINK_UP && pin_state != LINK_UP)
       pin_up_starts++;
     pin_state = header[26:25];
+    if (pin_number == 7'd127 && header[7:1] == 7'd0)
+      pin_number_wraps++;
+    pin_number = header[7:1];
     if (header[26:25] == LINK_DOWN) begin
       close_burst();
       header_next_new = 8'd0;
@@ -514,8 +528,12 @@
       return;
     if (frame[26:25] == LINK_DOWN) begin
       down_waiting--;
-      if (acted_state != LINK_DOWN)
+      if (acted_state != LINK_DOWN) begin
         acted_down_starts++;
+        sent_since_down = 0;
+        lose_sent_at = lose_after_next_down;
+        lose_after_next_down = 0;
+      end
     end
     acted_state = frame[26:25];
   endfunction
@@ -531,6 +549,10 @@
         up_before_restart++;
       if (frame[26:25] == LINK_DOWN)
         down_waiting++;
+      if (frame[26:25] == LINK_UP && arrived_state != LINK_UP)
+        arrived_up_starts++;
+      if (frame[0])
+        arrived_sequenced++;
       arrived_state = frame[26:25];
     end
     if (device_delay == 0) begin
@@ -641,7 +663,7 @@
     end
 
     // Header fields
-    check(header[7:1] == 0 && header[27] == 1'b0 && header[63:31] == 0 && frame[479:448] == 0,
+    check(header[27] == 1'b0 && header[63:31] == 0 && frame[479:448] == 0,
           $sformatf("reserved header or frame bits set (header %h)", header));
     check(header[26:25] != 2'd3, "link state 3 in a header");
     check(sequenced == (header[30:28] != 0), $sformatf("sequenced bit does not match the slot bits (header %h)", header));
@@ -652,6 +674,7 @@
     // after it has discarded every old command, response and sequence number, and only while the last good
     // controller header said DOWN; lane retraining (TRAIN) never sets it.
     // The controller leaves DOWN only after this device has seen that DOWN and echoed its restart
+    restart_number = header[7:1];
     if (header[26:25] != LINK_DOWN && down_missed)
       left_down_unseen++;
     down_missed = 1'b0;
@@ -869,6 +892,7 @@
     frame[23:16] = expected_seq;
     frame[24] = nak_state;
     frame[26:25] = receiver_aligned ? LINK_UP : LINK_TRAIN;
+    frame[7:1] = restart_number;
     frame[27] = restart_echo;
     frame[30:28] = slot_valid;
     frame[447:64] = slots;
@@ -886,6 +910,13 @@
       send_corrupt_next_null = 1'b0;
       corrupt = 1'b1;
     end
+    sent_since_down++;
+    if (lose_sent_at != 0 && sent_since_down == lose_sent_at) begin
+      lose_sent_at = 0;
+      headers_lost++;
+      lost_header = frame[63:0];
+      corrupt = 1'b1;
+    end
     lane = random_below(random_state, 8);
     if (send_corrupt_lane >= 0)
       lane = send_corrupt_lane;
@@ -904,6 +935,7 @@
     last_sent_nak = nak_state;
     last_sent_state = frame[26:25];
     last_sent_echo = restart_echo;
+    last_sent_number = restart_number;
     duplicate_owed = 1'b0;
     cycles_since_header = 0;
   endtask
@@ -1053,7 +1085,7 @@
 
     header_owed = expected_seq != last_sent_ack || nak_state != last_sent_nak
                   || (receiver_aligned ? LINK_UP : LINK_TRAIN) != last_sent_state
-                  || restart_echo != last_sent_echo || duplicate_owed
+                  || restart_echo != last_sent_echo || restart_number != last_sent_number || duplicate_owed
                   || cycles_since_header >= 28 && (unacked.size() != 0 || nak_state
                                                    || now_ps() - last_sequenced_ps < 400 * CORE_PS)
                   || cycles_since_header >= train_header_cycles && !link_up;
diff -ruN a/tb/smc_top_tb.sv b/tb/smc_top_tb.sv
--- a/tb/smc_top_tb.sv
+++ b/tb/smc_top_tb.sv
@@ -523,7 +523,7 @@
         $finish;
       end
     end
-    wait_link_up(4000, "after reset");
+    wait_link_up(4000 + 4 * u_device.device_delay, "after reset");
     wait_cycles(100);
     u_device.steady_from_ps = now_ps();
     u_device.link_drops = 0;
@@ -1870,9 +1870,9 @@
   int stale_resets = 0;
   int stale_disables = 0;
 
-  task automatic stale_echo_setup();
+  task automatic stale_echo_setup(int default_delay = 700);
     if (!$test$plusargs("device_delay"))
-      u_device.device_delay = 700;
+      u_device.device_delay = default_delay;
     u_device.check_timers = 1'b0;
     u_device.replay_timeout = u_device.device_delay + 512;
     configure_lanes(1'b0, 4);
@@ -1986,6 +1986,228 @@
     stale_echo_finish("stale echo nested");
   endtask
 
+  // NESTED RESTARTS
+  // The stale echo setting, with a restart being a core reset of 2 ns or, with +by_enable=1, LINK_ENABLE
+  // written 0 and 30 cycles later 1. Each round: a restart in mid-traffic; a second one 10 to 200 cycles
+  // after pe_req_ready rose, swept over the rounds; a third, and with +resets=4 a fourth, 0 to 5 cycles after
+  // the falling clk_core edge that sees the first sequenced frame of the UP that followed the restart before
+  // it arrive at the device. The device may then still hold that UP's commands and not yet have acted on
+  // the DOWN before it. The link must come up again, and 100 responses must come back with their own
+  // requests' results before the next round.
+  bit restart_by_enable = 1'b0;
+
+  task automatic restart_link();
+    if (restart_by_enable) begin
+      disable_link();
+      stale_disables++;
+      wait_cycles(30);
+      u_ahb.write(REG_CTRL, 32'h1);
+      return;
+    end
+    #0.3;
+    pulse_core_reset(2000);
+    stale_resets++;
+    wait_cycles(2);
+  endtask
+
+  task automatic wait_sequenced_arrival(int limit_cycles, string reason);
+    int arrived;
+    arrived = u_device.arrived_sequenced;
+    for (int count = 0; count < limit_cycles; count++) begin
+      @(negedge clk_core);
+      if (u_device.arrived_sequenced != arrived)
+        return;
+    end
+    fail($sformatf("no sequenced frame arrived at the device within %0d cycles %s", limit_cycles, reason));
+  endtask
+
+  task automatic wait_responses(int count, int limit_cycles, string reason);
+    int target;
+    target = responses_total + count;
+    for (int index = 0; index < limit_cycles && responses_total < target; index++)
+      @(negedge clk_core);
+    if (responses_total < target)
+      fail($sformatf("%0d of %0d responses in %0d cycles %s", count - (target - responses_total), count,
+                     limit_cycles, reason));
+  endtask
+
+  task automatic run_nested_restart();
+    int rounds;
+    int resets;
+    int limit;
+    int second_after;
+    int after;
+    int enable;
+    string reason;
+    string afters;
+    resets = 3;
+    enable = 0;
+    void'($value$plusargs("resets=%d", resets));
+    void'($value$plusargs("by_enable=%d", enable));
+    restart_by_enable = enable != 0;
+    stale_echo_setup();
+    rounds = (u_device.device_delay > 1000) ? 6 : 20;
+    void'($value$plusargs("rounds=%d", rounds));
+    if (resets < 3 || rounds < 1)
+      fail($sformatf("nested restart: %0d restarts in %0d rounds asked, at least 3 in 1", resets, rounds));
+    limit = 4 * u_device.device_delay + 4000;
+    for (int round = 0; round < rounds; round++) begin
+      second_after = (rounds > 1) ? 10 + 190 * round / (rounds - 1) : 10;
+      afters = "";
+      relax_checks(40000 + 8 * u_device.device_delay);
+      restart_link();
+      wait_request_ready(limit, $sformatf("after the first restart of round %0d", round));
+      wait_cycles(second_after);
+      $display("nested restart round %0d: restart 2 at cycle %0d", round, cycle);
+      restart_link();
+      for (int restart = 3; restart <= resets; restart++) begin
+        after = (round + 3 * (restart - 3)) % 6;
+        reason = $sformatf("after restart %0d of round %0d", restart - 1, round);
+        wait_request_ready(limit, reason);
+        wait_sequenced_arrival(limit, reason);
+        wait_cycles(after);
+        $display("nested restart round %0d: restart %0d at cycle %0d", round, restart, cycle);
+        restart_link();
+        if (restart > 3)
+          afters = {afters, ", "};
+        afters = {afters, $sformatf("%0d", after)};
+      end
+      reason = $sformatf("after restart %0d of round %0d", resets, round);
+      wait_link_up(limit, reason);
+      wait_responses(100, limit, reason);
+      $display("nested restart round %0d: second restart %0d cycles after pe_req_ready rose, later ones %s cycles after a sequenced frame arrived at the device; link up again by cycle %0d, %0d responses checked so far",
+               round, second_after, afters, cycle, responses_total);
+    end
+    reason = "core resets";
+    if (restart_by_enable)
+      reason = "LINK_ENABLE 0 and 1";
+    $display("nested restart: %0d rounds of %0d restarts by %s; restart number %0d at the TX pins at the end, passed from 127 to 0 %0d times",
+             rounds, resets, reason, u_device.pin_number, u_device.pin_number_wraps);
+    stale_echo_finish("nested restart");
+  endtask
+
+  // LOST DEVICE HEADERS IN A RESTART
+  // Core resets in mid-traffic (LINK_ENABLE 0 and 1 with +by_enable=1) in the stale echo setting, the
+  // device acting on frames at once unless +device_delay is given. With +nested=1 each of these restarts
+  // comes 10 to 200 cycles after pe_req_ready rose after a first restart in mid-traffic, so that the device
+  // still echoes the first one's DOWN while the controller waits for the echo of the second. The first
+  // restart loses nothing and counts the frames that the device sends from acting on the restart's first
+  // DOWN header until the controller's first UP header arrives (K). Restart k then loses the k-th of those
+  // frames (it reaches the controller with a frame CRC error), for k = 1 to K + 2, or spread over that range
+  // in +rounds restarts. Each time the controller must send UP within max(512, D + 240) + D + 240 core
+  // cycles of the end of the reset or the write of LINK_ENABLE 1, D being the device delay, and 40
+  // responses must come back with their results. +quick_restarts=N first restarts N times, each 20 cycles
+  // after pe_req_ready rose, so that the restart number passes from 127 to 0 during the run.
+  task automatic run_restart_header_loss();
+    int rounds;
+    int frames;
+    int lose;
+    int bound;
+    int limit;
+    int delay;
+    int enable;
+    int nested;
+    int quick;
+    int second_after;
+    int up_starts;
+    int up_arrivals;
+    int up_cycles;
+    int up_worst;
+    int lost_before;
+    int lost_echo;
+    int lost_clear;
+    int lost_sequenced;
+    longint start_cycle;
+    logic [63:0] header;
+    string reason;
+    string kind;
+    enable = 0;
+    nested = 0;
+    quick = 0;
+    void'($value$plusargs("by_enable=%d", enable));
+    void'($value$plusargs("nested=%d", nested));
+    void'($value$plusargs("quick_restarts=%d", quick));
+    restart_by_enable = enable != 0;
+    stale_echo_setup(0);
+    delay = u_device.device_delay;
+    bound = ((delay + 240 > 512) ? delay + 240 : 512) + delay + 240;
+    limit = 4 * delay + 4000;
+    up_worst = 0;
+    lost_echo = 0;
+    lost_clear = 0;
+    lost_sequenced = 0;
+    frames = 0;
+    rounds = 0;
+    for (int count = 0; count < quick; count++) begin
+      relax_checks(40000 + 8 * delay);
+      restart_link();
+      wait_request_ready(limit, $sformatf("after quick restart %0d", count));
+      wait_cycles(20);
+    end
+    if (quick > 0)
+      $display("restart header loss: %0d quick restarts, restart number %0d at the TX pins", quick,
+               u_device.pin_number);
+    for (int round = 0; round <= rounds; round++) begin
+      if (round == 0)
+        lose = 0;
+      else
+        lose = (rounds > 1) ? 1 + (round - 1) * (frames + 1) / (rounds - 1) : 1;
+      relax_checks(40000 + 8 * delay);
+      second_after = 10 + (47 * round) % 191;
+      if (nested) begin
+        restart_link();
+        wait_request_ready(limit, $sformatf("after the first restart of round %0d", round));
+        wait_cycles(second_after);
+      end
+      reason = $sformatf("after restart %0d, which loses device frame %0d after DOWN", round, lose);
+      if (nested)
+        reason = $sformatf("%s, %0d cycles after pe_req_ready rose after a first restart", reason, second_after);
+      u_device.lose_after_next_down = lose;
+      lost_before = u_device.headers_lost;
+      up_starts = u_device.pin_up_starts;
+      up_arrivals = u_device.arrived_up_starts;
+      restart_link();
+      start_cycle = cycle;
+      wait_pin_up(up_starts, limit, reason);
+      up_cycles = int'(cycle - start_cycle);
+      if (round == 0) begin
+        for (int count = 0; count < limit && u_device.arrived_up_starts == up_arrivals; count++)
+          @(negedge clk_core);
+        frames = u_device.sent_since_down;
+        rounds = frames + 2;
+        void'($value$plusargs("rounds=%d", rounds));
+        $display("restart header loss: device delay %0d, first restart sent UP after %0d cycles; %0d device frames from acting on DOWN until the first UP header arrived; %0d restarts follow",
+                 delay, up_cycles, frames, rounds);
+      end
+      if (up_cycles > up_worst)
+        up_worst = up_cycles;
+      if (up_cycles > bound)
+        fail($sformatf("the controller sent UP %0d cycles %s, more than %0d", up_cycles, reason, bound));
+      wait_responses(40, limit, reason);
+      if (round > 0) begin
+        for (int count = 0; count < limit && u_device.headers_lost == lost_before; count++)
+          @(negedge clk_core);
+        if (u_device.headers_lost != lost_before + 1)
+          fail($sformatf("no device frame lost %s", reason));
+        header = u_device.lost_header;
+        if (header[0])
+          lost_sequenced++;
+        else if (header[27])
+          lost_echo++;
+        else
+          lost_clear++;
+      end
+    end
+    kind = "";
+    if (nested)
+      kind = " after a first restart";
+    $display("restart header loss: %0d restarts%s, each losing one of device frames 1 to %0d after DOWN: %0d with the restart echo, %0d null frames without it, %0d sequenced; UP at most %0d cycles after the restart (bound %0d)",
+             rounds, kind, frames + 2, lost_echo, lost_clear, lost_sequenced, up_worst, bound);
+    $display("restart header loss: restart number %0d at the TX pins at the end, passed from 127 to 0 %0d times",
+             u_device.pin_number, u_device.pin_number_wraps);
+    stale_echo_finish("restart header loss");
+  endtask
+
   // SHORT CORE RESETS AND THE CONFIGURATION
   // With LINK_ENABLE 0 and REPLAY_TIMEOUT 0x1234 written, core reset pulses of 300 to 1,200 ps at phases
   // spread over a whole clk_fab period: one pulse in each step of 1/pulses of the period, at a random point
@@ -2483,6 +2705,7 @@
     case (test_name)
       "long": watchdog_us = 120;
       "stale_echo", "stale_echo_nested", "reset_fabric_write": watchdog_us = 100;
+      "nested_restart", "restart_header_loss": watchdog_us = 1000;
       "reset_core_config": watchdog_us = 200;
       "reset_fabric_status": watchdog_us = 200;
       default: watchdog_us = 40;
@@ -2509,6 +2732,8 @@
       "long": run_long();
       "stale_echo": run_stale_echo();
       "stale_echo_nested": run_stale_echo_nested();
+      "nested_restart": run_nested_restart();
+      "restart_header_loss": run_restart_header_loss();
       "reset_core_config": run_reset_core_config();
       "reset_fabric_status": run_reset_fabric_status();
       "reset_fabric_write": run_reset_fabric_write();
