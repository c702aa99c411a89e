diff -ruN a/tb/smc_device_model.sv b/tb/smc_device_model.sv
--- a/tb/smc_device_model.sv	2026-12-23 11:59:47.715038681 +0000
+++ b/tb/smc_device_model.sv	2026-12-23 13:21:35.136700675 +0000
@@ -27,6 +27,9 @@
   bit check_timers = 1'b1;               // acknowledgement and header spacing checks
   int marker_spread_words = 6;           // markers of one token launch this close together on all lanes
   int debug_frames = 0;                  // print this many received frames
+  int device_delay = 0;                  // device cycles from a frame's arrival to acting on it (header
+                                         // fields, restart and commands, in arrival order); 0 acts at once.
+                                         // The link state sent is UP whenever the receiver is aligned.
 
   // Device-to-controller errors
   int send_corrupt_every = 0;            // every Nth sequenced frame
@@ -38,6 +41,7 @@
   bit send_corrupt_no_echo = 1'b0;       // every frame without the restart echo
   int send_marker_error_lane = -1;       // the next marker on this lane, three bits inverted
   int send_diag_error_lane = -1;         // the next diagnostic header on this lane, three bits inverted
+  int send_diag_crc_error_lane = -1;     // the next diagnostic word on this lane, one lane CRC bit inverted
   int near_error_every = 0;              // every Nth marker, diagnostic header or skip word, one or two bits
                                          // inverted, which the controller must still recognize
 
@@ -89,6 +93,15 @@
   bit link_up = 1'b0;
   logic [1:0] peer_state = LINK_DOWN;
   bit restart_echo = 1'b0;               // header bit 27: the last good controller header said DOWN
+  logic [1:0] arrived_state = LINK_DOWN; // link state of the last good controller header, as it arrives
+  int arrived_down_starts = 0;           // good DOWN headers that arrived after a header without DOWN
+  int down_waiting = 0;                  // DOWN headers that arrived and are not yet acted on
+  int up_before_restart = 0;             // UP headers that arrived while a DOWN header still waited
+  logic [1:0] acted_state = LINK_DOWN;   // link state of the last good controller header acted on
+  int acted_down_starts = 0;             // as arrived_down_starts, counted when acted on
+  int left_down_unacted = 0;             // controller DOWN periods that ended before the device acted on them
+  logic [63:0] diag_crc_error_word = '0; // the last diagnostic word sent with a lane CRC error
+  int diag_crc_errors_sent = 0;
 
   // FRAME LAYER STATE
   typedef struct packed {
@@ -243,6 +256,8 @@
   int         burst_min_frames = 32;
   int         burst_slowest_ps = 0;           // largest mean launch spacing of those bursts
   int         burst_slowest_frames = 0;
+  logic [1:0] pin_state = LINK_DOWN;          // link state in lane 0's last header word at the TX pins
+  int         pin_up_starts = 0;              // headers at the TX pins that went to UP from another state
 
   function automatic void close_burst();
     int spacing_ps;
@@ -264,6 +279,9 @@
     logic [7:0] behind;
     seq = header[15:8];
     behind = header_next_new - seq;
+    if (header[26:25] == LINK_UP && pin_state != LINK_UP)
+      pin_up_starts++;
+    pin_state = header[26:25];
     if (header[26:25] == LINK_DOWN) begin
       close_burst();
       header_next_new = 8'd0;
@@ -464,7 +482,7 @@
           launch_ps[lane] = entry.launch_ps;
           after_marker[lane] = entry.after_marker;
         end
-        receive_frame(frame, launch_ps, after_marker);
+        take_frame(frame, launch_ps, after_marker);
       end else begin
         check(1'b0, $sformatf("tokens not in the same frame position on all lanes (%0d of 8 lanes at a marker)", markers));
         marker_aligned = 1'b0;
@@ -478,6 +496,73 @@
   endtask
 
   // ======================================================================
+  // DELAYED ACTION
+  // ======================================================================
+  // A device may act on a frame some time after it arrives, as long as it acts on frames in arrival
+  // order. With device_delay set, each frame waits that many device cycles before receive_frame.
+  typedef struct packed {
+    logic [511:0]     frame;
+    logic [7:0][63:0] launch_ps;
+    logic [7:0]       after_marker;
+    longint           due_ps;
+  } delayed_frame_t;
+
+  delayed_frame_t delayed_frames [$];
+
+  function automatic void note_acted(logic [511:0] frame);
+    if (frame[511:480] != frame_crc(frame))
+      return;
+    if (frame[26:25] == LINK_DOWN) begin
+      down_waiting--;
+      if (acted_state != LINK_DOWN)
+        acted_down_starts++;
+    end
+    acted_state = frame[26:25];
+  endfunction
+
+  task automatic take_frame(logic [511:0] frame, longint launch_ps [8], bit after_marker [8]);
+    delayed_frame_t entry;
+    if (frame[511:480] == frame_crc(frame)) begin
+      if (frame[26:25] == LINK_DOWN && arrived_state != LINK_DOWN)
+        arrived_down_starts++;
+      if (frame[26:25] != LINK_DOWN && arrived_state == LINK_DOWN && acted_down_starts != arrived_down_starts)
+        left_down_unacted++;
+      if (frame[26:25] == LINK_UP && down_waiting != 0)
+        up_before_restart++;
+      if (frame[26:25] == LINK_DOWN)
+        down_waiting++;
+      arrived_state = frame[26:25];
+    end
+    if (device_delay == 0) begin
+      note_acted(frame);
+      receive_frame(frame, launch_ps, after_marker);
+      return;
+    end
+    entry.frame = frame;
+    for (int lane = 0; lane < 8; lane++) begin
+      entry.launch_ps[lane] = launch_ps[lane];
+      entry.after_marker[lane] = after_marker[lane];
+    end
+    entry.due_ps = now_ps() + longint'(device_delay) * CORE_PS;
+    delayed_frames.push_back(entry);
+  endtask
+
+  task automatic act_delayed();
+    delayed_frame_t entry;
+    longint launch_ps [8];
+    bit after_marker [8];
+    while (delayed_frames.size() != 0 && delayed_frames[0].due_ps <= now_ps()) begin
+      entry = delayed_frames.pop_front();
+      for (int lane = 0; lane < 8; lane++) begin
+        launch_ps[lane] = entry.launch_ps[lane];
+        after_marker[lane] = entry.after_marker[lane];
+      end
+      note_acted(entry.frame);
+      receive_frame(entry.frame, launch_ps, after_marker);
+    end
+  endtask
+
+  // ======================================================================
   // RECEIVE FRAMES
   // ======================================================================
   function automatic bit frame_has_tag(logic [511:0] frame, int tag);
@@ -741,6 +826,12 @@
         send_diag_error_lane = -1;
         send_injected_ps = now_ps();
       end
+      // Bits 35:4 of a token carry the lane CRC bits to invert in its diagnostic word
+      if (send_diag_crc_error_lane == lane) begin
+        entry.data[35:4] = 32'd1 << random_below(random_state, 32);
+        send_diag_crc_error_lane = -1;
+        send_injected_ps = now_ps();
+      end
       out_queue[lane].push_back(entry);
     end
     token_count++;
@@ -973,6 +1064,7 @@
   always @(posedge clk_device) begin
     if (!hold_receive)
       assemble();
+    act_delayed();
     transmit_cycle();
   end
 
@@ -982,6 +1074,7 @@
   int          out_control_words [8];
   bit          out_diag_pending [8];
   logic [27:0] out_diag_error [8];
+  logic [31:0] out_diag_crc_error [8];
   logic [3:0]  out_diag_count [8];
   logic [57:0] out_history [8];
   logic [31:0] out_crc [8];
@@ -991,6 +1084,7 @@
     for (int lane = 0; lane < 8; lane++) begin
       out_diag_pending[lane] = 1'b0;
       out_diag_error[lane] = '0;
+      out_diag_crc_error[lane] = '0;
       out_diag_count[lane] = '0;
       out_history[lane] = '1;
       out_crc[lane] = '1;
@@ -1025,7 +1119,12 @@
       error = 64'd0;
       if (out_diag_pending[lane]) begin
         out_diag_pending[lane] = 1'b0;
-        word = {DIAG_HEADER ^ out_diag_error[lane], out_diag_count[lane], out_previous_crc[lane]};
+        word = {DIAG_HEADER ^ out_diag_error[lane], out_diag_count[lane],
+                out_previous_crc[lane] ^ out_diag_crc_error[lane]};
+        if (out_diag_crc_error[lane] != 0) begin
+          diag_crc_error_word = word;
+          diag_crc_errors_sent++;
+        end
       end else if (out_queue[lane].size() != 0) begin
         entry = out_queue[lane].pop_front();
         error = entry.error;
@@ -1036,6 +1135,7 @@
           out_history[lane] = '1;
           out_diag_pending[lane] = 1'b1;
           out_diag_error[lane] = entry.data[63:36];
+          out_diag_crc_error[lane] = entry.data[35:4];
           out_diag_count[lane] = entry.data[3:0];
         end else begin
           history = out_history[lane];
diff -ruN a/tb/smc_tb_ahb_master.sv b/tb/smc_tb_ahb_master.sv
--- a/tb/smc_tb_ahb_master.sv	2026-12-23 11:59:47.715079257 +0000
+++ b/tb/smc_tb_ahb_master.sv	2026-12-23 13:21:35.136150392 +0000
@@ -19,6 +19,7 @@
   int longest_wait = 0;
   logic [11:0] longest_wait_address = '0;
   bit longest_wait_write = 1'b0;
+  longint address_end_ps = 0;       // the edge that ended the last address phase
 
   initial begin
     hsel = 1'b0;
@@ -29,9 +30,10 @@
     hwdata = '0;
   end
 
-  // With at_once set, the address phase starts now (the caller is at a falling edge)
+  // With at_once set, the address phase starts now (the caller is at a falling edge). The size is HSIZE:
+  // 0 byte, 1 halfword, 2 word; write data goes on the byte lanes that the address selects.
   task automatic transfer(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data,
-                          input bit at_once = 1'b0);
+                          input bit at_once = 1'b0, input logic [2:0] size = 3'b010);
     int waits;
     if (!at_once)
       @(negedge clk);
@@ -39,7 +41,7 @@
     htrans = 2'b10;
     haddr = address;
     hwrite = write;
-    hsize = 3'b010;
+    hsize = size;
 
     // Address phase
     waits = 0;
@@ -49,6 +51,7 @@
       if (waits > 32)
         fail($sformatf("AHB address phase at %h never accepted", address));
     end while (!hreadyout);
+    address_end_ps = now_ps();
 
     // Data phase
     @(negedge clk);
@@ -78,6 +81,11 @@
     transfer(1'b1, address, data, unused, at_once);
   endtask
 
+  task automatic write_sized(logic [11:0] address, logic [31:0] data, logic [2:0] size, input bit at_once = 1'b0);
+    logic [31:0] unused;
+    transfer(1'b1, address, data, unused, at_once, size);
+  endtask
+
   task automatic read(logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
     transfer(1'b0, address, 32'h0, data, at_once);
   endtask
diff -ruN a/tb/smc_top_tb.sv b/tb/smc_top_tb.sv
--- a/tb/smc_top_tb.sv	2026-12-23 11:59:47.715001622 +0000
+++ b/tb/smc_top_tb.sv	2026-12-23 15:10:53.817361566 +0000
@@ -1758,6 +1758,630 @@
     run_stream(cycles - int'(cycle), 5);
     finish_test();
   endtask
+
+  // ======================================================================
+  // RESTART AND RESET RUNS
+  // ======================================================================
+  // LINK_ENABLE = 0 drops every request in flight, as a core reset does. The scoreboard drops them when
+  // the first DOWN header of that disable reaches the device: the controller has flushed them by then.
+  function automatic void drop_outstanding();
+    expected.delete();
+    resync_pending = 1'b1;
+    next_index = 0;
+    response_held = 1'b0;
+    last_progress = cycle;
+  endfunction
+
+  // Writes CTRL and drops the outstanding requests when the disable's DOWN headers reach the device
+  task automatic disable_link();
+    int starts;
+    starts = u_device.arrived_down_starts;
+    u_ahb.write(REG_CTRL, 32'h0);
+    fork
+      begin
+        for (int count = 0; count < 2000 && u_device.arrived_down_starts == starts; count++)
+          @(negedge clk_core);
+        if (u_device.arrived_down_starts == starts)
+          fail("LINK_ENABLE 0: no DOWN header reached the device within 2,000 cycles");
+        drop_outstanding();
+      end
+    join_none
+  endtask
+
+  task automatic wait_request_ready(int limit_cycles, string reason);
+    for (int count = 0; count < limit_cycles; count++) begin
+      @(negedge clk_core);
+      if (pe_req_ready)
+        return;
+    end
+    fail($sformatf("pe_req_ready did not rise within %0d cycles %s", limit_cycles, reason));
+  endtask
+
+  // Waits until a header with link state UP leaves lane 0's TX pins after another state, the first since
+  // the count was starts
+  task automatic wait_pin_up(int starts, int limit_cycles, string reason);
+    for (int count = 0; count < limit_cycles; count++) begin
+      @(negedge clk_core);
+      if (u_device.pin_up_starts != starts)
+        return;
+    end
+    fail($sformatf("no UP header at the TX pins within %0d cycles %s", limit_cycles, reason));
+  endtask
+
+  task automatic pulse_core_reset(int width_ps);
+    rst_core_n = 1'b0;
+    #(real'(width_ps) / 1000.0);
+    rst_core_n = 1'b1;
+  endtask
+
+  // A fabric reset at the given phase after a rising clk_fab edge; returns when ahb_hresetn rises
+  task automatic pulse_fabric_reset(int phase_ps, int width_ps);
+    @(posedge clk_fab);
+    #(real'(phase_ps) / 1000.0);
+    ahb_hresetn = 1'b0;
+    #(real'(width_ps) / 1000.0);
+    ahb_hresetn = 1'b1;
+  endtask
+
+  // An AHB access in the first clk_fab cycle after a reset ends, called as the reset pin rises. With
+  // after_sync clear the address phase starts at the first falling edge (for the fabric reset, while the
+  // synchronized reset still holds); with it set, in the first cycle after the synchronized fabric reset
+  // has released (two rising edges after the pin). A write is read back.
+  task automatic first_cycle_access(bit after_sync, bit write, logic [11:0] address, logic [31:0] value,
+                                    string reason);
+    logic [31:0] data;
+    if (after_sync) begin
+      @(posedge clk_fab);
+      @(posedge clk_fab);
+    end
+    @(negedge clk_fab);
+    if (write) begin
+      u_ahb.write(address, value, 1'b1);
+      u_ahb.read(address, data);
+    end else begin
+      u_ahb.read(address, data, 1'b1);
+    end
+    if (data != value)
+      fail($sformatf("%s: %s at %h in the first cycle %s reads %h, expected %h", reason, write ? "write" : "read",
+                     address, after_sync ? "after the synchronized reset" : "after the reset pin rose", data, value));
+  endtask
+
+  // Reads CTRL and REPLAY_TIMEOUT until both show the given values
+  task automatic wait_config(logic link_enable, logic [15:0] timeout, string reason);
+    logic [31:0] ctrl;
+    logic [31:0] replay_timeout;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      u_ahb.read(REG_CTRL, ctrl);
+      u_ahb.read(REG_REPLAY_TIMEOUT, replay_timeout);
+      if (ctrl[0] == link_enable && replay_timeout[15:0] == timeout)
+        return;
+    end
+    fail($sformatf("CTRL %h and REPLAY_TIMEOUT %h %s, expected %h and %h", ctrl, replay_timeout, reason, link_enable,
+                   timeout));
+  endtask
+
+  // STALE RESTART ECHO
+  // The device acts on each frame device_delay cycles (700 unless +device_delay is given) after it arrives,
+  // and sends UP whenever its receiver is aligned. Echoes of one restart then keep arriving for about that
+  // long after the device has received a new DOWN. A request whose tag was in use before the DOWN must get
+  // its own result, never the old request's. The traffic is a full-rate mix on 32 words, so that old and
+  // new requests of one tag differ in address, opcode or operand, and REPLAY_TIMEOUT is 8000 so that the
+  // slow acknowledgements start no replay.
+  int stale_resets = 0;
+  int stale_disables = 0;
+
+  task automatic stale_echo_setup();
+    if (!$test$plusargs("device_delay"))
+      u_device.device_delay = 700;
+    u_device.check_timers = 1'b0;
+    u_device.replay_timeout = u_device.device_delay + 512;
+    configure_lanes(1'b0, 4);
+    bring_up(1'b0);
+    u_ahb.write(REG_REPLAY_TIMEOUT, 32'd8000);
+    wait_config(1'b1, 16'd8000, "after writing REPLAY_TIMEOUT 8000");
+    address_range = 32;
+    stream_kind = 0;
+    gap_percent = 0;
+    stream_on = 1'b1;
+    wait_cycles(600);
+  endtask
+
+  // Sequence A: a core reset in mid-traffic, then a second one 5 cycles (+second_reset_after) after
+  // pe_req_ready rose. Returns when pe_req_ready rises after the second, with the count of UP headers at
+  // the TX pins at that reset.
+  task automatic stale_echo_resets(output int pin_up_starts);
+    int second_after;
+    second_after = 5;
+    void'($value$plusargs("second_reset_after=%d", second_after));
+    relax_checks(40000);
+    #0.3;
+    pulse_core_reset(2000);
+    stale_resets++;
+    wait_cycles(2);
+    wait_request_ready(8000, "after the first core reset");
+    $display("stale echo: pe_req_ready rose at cycle %0d after the first core reset, device restarts %0d", cycle,
+             u_device.restart_count);
+    wait_cycles(second_after);
+    $display("stale echo: second core reset %0d cycles after pe_req_ready rose", second_after);
+    #0.3;
+    pulse_core_reset(2000);
+    stale_resets++;
+    pin_up_starts = u_device.pin_up_starts;
+    wait_cycles(2);
+    wait_request_ready(8000, "after the second core reset");
+    $display("stale echo: pe_req_ready rose at cycle %0d after the second core reset, device restarts %0d", cycle,
+             u_device.restart_count);
+  endtask
+
+  // Sequence B: LINK_ENABLE 0 and 1, then 0 again 5 cycles after pe_req_ready rose and 1 30 cycles later
+  task automatic stale_echo_disables();
+    relax_checks(40000);
+    disable_link();
+    stale_disables++;
+    wait_cycles(100);
+    u_ahb.write(REG_CTRL, 32'h1);
+    wait_request_ready(8000, "after the first LINK_ENABLE 0");
+    $display("stale echo: pe_req_ready rose at cycle %0d after the first LINK_ENABLE 0, device restarts %0d", cycle,
+             u_device.restart_count);
+    wait_cycles(5);
+    disable_link();
+    stale_disables++;
+    wait_cycles(30);
+    u_ahb.write(REG_CTRL, 32'h1);
+    wait_request_ready(8000, "after the second LINK_ENABLE 0");
+    $display("stale echo: pe_req_ready rose at cycle %0d after the second LINK_ENABLE 0, device restarts %0d", cycle,
+             u_device.restart_count);
+    wait_link_up(8000, "after the second LINK_ENABLE 0");
+    wait_cycles(1500);
+  endtask
+
+  task automatic stale_echo_finish(string name);
+    stream_on = 1'b0;
+    drain(40000);
+    $display("%s: device delay %0d cycles, %0d core resets, %0d link disables, %0d requests, %0d responses checked, device restarts %0d",
+             name, u_device.device_delay, stale_resets, stale_disables, accepted_total, responses_total,
+             u_device.restart_count);
+    $display("%s: DOWN periods that ended before the device had acted on them (on an older echo) %0d, UP headers sent while a DOWN header waited at the device %0d",
+             name, u_device.left_down_unacted, u_device.up_before_restart);
+    finish_test();
+  endtask
+
+  // Sequences A and B, three times unless +rounds is given: how many commands of a short UP leave the TX
+  // pins before the next DOWN depends on the phase of the AHB write to the core clock
+  task automatic run_stale_echo();
+    int pin_up_starts;
+    int rounds;
+    rounds = 3;
+    void'($value$plusargs("rounds=%d", rounds));
+    stale_echo_setup();
+    for (int round = 0; round < rounds; round++) begin
+      stale_echo_resets(pin_up_starts);
+      wait_link_up(8000, "after the second core reset");
+      wait_cycles(1500);
+      stale_echo_disables();
+    end
+    stale_echo_finish("stale echo");
+  endtask
+
+  // Probe of nested restarts: after sequence A, core resets 1 to 5 cycles after an UP header leaves the TX
+  // pins, while the device may still hold the commands of that short UP and has not yet acted on the new DOWN
+  task automatic run_stale_echo_nested();
+    int pin_up_starts;
+    stale_echo_setup();
+    stale_echo_resets(pin_up_starts);
+    for (int round = 0; round < 5; round++) begin
+      relax_checks(40000);
+      wait_pin_up(pin_up_starts, 8000, $sformatf("before nested core reset %0d", round + 1));
+      wait_cycles(1 + round);
+      #0.3;
+      pulse_core_reset(2000);
+      stale_resets++;
+      pin_up_starts = u_device.pin_up_starts;
+      $display("stale echo nested: core reset %0d cycles after UP at the TX pins, cycle %0d, %0d UP headers so far sent before the device acted on a waiting DOWN",
+               1 + round, cycle, u_device.up_before_restart);
+      wait_cycles(2);
+    end
+    wait_link_up(8000, "after the nested core resets");
+    wait_cycles(1500);
+    stale_echo_finish("stale echo nested");
+  endtask
+
+  // SHORT CORE RESETS AND THE CONFIGURATION
+  // With LINK_ENABLE 0 and REPLAY_TIMEOUT 0x1234 written, core reset pulses of 300 to 1,200 ps at phases
+  // spread over a whole clk_fab period: one pulse in each step of 1/pulses of the period, at a random point
+  // in it, and every other pulse 300 to 399 ps, so that the shortest pulses meet every phase of both clocks.
+  // The core must come back with the fabric's values, so the link stays DOWN and pe_req_ready stays 0 (a
+  // request is held on pe_req_* throughout), and an AHB access in the first clk_fab cycle after each release
+  // completes with the right value.
+  bit ready_watch = 1'b0;
+  string ready_watch_reason = "";
+
+  task automatic watch_request_ready();
+    fork
+      while (ready_watch) begin
+        @(negedge clk_core);
+        if (ready_watch && pe_req_ready)
+          fail($sformatf("pe_req_ready rose with LINK_ENABLE 0 (%s)", ready_watch_reason));
+      end
+    join_none
+  endtask
+
+  task automatic run_reset_core_config();
+    int pulses;
+    int phase_ps;
+    int width_ps;
+    int phase_min;
+    int phase_max;
+    int width_min;
+    int width_max;
+    bit [9:0] tenths;
+    logic [3:0] mask;
+    logic [31:0] data;
+    pulses = 100;
+    void'($value$plusargs("pulses=%d", pulses));
+    configure_lanes(1'b0, 4);
+    bring_up(1'b0);
+    u_ahb.write(REG_REPLAY_TIMEOUT, 32'h1234);
+    u_ahb.write(REG_CTRL, 32'h0);
+    wait_config(1'b0, 16'h1234, "after writing CTRL 0 and REPLAY_TIMEOUT 0x1234");
+    u_device.steady_from_ps = 64'h7FFF_FFFF_FFFF_FFFF;
+    wait_cycles(100);
+    if (u_device.arrived_state != LINK_DOWN)
+      fail("LINK_ENABLE 0: the controller's headers do not say DOWN");
+    push(OP_READ, address_base + 36'h8000);
+    wait_cycles(10);
+    ready_watch = 1'b1;
+    watch_request_ready();
+    phase_min = 2500;
+    phase_max = 0;
+    width_min = 2000;
+    width_max = 0;
+    tenths = '0;
+    mask = 4'h0;
+    for (int pulse = 0; pulse < pulses; pulse++) begin
+      phase_ps = ((pulse * 2500) / pulses + random_below(setup_random, (2500 + pulses - 1) / pulses)) % 2500;
+      width_ps = 300 + random_below(setup_random, (pulse % 2 == 0) ? 100 : 901);
+      phase_min = (phase_ps < phase_min) ? phase_ps : phase_min;
+      phase_max = (phase_ps > phase_max) ? phase_ps : phase_max;
+      width_min = (width_ps < width_min) ? width_ps : width_min;
+      width_max = (width_ps > width_max) ? width_ps : width_max;
+      tenths[phase_ps / 250] = 1'b1;
+      ready_watch_reason = $sformatf("core reset pulse %0d of %0d ps, %0d ps after a clk_fab edge", pulse, width_ps,
+                                     phase_ps);
+      @(posedge clk_fab);
+      #(real'(phase_ps) / 1000.0);
+      pulse_core_reset(width_ps);
+      // IRQ_MASK is a fabric register: a core reset leaves it
+      if (pulse % 2 == 0) begin
+        mask = 4'(random_below(setup_random, 16));
+        first_cycle_access(1'b0, 1'b1, REG_IRQ_MASK, {28'd0, mask}, ready_watch_reason);
+      end else begin
+        first_cycle_access(1'b0, 1'b0, REG_IRQ_MASK, {28'd0, mask}, ready_watch_reason);
+      end
+      wait_cycles(900);
+      u_ahb.read(REG_CTRL, data);
+      if (data != 32'h0)
+        fail($sformatf("CTRL reads %h 900 cycles after %s, expected 0", data, ready_watch_reason));
+      u_ahb.read(REG_REPLAY_TIMEOUT, data);
+      if (data != 32'h1234)
+        fail($sformatf("REPLAY_TIMEOUT reads %h 900 cycles after %s, expected 1234", data, ready_watch_reason));
+    end
+    ready_watch = 1'b0;
+    $display("short core resets: %0d pulses of %0d to %0d ps at %0d to %0d ps after a clk_fab edge (tenths of the period covered %b); after each, pe_req_ready stayed 0 and CTRL and REPLAY_TIMEOUT read 0 and 1234",
+             pulses, width_min, width_max, phase_min, phase_max, tenths);
+    if (tenths != '1)
+      fail("short core resets: the phases did not cover the clk_fab period");
+    u_ahb.write(REG_CTRL, 32'h1);
+    wait_link_up(6000, "after LINK_ENABLE returned to 1");
+    wait_cycles(100);
+    resume_checks();
+    if (accepted_total != 1)
+      fail($sformatf("the request held through the core resets was accepted %0d times", accepted_total));
+    run_stream(300, 10);
+    finish_test();
+  endtask
+
+  // SHORT FABRIC RESETS AND THE STATUS HANDSHAKE
+  // A lane CRC error, and 40 to 130 ns after its diagnostic word reached the RX pins a fabric reset of
+  // 300 to 2,400 ps at any phase. 400 cycles later IRQ_MASK = 2 and a second lane CRC error: IRQ_STATUS[1]
+  // and ahb_irq must follow within the status handshake time, and each LANE_CRC_ERRORS_k must count
+  // every error. Light packet-engine traffic runs throughout and must not notice: the link stays up.
+  // The bound for ahb_irq: the lane's check and its synchronizer take about 15 ns from the RX pins, one
+  // round of the status handshake about 25 ns, and an event that just missed a snapshot waits for the next.
+  longint irq_bound_ps = 100000;
+  longint fab_rise_ps = 0;
+
+  always @(posedge clk_fab)
+    fab_rise_ps = now_ps();
+
+  // Sends a diagnostic word with one lane CRC bit inverted; returns when it reaches the lane's RX pins
+  task automatic lane_crc_error(int lane, output longint arrival_ps);
+    int sent;
+    logic [63:0] word;
+    sent = u_device.diag_crc_errors_sent;
+    u_device.send_diag_crc_error_lane = lane;
+    while (u_device.diag_crc_errors_sent == sent)
+      @(negedge clk_core);
+    word = u_device.diag_crc_error_word;
+    do begin
+      @(negedge line_clk[lane]);
+      #0.01;
+    end while (line_word[lane] != word);
+    arrival_ps = now_ps();
+  endtask
+
+  task automatic run_reset_fabric_status();
+    int pulses;
+    int lane_a;
+    int lane_b;
+    int delay_ps;
+    int width_ps;
+    int kind;
+    longint arrival_ps;
+    longint irq_ps;
+    longint irq_worst_ps;
+    int phase_ps;
+    bit [9:0] tenths;
+    logic [15:0] counts [8];
+    logic [31:0] data;
+    string reason;
+    pulses = 150;
+    void'($value$plusargs("pulses=%d", pulses));
+    stable_link = 1'b1;
+    configure_lanes(1'b0, 4);
+    bring_up(1'b0);
+    for (int lane = 0; lane < 8; lane++) begin
+      u_ahb.read(REG_LANE_CRC_ERRORS + 12'(4 * lane), data);
+      counts[lane] = data[15:0];
+    end
+    stream_on = 1'b1;
+    gap_percent = 90;
+    irq_worst_ps = 0;
+    tenths = '0;
+    for (int pulse = 0; pulse < pulses; pulse++) begin
+      lane_a = random_below(setup_random, 8);
+      lane_b = random_below(setup_random, 8);
+      delay_ps = 40000 + random_below(setup_random, 90001);
+      width_ps = 300 + random_below(setup_random, 2101);
+      kind = pulse % 4;
+      reason = $sformatf("fabric reset pulse %0d of %0d ps, %0d ps after a lane CRC error on lane %0d reached the RX pins",
+                         pulse, width_ps, delay_ps, lane_a);
+      lane_crc_error(lane_a, arrival_ps);
+      counts[lane_a]++;
+      #(real'(delay_ps) / 1000.0);
+      phase_ps = int'(now_ps() - fab_rise_ps) % 2500;
+      tenths[phase_ps / 250] = 1'b1;
+      ahb_hresetn = 1'b0;
+      #(real'(width_ps) / 1000.0);
+      ahb_hresetn = 1'b1;
+      case (kind)
+        0: first_cycle_access(1'b1, 1'b0, REG_IRQ_MASK, 32'h0, reason);
+        1: first_cycle_access(1'b0, 1'b0, REG_REPLAY_TIMEOUT, 32'd256, reason);
+        2: first_cycle_access(1'b1, 1'b1, REG_IRQ_MASK, 32'h5, reason);
+        default: first_cycle_access(1'b0, 1'b1, REG_IRQ_MASK, 32'hA, reason);
+      endcase
+      wait_cycles(400);
+      u_ahb.write(REG_IRQ_MASK, 32'h2);
+      u_ahb.write(REG_IRQ_STATUS, 32'hF);
+      repeat (3)
+        @(negedge clk_fab);
+      if (ahb_irq)
+        fail($sformatf("ahb_irq high after IRQ_STATUS was cleared, after %s", reason));
+      lane_crc_error(lane_b, arrival_ps);
+      counts[lane_b]++;
+      irq_ps = -1;
+      for (int count = 0; count < 600 && irq_ps < 0; count++) begin
+        @(negedge clk_core);
+        if (ahb_irq)
+          irq_ps = now_ps() - arrival_ps;
+      end
+      if (irq_ps > irq_worst_ps)
+        irq_worst_ps = irq_ps;
+      u_ahb.read(REG_IRQ_STATUS, data);
+      if (!data[1] || irq_ps < 0)
+        fail($sformatf("IRQ_STATUS %h and ahb_irq %0d 600 cycles after a second lane CRC error on lane %0d, after %s",
+                       data[3:0], ahb_irq, lane_b, reason));
+      if (irq_ps > irq_bound_ps)
+        fail($sformatf("ahb_irq rose %0d ps after a lane CRC error reached the RX pins, more than %0d ps, after %s",
+                       irq_ps, irq_bound_ps, reason));
+      wait_cycles(40);
+      u_ahb.read(REG_LANE_CRC_ERRORS + 12'(4 * lane_a), data);
+      if (data[15:0] != counts[lane_a])
+        fail($sformatf("LANE_CRC_ERRORS_%0d reads %0d, expected %0d, after %s", lane_a, data[15:0], counts[lane_a],
+                       reason));
+      u_ahb.read(REG_LANE_CRC_ERRORS + 12'(4 * lane_b), data);
+      if (data[15:0] != counts[lane_b])
+        fail($sformatf("LANE_CRC_ERRORS_%0d reads %0d, expected %0d, after %s", lane_b, data[15:0], counts[lane_b],
+                       reason));
+    end
+    for (int lane = 0; lane < 8; lane++)
+      u_ahb.expect_read(REG_LANE_CRC_ERRORS + 12'(4 * lane), {16'd0, counts[lane]}, 32'hFFFF);
+    $display("short fabric resets: %0d pulses, each 40 to 130 ns after a lane CRC error (tenths of the clk_fab period covered %b); %0d lane CRC errors in all, each counted; ahb_irq rose at most %0d ps after the second error reached the RX pins",
+             pulses, tenths, 2 * pulses, irq_worst_ps);
+    if (tenths != '1)
+      fail("short fabric resets: the phases did not cover the clk_fab period");
+    stream_on = 1'b0;
+    gap_percent = 0;
+    finish_test();
+  endtask
+
+  // WRITES AROUND A FABRIC RESET
+  // A fabric reset keeps the configuration that was last written: a byte or halfword write after it
+  // merges with the value that reads show, and a core reset after it brings back the values last written.
+  // Then writes of CTRL and REPLAY_TIMEOUT at 0 to 30 ns before a short fabric reset: the core ends with the
+  // value written, except that a write whose data phase ends in the clk_fab cycle in which ahb_hresetn
+  // falls may be lost (reads then show the previous value). The core's link state and replay timer must
+  // follow the values that reads show.
+  task automatic expect_timeout(logic [15:0] expected_value, logic [15:0] previous, string reason);
+    logic [31:0] data;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      u_ahb.read(REG_REPLAY_TIMEOUT, data);
+      if (data[15:0] == expected_value)
+        return;
+      if (data[15:0] != previous)
+        break;
+    end
+    fail($sformatf("REPLAY_TIMEOUT reads %h %s, expected %h", data, reason, expected_value));
+  endtask
+
+  task automatic run_reset_fabric_write();
+    int rounds;
+    int kind;
+    int offset_ps;
+    int width_ps;
+    int lost;
+    int kept;
+    bit may_lose;
+    logic [11:0] address;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic ctrl_now;
+    logic [15:0] timeout_now;
+    logic [15:0] timeout_written;
+    string reason;
+    int tag;
+    longint fab_fall_ps;
+    configure_lanes(1'b0, 4);
+    bring_up(1'b0);
+    u_device.steady_from_ps = 64'h7FFF_FFFF_FFFF_FFFF;
+
+    // BYTE AND HALFWORD WRITES AFTER A FABRIC RESET
+    u_ahb.write(REG_REPLAY_TIMEOUT, 32'h1234);
+    wait_config(1'b1, 16'h1234, "after writing REPLAY_TIMEOUT 0x1234");
+    pulse_fabric_reset(random_below(setup_random, 2500), 300 + random_below(setup_random, 2101));
+    first_cycle_access(1'b1, 1'b0, REG_REPLAY_TIMEOUT, 32'h1234, "fabric reset after REPLAY_TIMEOUT 0x1234");
+    u_ahb.write_sized(REG_REPLAY_TIMEOUT, 32'h0000_0056, 3'b000);
+    expect_timeout(16'h1256, 16'h1234, "after a fabric reset and a byte write of 0x56 to byte 0");
+    u_ahb.write_sized(REG_REPLAY_TIMEOUT, 32'h0000_ABCD, 3'b001);
+    expect_timeout(16'hABCD, 16'h1256, "after a halfword write of 0xABCD");
+    pulse_fabric_reset(random_below(setup_random, 2500), 300 + random_below(setup_random, 2101));
+    first_cycle_access(1'b0, 1'b0, REG_REPLAY_TIMEOUT, 32'hABCD, "fabric reset after REPLAY_TIMEOUT 0xABCD");
+    u_ahb.write_sized(REG_REPLAY_TIMEOUT + 12'd1, 32'h0000_7800, 3'b000);
+    expect_timeout(16'h78CD, 16'hABCD, "after a fabric reset and a byte write of 0x78 to byte 1");
+    pulse_fabric_reset(random_below(setup_random, 2500), 300 + random_below(setup_random, 2101));
+    u_ahb.write_sized(REG_REPLAY_TIMEOUT + 12'd2, 32'hFFFF_0000, 3'b001);
+    wait_cycles(100);
+    u_ahb.expect_read(REG_REPLAY_TIMEOUT, 32'h78CD);
+    u_ahb.write_sized(REG_CTRL, 32'h0000_0000, 3'b000);
+    wait_config(1'b0, 16'h78CD, "after a byte write of 0 to CTRL");
+    wait_cycles(100);
+    if (u_device.arrived_state != LINK_DOWN)
+      fail("LINK_ENABLE 0: the controller's headers do not say DOWN");
+
+    // A core reset after a fabric reset brings back the values last written
+    pulse_fabric_reset(random_below(setup_random, 2500), 300 + random_below(setup_random, 2101));
+    wait_cycles(50);
+    ready_watch = 1'b1;
+    ready_watch_reason = "a fabric reset and then a core reset of 700 ps";
+    watch_request_ready();
+    #0.37;
+    pulse_core_reset(700);
+    first_cycle_access(1'b0, 1'b0, REG_IRQ_MASK, 32'h0, ready_watch_reason);
+    wait_cycles(900);
+    ready_watch = 1'b0;
+    wait_config(1'b0, 16'h78CD, "900 cycles after a fabric reset and then a core reset");
+    u_ahb.write_sized(REG_CTRL, 32'h0000_0001, 3'b001);
+    wait_config(1'b1, 16'h78CD, "after a halfword write of 1 to CTRL");
+    wait_link_up(6000, "after LINK_ENABLE returned to 1");
+    $display("byte and halfword writes after fabric resets: REPLAY_TIMEOUT 1234, 1256, ABCD, 78CD as written; CTRL 0 and REPLAY_TIMEOUT 78CD came back after a fabric and then a core reset");
+
+    // WRITES SHORTLY BEFORE A FABRIC RESET
+    rounds = 32;
+    void'($value$plusargs("rounds=%d", rounds));
+    ctrl_now = 1'b1;
+    timeout_now = 16'h78CD;
+    lost = 0;
+    kept = 0;
+    for (int round = 0; round < rounds; round++) begin
+      kind = round % 4;
+      address = (kind < 2) ? REG_REPLAY_TIMEOUT : REG_CTRL;
+      timeout_written = 16'(200 + random_below(setup_random, 1001));
+      value = (kind < 2) ? {16'd0, timeout_written} : {31'd0, kind == 3};
+      may_lose = (round % 8) < 2;
+      offset_ps = may_lose ? 1 + random_below(setup_random, 2498) : 2501 + random_below(setup_random, 30000);
+      width_ps = 300 + random_below(setup_random, 2101);
+      reason = $sformatf("round %0d: write of %h to %h, then a fabric reset of %0d ps falling %0d ps after the address phase ended%s",
+                         round, value, address, width_ps, offset_ps, may_lose ? ", in the data phase" : "");
+      // The address phase ends at the next rising edge and the data phase at the one after
+      @(negedge clk_fab);
+      fab_fall_ps = now_ps();
+      fork
+        u_ahb.write(address, value, 1'b1);
+        begin
+          #(1.25 + real'(offset_ps) / 1000.0);
+          ahb_hresetn = 1'b0;
+          #(real'(width_ps) / 1000.0);
+          ahb_hresetn = 1'b1;
+        end
+      join
+      if (u_ahb.address_end_ps != fab_fall_ps + 1250)
+        fail($sformatf("%s: the address phase ended at %0d ps, not at the next rising edge", reason,
+                       u_ahb.address_end_ps));
+      first_cycle_access(round % 2 == 1, round % 3 == 0, REG_IRQ_MASK, (round % 3 == 0) ? 32'h9 : 32'h0, reason);
+      wait_cycles(150);
+      if (kind < 2) begin
+        u_ahb.read(REG_REPLAY_TIMEOUT, data);
+        if (data[15:0] == timeout_written) begin
+          timeout_now = timeout_written;
+          kept++;
+        end else if (may_lose && data[15:0] == timeout_now) begin
+          lost++;
+        end else begin
+          fail($sformatf("REPLAY_TIMEOUT reads %h after %s, expected %h", data, reason, timeout_written));
+        end
+      end else begin
+        u_ahb.read(REG_CTRL, data);
+        if (data[0] == value[0] && data[31:1] == 0) begin
+          kept++;
+          if (ctrl_now && !value[0]) begin
+            wait_cycles(100);
+            if (u_device.arrived_state != LINK_DOWN || pe_req_ready)
+              fail($sformatf("CTRL reads 0 after %s, but the link is not DOWN", reason));
+          end
+          if (!ctrl_now && value[0])
+            wait_link_up(6000, $sformatf("after %s", reason));
+          ctrl_now = value[0];
+        end else if (may_lose && data[0] == ctrl_now && data[31:1] == 0) begin
+          lost++;
+        end else begin
+          fail($sformatf("CTRL reads %h after %s, expected %h", data, reason, value));
+        end
+      end
+      wait_cycles(20);
+      u_ahb.read(REG_REPLAY_TIMEOUT, data);
+      if (data[15:0] != timeout_now)
+        fail($sformatf("REPLAY_TIMEOUT reads %h after %s, expected %h", data, reason, timeout_now));
+      u_ahb.read(REG_CTRL, data);
+      if (data[0] != ctrl_now)
+        fail($sformatf("CTRL reads %h after %s, expected %h", data, reason, ctrl_now));
+    end
+    if (!ctrl_now) begin
+      u_ahb.write(REG_CTRL, 32'h1);
+      wait_config(1'b1, timeout_now, "after writing CTRL 1");
+      wait_link_up(6000, "after LINK_ENABLE returned to 1");
+    end
+    wait_cycles(100);
+    resume_checks();
+
+    // The replay timer runs with the value that reads show
+    tag = upcoming_tag(9);
+    u_device.receive_drop_tag = tag;
+    repeat (10)
+      push_random();
+    drain();
+    wait_cycles(100);
+    if (u_device.receive_drop_tag != -1)
+      fail("replay timeout case: the frame was not dropped");
+    $display("writes before a fabric reset: %0d rounds, %0d writes kept, %0d lost in the cycle in which the reset fell; a lost frame was replayed %0d ps later with REPLAY_TIMEOUT %0d",
+             rounds, kept, lost, u_device.drop_replay_delay_ps, timeout_now);
+    if (u_device.drop_replay_delay_ps < longint'(timeout_now) * CORE_PS
+        || u_device.drop_replay_delay_ps > (longint'(timeout_now) + 160) * CORE_PS)
+      fail($sformatf("lost frame replayed %0d ps later with REPLAY_TIMEOUT %0d", u_device.drop_replay_delay_ps,
+                     timeout_now));
+    run_stream(300, 10);
+    finish_test();
+  endtask
+
   // Lane-to-lane skew at the RX pins, from the arrival of the markers of one token
   int measured_skew_ps = 0;
 
@@ -1851,11 +2475,18 @@
       setup_random ^= longint'(seed) * 64'h0000_0100_0000_01B3;
     void'($value$plusargs("skew=%d", skew_words));
     void'($value$plusargs("queue_limit=%d", u_device.queue_limit));
+    void'($value$plusargs("device_delay=%d", u_device.device_delay));
     expect_no_align = $test$plusargs("expect_no_align");
     u_device.dense_frames = $test$plusargs("dense_frames");
     traffic_random ^= setup_random;
     u_device.random_state ^= setup_random;
-    watchdog_us = (test_name == "long") ? 120 : 40;
+    case (test_name)
+      "long": watchdog_us = 120;
+      "stale_echo", "stale_echo_nested", "reset_fabric_write": watchdog_us = 100;
+      "reset_core_config": watchdog_us = 200;
+      "reset_fabric_status": watchdog_us = 200;
+      default: watchdog_us = 40;
+    endcase
     fork
       begin
         #(real'(watchdog_us) * 1000.0);
@@ -1876,6 +2507,11 @@
       "ahb": run_ahb();
       "backpressure": run_backpressure();
       "long": run_long();
+      "stale_echo": run_stale_echo();
+      "stale_echo_nested": run_stale_echo_nested();
+      "reset_core_config": run_reset_core_config();
+      "reset_fabric_status": run_reset_fabric_status();
+      "reset_fabric_write": run_reset_fabric_write();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   end
