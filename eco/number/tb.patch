diff -ruN a/tb/smc_device_model.sv b/tb/smc_device_model.sv
--- a/tb/smc_device_model.sv
+++ b/tb/smc_device_model.sv
@@ -93,6 +93,7 @@
   bit link_up = 1'b0;
   logic [1:0] peer_state = LINK_DOWN;
   bit restart_echo = 1'b0;               // header bit 27: the last good controller header said DOWN
+  logic [6:0] restart_number = 7'd0;     // header bits 7:1: the restart number of that header
   logic [1:0] arrived_state = LINK_DOWN; // link state of the last good controller header, as it arrives
   int arrived_down_starts = 0;           // good DOWN headers that arrived after a header without DOWN
   int down_waiting = 0;                  // DOWN headers that arrived and are not yet acted on
@@ -139,6 +140,7 @@
   bit          last_sent_nak = 1'b0;
   logic [1:0]  last_sent_state = LINK_DOWN;
   bit          last_sent_echo = 1'b0;
+  logic [6:0]  last_sent_number = 7'd0;
   bit          duplicate_owed = 1'b0;
   bit          was_up = 1'b0;
   int          sequenced_sent = 0;
@@ -641,7 +643,7 @@
     end
 
     // Header fields
-    check(header[7:1] == 0 && header[27] == 1'b0 && header[63:31] == 0 && frame[479:448] == 0,
+    check(header[27] == 1'b0 && header[63:31] == 0 && frame[479:448] == 0,
           $sformatf("reserved header or frame bits set (header %h)", header));
     check(header[26:25] != 2'd3, "link state 3 in a header");
     check(sequenced == (header[30:28] != 0), $sformatf("sequenced bit does not match the slot bits (header %h)", header));
@@ -652,6 +654,7 @@
     // after it has discarded every old command, response and sequence number, and only while the last good
     // controller header said DOWN; lane retraining (TRAIN) never sets it.
     // The controller leaves DOWN only after this device has seen that DOWN and echoed its restart
+    restart_number = header[7:1];
     if (header[26:25] != LINK_DOWN && down_missed)
       left_down_unseen++;
     down_missed = 1'b0;
@@ -869,6 +872,7 @@
     frame[23:16] = expected_seq;
     frame[24] = nak_state;
     frame[26:25] = receiver_aligned ? LINK_UP : LINK_TRAIN;
+    frame[7:1] = restart_number;
     frame[27] = restart_echo;
     frame[30:28] = slot_valid;
     frame[447:64] = slots;
@@ -904,6 +908,7 @@
     last_sent_nak = nak_state;
     last_sent_state = frame[26:25];
     last_sent_echo = restart_echo;
+    last_sent_number = restart_number;
     duplicate_owed = 1'b0;
     cycles_since_header = 0;
   endtask
@@ -1053,7 +1058,7 @@
 
     header_owed = expected_seq != last_sent_ack || nak_state != last_sent_nak
                   || (receiver_aligned ? LINK_UP : LINK_TRAIN) != last_sent_state
-                  || restart_echo != last_sent_echo || duplicate_owed
+                  || restart_echo != last_sent_echo || restart_number != last_sent_number || duplicate_owed
                   || cycles_since_header >= 28 && (unacked.size() != 0 || nak_state
                                                    || now_ps() - last_sequenced_ps < 400 * CORE_PS)
                   || cycles_since_header >= train_header_cycles && !link_up;
