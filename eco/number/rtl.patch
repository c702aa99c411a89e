diff -ruN a/rtl/smc_pkg.sv b/rtl/smc_pkg.sv
--- a/rtl/smc_pkg.sv
+++ b/rtl/smc_pkg.sv
@@ -10,6 +10,8 @@
 
   // FRAME HEADER FIELDS
   localparam int HDR_SEQUENCED = 0;
+  localparam int HDR_RESTART_LSB = 1;
+  localparam int RESTART_BITS = 7;
   localparam int HDR_SEQ_LSB = 8;
   localparam int HDR_ACK_LSB = 16;
   localparam int HDR_NAK = 24;
diff -ruN a/rtl/smc_rx_frame_check.sv b/rtl/smc_rx_frame_check.sv
--- a/rtl/smc_rx_frame_check.sv
+++ b/rtl/smc_rx_frame_check.sv
@@ -10,6 +10,7 @@
 
   // LINK CONTROL
   input  logic [1:0]   link_state,
+  input  logic [6:0]   restart_number,
   input  logic         core_flush,
 
   // HEADER STATE
@@ -23,6 +24,7 @@
   output logic         duplicate_frame,
   output logic         peer_header_good,  // a good frame arrived, also while the link is DOWN
   output logic         peer_restart_echo, // its restart echo bit
+  output logic [6:0]   peer_restart_number, // and the restart number returned with it
 
   // ARRIVAL QUEUES
   input  logic         even_room_two,
@@ -72,6 +74,7 @@
   logic        frame_q;
   logic        any_frame_q;
   logic        echo_q;
+  logic [6:0]  number_q;
   logic [31:0] crc_calc_q;
   logic [31:0] crc_received_q;
   logic        sequenced_q;
@@ -105,6 +108,7 @@
     nak_q <= row_data[HDR_NAK];
     link_q <= row_data[HDR_LINK_LSB +: 2];
     echo_q <= row_data[HDR_RESTART_ECHO];
+    number_q <= row_data[HDR_RESTART_LSB +: RESTART_BITS];
     even_hit_q <= even_hit;
     odd_hit_q <= odd_hit;
     even_two_q <= (even_hit == 3'b011) | (even_hit == 3'b101) | (even_hit == 3'b110);
@@ -198,16 +202,18 @@
 
   always_ff @(posedge clk_core) begin
     peer_restart_echo <= echo_q;
+    peer_restart_number <= number_q;
   end
 
-  // The peer is up only on a good header with link state UP and the restart echo clear. The device sent it
-  // after acting on one of our TRAIN or UP headers, so every echo of its last restart has already arrived.
-  // Peer link state is forgotten whenever the receiver is not aligned.
+  // The peer is up only on a good header with link state UP, the restart echo clear and our restart number.
+  // The device sent it after acting on one of this restart's TRAIN or UP headers, so it has acted on every
+  // frame that we sent before this restart's DOWN. Peer link state is forgotten whenever the receiver is not
+  // aligned.
   always_ff @(posedge clk_core) begin
     if (!rst_core_n || core_flush || !rx_aligned)
       peer_up <= 1'b0;
     else if (frame_good)
-      peer_up <= (link_q == LINK_UP) & !echo_q;
+      peer_up <= (link_q == LINK_UP) & !echo_q & (number_q == restart_number);
   end
 
   // OUTPUTS
diff -ruN a/rtl/smc_rx_path.sv b/rtl/smc_rx_path.sv
--- a/rtl/smc_rx_path.sv
+++ b/rtl/smc_rx_path.sv
@@ -33,10 +33,12 @@
   output logic         duplicate_frame,
   output logic         peer_header_good,
   output logic         peer_restart_echo,
+  output logic [6:0]   peer_restart_number,
   output logic [8:0]   retire_ptr,
 
   // FROM THE TRANSMIT SIDE
   input  logic [1:0]   link_state,
+  input  logic [6:0]   restart_number,
   input  logic         core_flush,
   input  logic [8:0]   alloc_ptr,
   input  logic         ts_wr_en,
@@ -82,6 +84,7 @@
     .row_data(row_data),
     .rx_aligned(rx_aligned),
     .link_state(link_state),
+    .restart_number(restart_number),
     .core_flush(core_flush),
     .peer_up(peer_up),
     .peer_hdr_valid(peer_hdr_valid),
@@ -93,6 +96,7 @@
     .duplicate_frame(duplicate_frame),
     .peer_header_good(peer_header_good),
     .peer_restart_echo(peer_restart_echo),
+    .peer_restart_number(peer_restart_number),
     .even_room_two(even_room_two),
     .even_room_three(even_room_three),
     .odd_room_two(odd_room_two),
diff -ruN a/rtl/smc_top.sv b/rtl/smc_top.sv
--- a/rtl/smc_top.sv
+++ b/rtl/smc_top.sv
@@ -92,6 +92,16 @@
     .rst_out_n(rst_core_n_sync)
   );
 
+  // FABRIC RESET IN THE CORE DOMAIN
+  // Only with the core reset: both resets together, as at power-up, restart the link's restart numbers
+  logic fabric_rst_core_n;
+
+  smc_reset_sync u_fabric_reset_core_sync (
+    .clk(clk_core),
+    .rst_in_n(ahb_hresetn),
+    .rst_out_n(fabric_rst_core_n)
+  );
+
   // LANE BUSES (lane k at bit k, [64k+63:64k], [5k+4:5k], [4k+3:4k])
   logic [7:0]   rxq_pop;
   logic         rxq_realign;
@@ -120,10 +130,12 @@
   logic         duplicate_frame;
   logic         peer_header_good;
   logic         peer_restart_echo;
+  logic [6:0]   peer_restart_number;
   logic [8:0]   retire_ptr;
 
   // TRANSMIT SIDE TO RECEIVE SIDE
   logic [1:0]   link_state;
+  logic [6:0]   restart_number;
   logic         core_flush;
   logic [8:0]   alloc_ptr;
   logic         ts_wr_en;
@@ -148,6 +160,7 @@
   smc_top_tx_path u_tx_path (
     .clk_core(clk_core),
     .rst_core_n(rst_core_n_sync),
+    .fabric_rst_n(fabric_rst_core_n),
     .scan_en(scan_en),
     .pe_req_valid(pe_req_valid),
     .pe_req_ready(pe_req_ready),
@@ -162,11 +175,13 @@
     .duplicate_frame(duplicate_frame),
     .peer_header_good(peer_header_good),
     .peer_restart_echo(peer_restart_echo),
+    .peer_restart_number(peer_restart_number),
     .link_train_req(link_train_req),
     .retire_ptr(retire_ptr),
     .cfg_link_enable(cfg_link_enable),
     .cfg_replay_timeout(cfg_replay_timeout),
     .link_state(link_state),
+    .restart_number(restart_number),
     .core_flush(core_flush),
     .alloc_ptr(alloc_ptr),
     .ts_wr_en(ts_wr_en),
@@ -227,8 +242,10 @@
     .duplicate_frame(duplicate_frame),
     .peer_header_good(peer_header_good),
     .peer_restart_echo(peer_restart_echo),
+    .peer_restart_number(peer_restart_number),
     .retire_ptr(retire_ptr),
     .link_state(link_state),
+    .restart_number(restart_number),
     .core_flush(core_flush),
     .alloc_ptr(alloc_ptr),
     .ts_wr_en(ts_wr_en),
diff -ruN a/rtl/smc_top_builder.sv b/rtl/smc_top_builder.sv
--- a/rtl/smc_top_builder.sv
+++ b/rtl/smc_top_builder.sv
@@ -16,6 +16,7 @@
   // LINK AND HEADER FIELDS
   input  logic         link_up,
   input  logic [1:0]   link_field,        // link state, sent in every header
+  input  logic [6:0]   restart_number,    // sent in every header
   input  logic [7:0]   local_ack,
   input  logic         local_nak,
   input  logic         duplicate_frame,
@@ -44,6 +45,7 @@
 );
 
   import smc_pkg::HDR_SEQUENCED;
+  import smc_pkg::HDR_RESTART_LSB;
   import smc_pkg::HDR_SEQ_LSB;
   import smc_pkg::HDR_ACK_LSB;
   import smc_pkg::HDR_NAK;
@@ -186,6 +188,7 @@
   always_comb begin
     header = '0;
     header[HDR_SEQUENCED] = new_emit;
+    header[HDR_RESTART_LSB +: 7] = restart_number;
     header[HDR_SEQ_LSB +: 8] = seq_q & {8{new_emit}};
     header[HDR_ACK_LSB +: 8] = local_ack;
     header[HDR_NAK] = local_nak;
@@ -197,6 +200,7 @@
   always_comb begin
     replay_header = '0;
     replay_header[HDR_SEQUENCED] = 1'b1;
+    replay_header[HDR_RESTART_LSB +: 7] = restart_number;
     replay_header[HDR_SEQ_LSB +: 8] = replay_seq;
     replay_header[HDR_ACK_LSB +: 8] = local_ack;
     replay_header[HDR_NAK] = local_nak;
diff -ruN a/rtl/smc_top_link.sv b/rtl/smc_top_link.sv
--- a/rtl/smc_top_link.sv
+++ b/rtl/smc_top_link.sv
@@ -2,14 +2,17 @@
 module smc_top_link (
   input  logic       clk_core,
   input  logic       rst_core_n,
+  input  logic       fabric_rst_n,      // synchronized to clk_core
   input  logic       cfg_link_enable,
   input  logic       rx_aligned,
   input  logic       peer_up,
   input  logic       peer_header_good,  // a good peer frame, also while DOWN
-  input  logic       peer_restart_echo, // with it: the peer has restarted for our DOWN
+  input  logic       peer_restart_echo, // with it: the peer has restarted for a DOWN
+  input  logic [6:0] peer_restart_number, // the restart number of the header that it last acted on
   input  logic       link_train_req,
   input  logic       lane_stalled,      // a lane's TX side is in reset
   output logic [1:0] link_state,
+  output logic [6:0] restart_number,    // sent in every header
   output logic       core_flush,
   output logic       link_up,
   output logic       up_entry
@@ -28,6 +31,8 @@
 
   logic [1:0] state;
   logic [1:0] state_next;
+  logic [6:0] number_q;
+  logic       number_used_q;
   logic [8:0] down_count;
   logic       echo_window;
   logic       echo_seen;
@@ -73,18 +78,37 @@
     end
   end
 
+  // RESTART NUMBER
+  // Kept across a core reset and LINK_ENABLE, so that the device's headers name the restart they answer. A
+  // number moves on at the start of a DOWN once a restart has left DOWN with it; a number that two restarts
+  // share was then carried only by the earlier one's DOWN headers. Both resets together, as at power-up,
+  // start again from 0.
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n && !fabric_rst_n) begin
+      number_q <= '0;
+      number_used_q <= 1'b0;
+    end else if ((!rst_core_n || (state_next == LINK_DOWN)) && number_used_q) begin
+      number_q <= number_q + 7'd1;
+      number_used_q <= 1'b0;
+    end else if (rst_core_n && (state == LINK_DOWN) && (state_next == LINK_TRAIN)) begin
+      number_used_q <= 1'b1;
+    end
+  end
+
   // RESTART ECHO
-  // Taken from the latest good peer header in the echo window; lane retraining never looks at it.
+  // Taken from the latest good peer header in the echo window, and only with our restart number; lane
+  // retraining never looks at it.
   assign echo_window = (state == LINK_DOWN) & (down_count >= ECHO_FROM);
 
   always_ff @(posedge clk_core) begin
     if (!rst_core_n || !echo_window)
       echo_seen <= 1'b0;
     else if (peer_header_good)
-      echo_seen <= peer_restart_echo;
+      echo_seen <= peer_restart_echo & (peer_restart_number == number_q);
   end
 
   assign link_state = state;
+  assign restart_number = number_q;
   assign core_flush = flush_q;
   assign link_up = (state == LINK_UP);
   assign up_entry = up_entry_q;
diff -ruN a/rtl/smc_top_tx_path.sv b/rtl/smc_top_tx_path.sv
--- a/rtl/smc_top_tx_path.sv
+++ b/rtl/smc_top_tx_path.sv
@@ -2,6 +2,7 @@
 module smc_top_tx_path (
   input  logic         clk_core,
   input  logic         rst_core_n,
+  input  logic         fabric_rst_n,      // synchronized to clk_core
   input  logic         scan_en,
 
   // PACKET-ENGINE REQUESTS
@@ -20,6 +21,7 @@
   input  logic         duplicate_frame,   // a frame already received came again
   input  logic         peer_header_good,
   input  logic         peer_restart_echo,
+  input  logic [6:0]   peer_restart_number,
   input  logic         link_train_req,
   input  logic [8:0]   retire_ptr,
 
@@ -31,6 +33,7 @@
 
   // TO THE RECEIVE SIDE
   output logic [1:0]   link_state,
+  output logic [6:0]   restart_number,
   output logic         core_flush,
   output logic [8:0]   alloc_ptr,
   output logic         ts_wr_en,
@@ -95,14 +98,17 @@
   smc_top_link u_link (
     .clk_core(clk_core),
     .rst_core_n(rst_core_n),
+    .fabric_rst_n(fabric_rst_n),
     .cfg_link_enable(cfg_link_enable),
     .rx_aligned(rx_aligned),
     .peer_up(peer_up),
     .peer_header_good(peer_header_good),
     .peer_restart_echo(peer_restart_echo),
+    .peer_restart_number(peer_restart_number),
     .link_train_req(link_train_req),
     .lane_stalled(lane_stalled),
     .link_state(link_state),
+    .restart_number(restart_number),
     .core_flush(core_flush),
     .link_up(link_up),
     .up_entry(up_entry)
@@ -174,6 +180,7 @@
     .input_valid(input_valid),
     .link_up(link_up),
     .link_field(link_state),
+    .restart_number(restart_number),
     .local_ack(local_ack),
     .local_nak(local_nak),
     .duplicate_frame(duplicate_frame),
