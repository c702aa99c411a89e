module smc_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import smc_tb_pkg::*;

  // ======================================================================
  // CLOCKS, RESETS AND PORTS
  // ======================================================================
  real core_half_ns = 0.625;
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic [7:0] rx_rst_n = 8'h00;
  logic [7:0] tx_rst_n = 8'h00;

  logic         pe_req_valid = 1'b0;
  logic         pe_req_ready;
  logic [127:0] pe_req_data = '0;
  logic         pe_rsp_valid;
  logic         pe_rsp_ready = 1'b1;
  logic [127:0] pe_rsp_data;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        line_clk [8];
  logic        rx_clk [8];
  logic        tx_clk [8];
  logic [63:0] rx_data [8];
  logic [63:0] tx_data [8];
  logic [63:0] device_word [8];
  logic [63:0] device_error [8];

  logic [31:0] scan_out;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    forever #(core_half_ns) clk_core = ~clk_core;
  end

  initial begin
    #0.21;
    forever #1.25 clk_fab = ~clk_fab;
  end

  assign ahb_hready = ahb_hreadyout;

  // ======================================================================
  // DESIGN, SERDES AND DEVICE
  // ======================================================================
  smc_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pe_req_valid(pe_req_valid),
    .pe_req_ready(pe_req_ready),
    .pe_req_data(pe_req_data),
    .pe_rsp_valid(pe_rsp_valid),
    .pe_rsp_ready(pe_rsp_ready),
    .pe_rsp_data(pe_rsp_data),
    .clk_fab(clk_fab),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .sd0_rx_clk(rx_clk[0]),
    .sd0_rx_rst_n(rx_rst_n[0]),
    .sd0_rx_data(rx_data[0]),
    .sd0_tx_clk(tx_clk[0]),
    .sd0_tx_rst_n(tx_rst_n[0]),
    .sd0_tx_data(tx_data[0]),
    .sd1_rx_clk(rx_clk[1]),
    .sd1_rx_rst_n(rx_rst_n[1]),
    .sd1_rx_data(rx_data[1]),
    .sd1_tx_clk(tx_clk[1]),
    .sd1_tx_rst_n(tx_rst_n[1]),
    .sd1_tx_data(tx_data[1]),
    .sd2_rx_clk(rx_clk[2]),
    .sd2_rx_rst_n(rx_rst_n[2]),
    .sd2_rx_data(rx_data[2]),
    .sd2_tx_clk(tx_clk[2]),
    .sd2_tx_rst_n(tx_rst_n[2]),
    .sd2_tx_data(tx_data[2]),
    .sd3_rx_clk(rx_clk[3]),
    .sd3_rx_rst_n(rx_rst_n[3]),
    .sd3_rx_data(rx_data[3]),
    .sd3_tx_clk(tx_clk[3]),
    .sd3_tx_rst_n(tx_rst_n[3]),
    .sd3_tx_data(tx_data[3]),
    .sd4_rx_clk(rx_clk[4]),
    .sd4_rx_rst_n(rx_rst_n[4]),
    .sd4_rx_data(rx_data[4]),
    .sd4_tx_clk(tx_clk[4]),
    .sd4_tx_rst_n(tx_rst_n[4]),
    .sd4_tx_data(tx_data[4]),
    .sd5_rx_clk(rx_clk[5]),
    .sd5_rx_rst_n(rx_rst_n[5]),
    .sd5_rx_data(rx_data[5]),
    .sd5_tx_clk(tx_clk[5]),
    .sd5_tx_rst_n(tx_rst_n[5]),
    .sd5_tx_data(tx_data[5]),
    .sd6_rx_clk(rx_clk[6]),
    .sd6_rx_rst_n(rx_rst_n[6]),
    .sd6_rx_data(rx_data[6]),
    .sd6_tx_clk(tx_clk[6]),
    .sd6_tx_rst_n(tx_rst_n[6]),
    .sd6_tx_data(tx_data[6]),
    .sd7_rx_clk(rx_clk[7]),
    .sd7_rx_rst_n(rx_rst_n[7]),
    .sd7_rx_data(rx_data[7]),
    .sd7_tx_clk(tx_clk[7]),
    .sd7_tx_rst_n(tx_rst_n[7]),
    .sd7_tx_data(tx_data[7]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  bit serdes_start = 1'b0;
  int lane_ppm [8];
  int lane_rx_phase [8];
  int lane_tx_phase [8];
  int lane_skew [8];
  int lane_slip [8];
  bit lane_rx_stop [8] = '{default: 1'b0};
  logic [63:0] line_word [8];           // the word each lane's line last passed on
  logic [63:0] line_next_edge_fs [8];   // the time of each line clock's next edge

  for (genvar lane = 0; lane < 8; lane++) begin : g_serdes
    smc_serdes_model u_serdes (
      .start(serdes_start),
      .rx_ppm(lane_ppm[lane]),
      .rx_phase_ps(lane_rx_phase[lane]),
      .tx_phase_ps(lane_tx_phase[lane]),
      .skew_words(lane_skew[lane]),
      .bit_slip(lane_slip[lane]),
      .rx_stop(lane_rx_stop[lane]),
      .line_clk(line_clk[lane]),
      .rx_clk(rx_clk[lane]),
      .tx_clk(tx_clk[lane]),
      .device_word(device_word[lane]),
      .device_error(device_error[lane]),
      .rx_data(rx_data[lane])
    );

    assign line_word[lane] = u_serdes.previous_word;
    assign line_next_edge_fs[lane] = 64'(u_serdes.next_edge_fs);
  end

  smc_device_model u_device (
    .out_clk(line_clk),
    .out_word(device_word),
    .out_error(device_error),
    .in_clk(tx_clk),
    .in_word(tx_data)
  );

  smc_tb_ahb_master u_ahb (
    .clk(clk_fab),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  // ======================================================================
  // PACKET-ENGINE DRIVER
  // ======================================================================
  typedef struct packed {
    logic [127:0] data;
    int           gap;      // idle cycles before it is offered
  } queued_request_t;

  queued_request_t request_queue [$];
  longint unsigned traffic_random = 64'h2545_F491_4F6C_DD1D;
  bit  offering = 1'b0;
  bit  request_taken = 1'b0;
  bit  stream_on = 1'b0;
  int  stream_kind = 0;          // 0 mixed, 1 atomics on a few words
  int  gap_percent = 0;
  int  address_range = 65536;
  logic [35:0] address_base = 36'h0_1000_0000;
  int  ready_percent = 100;      // pe_rsp_ready high in this share of cycles
  longint stall_until = 0;       // pe_rsp_ready low until this cycle

  function automatic logic [127:0] random_request();
    logic [3:0] opcode;
    logic [35:0] address;
    logic [63:0] operand;
    int pick;
    pick = random_below(traffic_random, 100);
    if (stream_kind == 1) begin
      address = address_base + random_below(traffic_random, 4);
      opcode = pick < 60 ? OP_FAA : pick < 75 ? OP_CAS : pick < 90 ? OP_READ : OP_RMW;
    end else begin
      address = address_base + random_below(traffic_random, address_range);
      opcode = pick < 45 ? OP_READ : pick < 65 ? OP_RMW : pick < 90 ? OP_FAA : OP_CAS;
    end
    operand = next_random(traffic_random);
    if (opcode == OP_FAA && random_below(traffic_random, 2) == 0)
      operand = 64'(random_below(traffic_random, 1000));
    if (opcode == OP_CAS && random_below(traffic_random, 2) == 0)
      operand[31:0] = shadow_read(address);
    return request_word(opcode, address, operand, 8'(next_random(traffic_random)), 8'(next_random(traffic_random)));
  endfunction

  task automatic push(logic [3:0] opcode, logic [35:0] address, logic [63:0] operand = 64'd0,
                      logic [7:0] mask = 8'hFF, int gap = 0);
    queued_request_t entry;
    entry.data = request_word(opcode, address, operand, mask, 8'(next_random(traffic_random)));
    entry.gap = gap;
    request_queue.push_back(entry);
  endtask

  always @(negedge clk_core) begin
    queued_request_t entry;
    if (request_taken) begin
      void'(request_queue.pop_front());
      offering = 1'b0;
      request_taken = 1'b0;
    end
    if (!offering) begin
      if (request_queue.size() == 0 && stream_on) begin
        entry.data = random_request();
        entry.gap = 0;
        request_queue.push_back(entry);
      end
      if (request_queue.size() != 0) begin
        if (request_queue[0].gap > 0)
          request_queue[0].gap--;
        else if (random_below(traffic_random, 100) >= gap_percent)
          offering = 1'b1;
      end
    end
    pe_req_valid = offering;
    pe_req_data = offering ? request_queue[0].data : {next_random(traffic_random), next_random(traffic_random)};
    pe_rsp_ready = cycle >= stall_until && random_below(traffic_random, 100) < ready_percent;
  end

  // ======================================================================
  // SCOREBOARD
  // ======================================================================
  typedef struct packed {
    int          index;
    logic [7:0]  requester;
    logic [3:0]  opcode;
    logic [35:0] address;
    logic [63:0] operand;
    logic [7:0]  mask;
    logic [63:0] result;
    longint      accept_ps;
  } expected_t;

  logic [63:0] shadow [logic [35:0]];
  expected_t expected [$];
  longint cycle = 0;
  int  next_index = 0;
  bit  resync_pending = 1'b0;
  int  reset_edges = 0;
  bit  response_held = 1'b0;
  logic [127:0] held_response;
  longint last_progress = 0;
  int  accepted_total = 0;
  int  responses_total = 0;
  longint window_start = -1;
  longint window_end = -1;
  int  window_requests = 0;
  int  window_responses = 0;
  int  window_stalls = 0;
  bit  measure_latency = 1'b0;
  int  latency_worst = 0;
  int  latency_samples = 0;
  int  latency_marker_samples = 0;
  int  latency_marker_worst = 0;
  bit  log_transactions = 1'b0;
  int  max_outstanding = 0;

  function automatic logic [63:0] shadow_read(logic [35:0] address);
    if (shadow.exists(address))
      return shadow[address];
    return memory_initial(address);
  endfunction

  function automatic void accept_request(logic [127:0] data);
    expected_t entry;
    logic [7:0] tag;
    if (resync_pending) begin
      shadow = u_device.memory;
      resync_pending = 1'b0;
    end
    if (data[127:120] != 0)
      fail("bench drove a request with bits 127:120 set");
    entry.index = next_index;
    entry.operand = data[63:0];
    entry.address = data[99:64];
    entry.mask = data[107:100];
    entry.requester = data[115:108];
    entry.opcode = data[119:116];
    entry.result = shadow_read(entry.address);
    entry.accept_ps = now_ps();
    shadow[entry.address] = apply_operation(entry.opcode, entry.result, entry.operand, entry.mask);
    expected.push_back(entry);
    if (expected.size() > max_outstanding)
      max_outstanding = expected.size();
    if (expected.size() > 264)
      fail($sformatf("%0d requests outstanding, more than the 256 tags and the retirement queue", expected.size()));
    tag = 8'(next_index);
    u_device.tag_launch_valid[tag] = 1'b0;
    next_index++;
    accepted_total++;
    if (cycle >= window_start && cycle < window_end)
      window_requests++;
  endfunction

  function automatic void check_response(logic [127:0] data);
    expected_t entry;
    logic [7:0] tag;
    longint latency_ps;
    int latency_cycles;
    if (expected.size() == 0)
      fail($sformatf("response %h with no request outstanding", data));
    entry = expected.pop_front();
    if (data[63:0] != entry.result || data[99:64] != entry.address || data[115:108] != entry.requester
        || data[119:116] != entry.opcode || data[107:100] != 0 || data[127:120] != 0)
      fail($sformatf("request %0d (%s at %h, operand %h): response %h, expected result %h requester %h",
                     entry.index, opcode_name(entry.opcode), entry.address, entry.operand, data, entry.result,
                     entry.requester));
    if (log_transactions)
      $display("TXN %0d %s %h %h %h %h", entry.index, opcode_name(entry.opcode), entry.address, entry.operand,
               entry.result, entry.mask);
    tag = 8'(entry.index);
    if (measure_latency && u_device.tag_launch_valid[tag]) begin
      latency_ps = u_device.tag_launch_ps[tag] - entry.accept_ps;
      latency_cycles = int'((latency_ps + LANE_PS - 1) / LANE_PS);
      latency_samples++;
      if (latency_cycles > latency_worst)
        latency_worst = latency_cycles;
      if (u_device.tag_after_marker[tag]) begin
        latency_marker_samples++;
        if (latency_cycles > latency_marker_worst)
          latency_marker_worst = latency_cycles;
      end
    end
    responses_total++;
    if (cycle >= window_start && cycle < window_end)
      window_responses++;
  endfunction

  always @(posedge clk_core) begin
    bit request_fire;
    bit response_fire;
    request_fire = pe_req_valid && pe_req_ready;
    response_fire = pe_rsp_valid && pe_rsp_ready;
    cycle++;
    if (!rst_core_n) begin
      if (reset_edges > 1 && (pe_req_ready || pe_rsp_valid))
        fail("pe_req_ready or pe_rsp_valid high during core reset");
      reset_edges++;
      expected.delete();
      resync_pending = 1'b1;
      next_index = 0;
      response_held = 1'b0;
      last_progress = cycle;
    end else begin
      reset_edges = 0;
      if (response_held && (!pe_rsp_valid || pe_rsp_data != held_response))
        fail("pe_rsp_data changed or pe_rsp_valid fell before pe_rsp_ready");
      response_held = pe_rsp_valid && !pe_rsp_ready;
      held_response = pe_rsp_data;
      if (pe_req_valid && !pe_req_ready && cycle >= window_start && cycle < window_end)
        window_stalls++;
      if (request_fire)
        accept_request(pe_req_data);
      if (response_fire) begin
        check_response(pe_rsp_data);
        last_progress = cycle;
      end
      if (expected.size() == 0)
        last_progress = cycle;
      if (cycle - last_progress > 8000)
        fail($sformatf("no response for 8000 cycles with %0d requests outstanding", expected.size()));
    end
    request_taken = request_fire;
  end

  // ======================================================================
  // TEST STEPS
  // ======================================================================
  string test_name = "workload";
  longint unsigned setup_random = 64'h9E37_79B9_7F4A_7C15;
  int skew_words = 12;
  bit expect_no_align = 1'b0;
  bit stable_link = 1'b0;        // the link must stay up from the first time it comes up

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic resume_checks();
    u_device.steady_from_ps = now_ps() + 100 * CORE_PS;
  endtask

  task automatic relax_checks(int cycles);
    longint until_ps;
    until_ps = now_ps() + longint'(cycles) * CORE_PS;
    if (until_ps > u_device.steady_from_ps)
      u_device.steady_from_ps = until_ps;
  endtask

  // Lane clocks, skew and word boundaries; opposing sets even lanes fast and odd lanes slow
  task automatic configure_lanes(bit opposing, int max_skew);
    int order [8];
    int swap;
    int other;
    for (int lane = 0; lane < 8; lane++)
      order[lane] = lane;
    for (int lane = 7; lane > 0; lane--) begin
      other = random_below(setup_random, lane + 1);
      swap = order[lane];
      order[lane] = order[other];
      order[other] = swap;
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_ppm[lane] = opposing ? ((lane % 2 == 0) ? 100 : -100) : 50 * (random_below(setup_random, 5) - 2);
      lane_rx_phase[lane] = random_below(setup_random, 1280);
      lane_tx_phase[lane] = random_below(setup_random, 1280);
      lane_skew[lane] = (order[lane] * max_skew + 3) / 7;
      lane_slip[lane] = random_below(setup_random, 64);
    end
    $display("lanes: ppm %0d %0d %0d %0d %0d %0d %0d %0d, skew words %0d %0d %0d %0d %0d %0d %0d %0d",
             lane_ppm[0], lane_ppm[1], lane_ppm[2], lane_ppm[3], lane_ppm[4], lane_ppm[5], lane_ppm[6], lane_ppm[7],
             lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3], lane_skew[4], lane_skew[5], lane_skew[6],
             lane_skew[7]);
  endtask

  // Whether the link is up for 40 cycles in a row within the limit
  task automatic link_comes_up(int limit_cycles, output bit up);
    int stable;
    stable = 0;
    up = 1'b0;
    for (int count = 0; count < limit_cycles && !up; count++) begin
      @(negedge clk_core);
      stable = u_device.link_up ? stable + 1 : 0;
      up = stable >= 40;
    end
  endtask

  task automatic wait_link_up(int limit_cycles, string reason);
    int stable;
    stable = 0;
    for (int count = 0; count < limit_cycles; count++) begin
      @(negedge clk_core);
      stable = u_device.link_up ? stable + 1 : 0;
      if (stable >= 40)
        return;
    end
    fail($sformatf("link not up within %0d cycles %s", limit_cycles, reason));
  endtask

  // Resets release one by one; with staggered set, every lane reset at its own random time
  task automatic bring_up(bit staggered);
    bit up;
    u_device.steady_from_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    serdes_start = 1'b1;
    #20;
    if (staggered) begin
      fork
        for (int lane = 0; lane < 8; lane++) begin
          automatic int index = lane;
          fork
            begin
              #(real'(random_below(setup_random, 200000)) / 1000.0);
              tx_rst_n[index] = 1'b1;
            end
            begin
              #(real'(random_below(setup_random, 200000)) / 1000.0);
              rx_rst_n[index] = 1'b1;
            end
          join_none
        end
      join_none
      #201;
    end else begin
      rx_rst_n = 8'hFF;
      tx_rst_n = 8'hFF;
    end
    ahb_hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    if (expect_no_align) begin
      link_comes_up(8000, up);
      if (!up) begin
        $display("link did not come up and stay up with a lane skew of %0d words, as expected", skew_words);
        print_skew();
        $display("BENCH PASS");
        $finish;
      end
    end
    wait_link_up(4000, "after reset");
    wait_cycles(100);
    u_device.steady_from_ps = now_ps();
    u_device.link_drops = 0;
    $display("link up at cycle %0d", cycle);
  endtask

  task automatic drain(int limit_cycles = 20000);
    for (int count = 0; count < limit_cycles; count++) begin
      if (request_queue.size() == 0 && !offering && expected.size() == 0)
        return;
      @(negedge clk_core);
    end
    fail($sformatf("requests not drained: %0d queued, %0d outstanding", request_queue.size(), expected.size()));
  endtask

  task automatic run_stream(int cycles, int gaps);
    gap_percent = gaps;
    stream_on = 1'b1;
    wait_cycles(cycles);
    stream_on = 1'b0;
    gap_percent = 0;
  endtask

  function automatic int upcoming_tag(int position);
    return (next_index + request_queue.size() + (offering ? -1 : 0) + position) % 256;
  endfunction

  function automatic void print_skew();
    $display("largest lane-to-lane skew at the RX pins: %0d ps (%0d.%02d words)", measured_skew_ps,
             measured_skew_ps / LANE_PS, (measured_skew_ps % LANE_PS) * 100 / LANE_PS);
  endfunction

  task automatic finish_test();
    logic [35:0] address;
    drain();
    wait_cycles(200);
    if (stable_link && u_device.link_drops != 0)
      fail($sformatf("the link left UP %0d times with no disturbance", u_device.link_drops));
    if (shadow.first(address)) begin
      do begin
        if (u_device.read_word(address) != shadow[address])
          fail($sformatf("device word %h is %h, request order gives %h", address, u_device.read_word(address),
                         shadow[address]));
      end while (shadow.next(address));
    end
    if (u_device.memory.first(address)) begin
      do begin
        if (u_device.memory[address] != shadow_read(address))
          fail($sformatf("device word %h written (%h) where request order gives %h", address,
                         u_device.memory[address], shadow_read(address)));
      end while (u_device.memory.next(address));
    end
    $display("requests %0d, responses %0d, most outstanding %0d, device frames in %0d (bad %0d, injected %0d, dropped %0d), out %0d (injected %0d), device replays nak %0d timer %0d link %0d, restarts %0d, cycles %0d",
             accepted_total, responses_total, max_outstanding, u_device.frames_received, u_device.frames_bad,
             u_device.frames_spoiled, u_device.frames_dropped, u_device.frames_sent, u_device.frames_corrupted,
             u_device.replays_nak,
             u_device.replays_timer, u_device.replays_link, u_device.restart_count, cycle);
    $display("device executed %0d request slots, realigned its receiver %0d times", u_device.executed,
             u_device.realigns);
    $display("device findings while checks were relaxed around resets and realignment: %0d",
             u_device.suppressed_findings);
    print_skew();
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // ======================================================================
  // RUNS
  // ======================================================================
  task automatic push_random(int gap = 0);
    queued_request_t entry;
    entry.data = random_request();
    entry.gap = gap;
    request_queue.push_back(entry);
  endtask

  // Workload: latency on an idle link at every phase to the metaframe start, then one request every cycle
  task automatic run_workload();
    longint marker_ps;
    stable_link = 1'b1;
    configure_lanes(1'b0, 4);
    bring_up(1'b0);

    u_device.response_jitter = 0;
    measure_latency = 1'b1;
    // Offsets from a marker seen at the device: every other cycle, then every cycle where the next token falls
    for (int sample = 0; sample < 44; sample++) begin
      drain();
      wait_cycles(30);
      marker_ps = u_device.in_last_marker_ps[0];
      while (u_device.in_last_marker_ps[0] == marker_ps)
        @(negedge clk_core);
      wait_cycles(sample < 20 ? 2 * sample : sample + 20);
      push_random();
    end
    drain();
    measure_latency = 1'b0;
    u_device.response_jitter = 4;
    if (latency_samples < 44)
      fail($sformatf("only %0d latency samples", latency_samples));
    if (latency_marker_samples == 0)
      fail("no latency sample met a marker");
    $display("latency: %0d samples, worst %0d lane cycles; %0d met a marker, worst %0d", latency_samples,
             latency_worst, latency_marker_samples, latency_marker_worst);

    // The window opens once the response latency has settled: the device model's lane queues fill slowly, and
    // the outstanding count still rises by one or two during the first 800 cycles of the stream
    stream_on = 1'b1;
    wait_cycles(800);
    window_start = cycle;
    window_end = cycle + 4000;
    wait_cycles(4000);
    stream_on = 1'b0;
    drain();
    $display("FIGURE req_per_kcycle %0d", (window_requests + 2) / 4);
    $display("FIGURE rsp_per_kcycle %0d", (window_responses + 2) / 4);
    $display("FIGURE tx_latency_cycles %0d", latency_worst);
    $display("requests %0d and responses %0d in the 4,000-cycle window", window_requests, window_responses);
    $display("cycles with pe_req_valid high and pe_req_ready low in the window: %0d", window_stalls);
    if (window_requests < 3980 || window_responses < 3980)
      fail($sformatf("%0d requests and %0d responses in 4,000 cycles, below one a cycle", window_requests,
                     window_responses));
    if (latency_worst > 13)
      fail($sformatf("request to TX pins took %0d lane cycles, more than 13", latency_worst));
    finish_test();
  endtask

  // Atomics: folds next to other requests to the same word, folds at every offset, a full in-flight table
  task automatic run_atomics();
    logic [35:0] word;
    logic [35:0] other;
    int pick;
    configure_lanes(1'b0, 4);
    bring_up(1'b0);
    word = address_base + 36'h100;

    // FAA, CAS, FAA to one word: the second FAA must not fold past the CAS
    push(OP_RMW, word, 64'd0);
    drain();
    push(OP_FAA, word, 64'd1);
    push(OP_CAS, word, {32'd10, 32'd1});
    push(OP_FAA, word, 64'd1);
    push(OP_FAA, word, 64'd5);
    push(OP_READ, word);
    push(OP_FAA, word, 64'd7);
    push(OP_RMW, word, 64'h0000_0000_0000_FFFF, 8'h03);
    push(OP_FAA, word, 64'd1);
    push(OP_CAS, word, {32'h1234_5678, 32'h0001_0013});
    push(OP_FAA, word, 64'd2);
    push(OP_READ, word);
    drain();

    // Back-to-back FAAs at every offset to the frame build
    for (int gap = 0; gap < 10; gap++) begin
      for (int phase = 0; phase < 4; phase++) begin
        push(OP_FAA, word, 64'd1, 8'hFF, 17 + 5 * phase);
        push(OP_FAA, word, 64'd2, 8'hFF, gap);
        if (phase >= 2)
          push(OP_FAA, word, 64'd4);
        if (phase == 3)
          push(OP_FAA, word, 64'hFFFF_FFFF_FFFF_FFFF);
      end
    end
    push(OP_READ, word);
    drain();

    // A device that stops acknowledging fills the replay window and stalls the frame builder, so that
    // requests queue: folds, closes, and a full in-flight table that holds the next atomic. The replay
    // timer then resends the full window, which is measured below.
    u_device.burst_measure = 1'b1;
    for (int round = 0; round < 2; round++) begin
      u_device.hold_receive = 1'b1;
      u_device.check_timers = 1'b0;
      relax_checks(5000);
      for (int index = 0; index < 80; index++)
        push(OP_READ, address_base + 36'h1000 + index, 64'd0, 8'hFF, 2);
      push(OP_RMW, word, 64'd0);
      push(OP_FAA, word, 64'd1);
      push(OP_CAS, word, {32'd10, 32'd1});
      push(OP_FAA, word, 64'd1);
      push(OP_FAA, word, 64'd5);
      push(OP_READ, word);
      push(OP_FAA, word, 64'd7);
      push(OP_RMW, word, 64'h0000_0000_0000_FFFF, 8'h03);
      push(OP_FAA, word, 64'd1);
      push(OP_FAA, word, 64'd1);
      push(OP_CAS, word, {32'h1234_5678, 32'h0000_FFFF});
      push(OP_FAA, word, 64'd2);
      for (int index = 0; index < 8; index++)
        push(OP_FAA, word + 2, next_random(traffic_random), 8'hFF, round * (index % 2));
      push(OP_READ, word + 2);
      for (int index = 0; index < 16; index++)
        push(index % 3 == 2 ? OP_CAS : OP_FAA, address_base + 36'h2000 + 16 * round + index, 64'd3);
      push(OP_FAA, word + 4, 64'd1);
      push(OP_READ, word + 4);
      push(OP_FAA, word + 4, 64'd1);
      for (int index = 0; index < 40; index++)
        push(OP_READ, address_base + 36'h3000 + index);
      wait_cycles(500);
      u_device.hold_receive = 1'b0;
      drain();
      u_device.check_timers = 1'b1;
      resume_checks();
    end

    // A stream of FAAs to one word while the stalled builder resumes: one of them folds in the cycle
    // that the builder takes the entry, at a different point in each round
    for (int round = 0; round < 4; round++) begin
      int accepted_before;
      u_device.hold_receive = 1'b1;
      u_device.check_timers = 1'b0;
      relax_checks(4000);
      accepted_before = accepted_total;
      for (int index = 0; index < 70; index++)
        push(OP_READ, address_base + 36'h4000 + index, 64'd0, 8'hFF, 2);
      for (int index = 0; index < 100; index++)
        push(OP_FAA, word + 6, (index % 2 == 0) ? 64'd1 : next_random(traffic_random));
      while (accepted_total < accepted_before + 70 + 10 + 15 * round)
        @(negedge clk_core);
      u_device.hold_receive = 1'b0;
      drain();
      push(OP_READ, word + 6);
      drain();
      u_device.check_timers = 1'b1;
      resume_checks();
    end

    // A replay sends its frames as fast as the TX FIFO credit loop allows (8 entries a loop): a replay of
    // the full window must average at least 0.52 frames a core cycle at the TX pins, markers included
    u_device.burst_measure = 1'b0;
    $display("replays of %0d frames or more: %0d, slowest %0d ps a frame (%0d frames)", u_device.burst_min_frames,
             u_device.burst_count, u_device.burst_slowest_ps, u_device.burst_slowest_frames);
    if (u_device.burst_count == 0)
      fail("the stalled device caused no replay of a full window");
    if (u_device.burst_slowest_ps > 2400)
      fail($sformatf("a replay of %0d frames left %0d ps a frame apart, more than 2,400 ps",
                     u_device.burst_slowest_frames, u_device.burst_slowest_ps));

    // Atomic-heavy stream on four words, one request a cycle
    stream_kind = 1;
    run_stream(800, 0);
    stream_kind = 0;
    drain();

    // Opcodes 4 to 15 behave as READ and come back with their own opcode
    for (int index = 0; index < 24; index++)
      push(4'(4 + index % 12), word + 8 + index % 3, next_random(traffic_random), 8'(next_random(traffic_random)),
           index % 4);
    push(OP_FAA, word + 8, 64'd5);
    push(4'hF, word + 8, 64'd9);
    drain();

    // Any mix back to back on one word and its neighbour
    other = word + 1;
    for (int index = 0; index < 160; index++) begin
      pick = random_below(traffic_random, 4);
      push(4'(pick), (random_below(traffic_random, 4) == 0) ? other : word, next_random(traffic_random),
           8'(next_random(traffic_random)), random_below(traffic_random, 8) == 0 ? 3 : 0);
    end
    finish_test();
  endtask

  // Replay of request frames: corrupted frames, a lost last frame, lost NAK frames in both directions
  task automatic run_tx_replay();
    int tag;
    configure_lanes(1'b0, 4);
    bring_up(1'b0);

    u_device.receive_corrupt_every = 29;
    run_stream(1500, 20);
    drain();
    u_device.receive_corrupt_every = 0;
    wait_cycles(100);

    // The last request frame fails at the device, and the device's NAK frame fails at the controller
    tag = upcoming_tag(19);
    u_device.receive_corrupt_tag = tag;
    u_device.send_corrupt_next_nak = 1'b1;
    repeat (20)
      push_random();
    drain();
    wait_cycles(100);
    if (u_device.receive_corrupt_tag != -1 || u_device.send_corrupt_next_nak)
      fail("lost NAK case: the injected errors did not happen");

    // The last request frame is lost without a trace: only the replay timer recovers it
    tag = upcoming_tag(19);
    u_device.receive_drop_tag = tag;
    repeat (20)
      push_random();
    drain();
    wait_cycles(100);
    if (u_device.receive_drop_tag != -1)
      fail("lost frame case: the frame was not dropped");
    if (u_device.drop_replay_delay_ps < 256 * CORE_PS || u_device.drop_replay_delay_ps > 416 * CORE_PS)
      fail($sformatf("lost frame replayed %0d ps later, expected 256 to 416 cycles", u_device.drop_replay_delay_ps));

    // The controller's NAK frame is lost: its next header must still carry the NAK
    u_device.send_corrupt_last = 1'b1;
    u_device.receive_corrupt_next_nak = 1'b1;
    repeat (20)
      push_random();
    drain();
    wait_cycles(200);
    if (u_device.send_corrupt_last || u_device.receive_corrupt_next_nak)
      fail("lost controller NAK case: the injected errors did not happen");
    if (u_device.nak_repeat_delay_ps < 0 || u_device.nak_repeat_delay_ps > 32 * CORE_PS + 16 * LANE_PS)
      fail($sformatf("the controller repeated its NAK after %0d ps", u_device.nak_repeat_delay_ps));
    finish_test();
  endtask

  // Reads whose even tags the device answers three to a frame, back to back, while the odd tags wait. More than
  // three such frames back to back overfill the even bank's arrival queue: the controller rejects the frame with
  // NAK and the device replays it. Every response must still arrive once, in order, with its data.
  task automatic one_parity_frames(int reads, bit expect_nak);
    int frames_before;
    int responses_before;
    int naks_before;
    int executed_before;
    frames_before = u_device.one_parity_frames;
    responses_before = responses_total;
    naks_before = u_device.replays_nak;
    executed_before = u_device.executed;
    u_device.response_jitter = 0;
    u_device.response_odd_cycles = 100;
    u_device.one_parity_run_longest = 0;
    u_device.hold_responses = 1'b1;
    for (int index = 0; index < reads; index++)
      push(OP_READ, address_base + 36'h5000 + index);
    for (int count = 0; count < 1000 && u_device.executed < executed_before + reads; count++)
      @(negedge clk_core);
    wait_cycles(10);
    u_device.hold_responses = 1'b0;
    for (int count = 0; count < 2000 && expected.size() != 0; count++)
      @(negedge clk_core);
    $display("one-parity frames: %0d reads, %0d frames of three responses of one tag parity, %0d back to back, %0d responses arrived, %0d NAK replays",
             reads, u_device.one_parity_frames - frames_before, u_device.one_parity_run_longest,
             responses_total - responses_before, u_device.replays_nak - naks_before);
    if (expected.size() != 0)
      fail($sformatf("one-parity frames: %0d of %0d responses arrived in 2,000 cycles", responses_total - responses_before,
                     reads));
    if (u_device.one_parity_frames - frames_before < reads / 6 || u_device.one_parity_run_longest < reads / 6)
      fail("one-parity frames: the device did not send frames of three even-tag responses back to back");
    if (expect_nak && u_device.replays_nak == naks_before)
      fail("one-parity frames: no frame was rejected for lack of room");
    if (!expect_nak && u_device.replays_nak != naks_before)
      fail("one-parity frames: a frame was rejected although its responses fit");
    u_device.response_jitter = 4;
    u_device.response_odd_cycles = 0;
  endtask

  // Replay of response frames: corrupted frames, the last frame before idle, a lost marker, a bad diagnostic word,
  // frames of three responses of one tag parity
  task automatic run_rx_replay();
    int drops;
    logic [31:0] controller_replays;
    logic [31:0] data;
    int device_replays;
    int duplicates;
    int resent;
    int executed;
    int most_unacked;
    configure_lanes(1'b0, 4);
    bring_up(1'b0);

    u_device.send_corrupt_every = 13;
    run_stream(1500, 20);
    drain();
    u_device.send_corrupt_every = 0;

    u_device.send_corrupt_last = 1'b1;
    repeat (20)
      push_random();
    drain();
    wait_cycles(100);
    if (u_device.send_corrupt_last)
      fail("last response frame case: the injected error did not happen");

    // DUPLICATE FRAMES
    // One CRC error in each direction under steady traffic, on a null frame while the other side has
    // frames in flight. The NAK replays those frames, which then arrive twice. Each error starts one
    // replay, and the duplicates are dropped without NAK, so no further replay follows.
    run_stream(300, 10);
    u_ahb.read(REG_REPLAY_COUNT, controller_replays);
    device_replays = u_device.replays_nak + u_device.replays_timer + u_device.replays_link;
    duplicates = u_device.duplicates_received;
    resent = u_device.frames_resent;
    gap_percent = 10;
    stream_on = 1'b1;
    u_device.send_corrupt_next_null = 1'b1;
    wait_cycles(400);
    u_device.receive_corrupt_next_null = 1'b1;
    wait_cycles(400);
    stream_on = 1'b0;
    gap_percent = 0;
    drain();
    wait_cycles(200);
    if (u_device.send_corrupt_next_null || u_device.receive_corrupt_next_null)
      fail("steady replay case: the injected errors did not happen");
    u_ahb.read(REG_REPLAY_COUNT, data);
    $display("steady replay case: controller replays %0d, device replays %0d, duplicates at the device %0d, device frames sent again %0d",
             data - controller_replays, u_device.replays_nak + u_device.replays_timer + u_device.replays_link
             - device_replays, u_device.duplicates_received - duplicates, u_device.frames_resent - resent);
    if (u_device.duplicates_received == duplicates || u_device.frames_resent == resent)
      fail("steady replay case: the replays carried no duplicate frames");
    if (data - controller_replays > 1)
      fail($sformatf("one corrupted controller frame started %0d controller replays", data - controller_replays));
    if (u_device.replays_nak + u_device.replays_timer + u_device.replays_link - device_replays > 1)
      fail($sformatf("one corrupted device frame started %0d device replays",
                     u_device.replays_nak + u_device.replays_timer + u_device.replays_link - device_replays));

    // A burst on one TX lane spoils every controller header while more than 64 frames of reads are due:
    // the device's window fills, the device replays, and every read returns
    u_device.response_cycles = 300;
    executed = u_device.executed;
    for (int index = 0; index < 200; index++)
      push(OP_READ, address_base + 36'h7000 + index);
    while (u_device.executed < executed + 200)
      @(negedge clk_core);
    wait_cycles(60);
    device_replays = u_device.replays_nak + u_device.replays_timer + u_device.replays_link;
    relax_checks(2500);
    u_device.receive_burst_lane = 3;
    u_device.receive_burst_until_ps = now_ps() + 700 * CORE_PS;
    most_unacked = 0;
    for (int count = 0; count < 700; count++) begin
      @(negedge clk_core);
      if (u_device.unacked.size() > most_unacked)
        most_unacked = u_device.unacked.size();
    end
    u_device.response_cycles = 8;
    drain();
    $display("burst case: %0d words corrupted, device window reached %0d frames, device replays %0d",
             u_device.burst_words, most_unacked, u_device.replays_nak + u_device.replays_timer
             + u_device.replays_link - device_replays);
    if (most_unacked < 64)
      fail($sformatf("burst case: the device window reached only %0d frames", most_unacked));
    if (u_device.replays_nak + u_device.replays_timer + u_device.replays_link == device_replays)
      fail("burst case: the device did not replay");
    wait_cycles(200);
    resume_checks();

    // Model counterexample M1: on an idle link every header that carries the controller's last ack is
    // lost until the controller has gone quiet. The device replays, the controller answers the duplicates
    // with a header, and the replays stop.
    u_device.check_timers = 1'b0;
    u_device.receive_corrupt_final_ack = 1'b1;
    repeat (6)
      push_random();
    drain();
    wait_cycles(400);
    u_device.receive_corrupt_final_ack = 1'b0;
    device_replays = u_device.replays_nak + u_device.replays_timer + u_device.replays_link;
    wait_cycles(1500);
    $display("idle ack case: %0d headers corrupted, device replays after it %0d, device frames unacknowledged %0d",
             u_device.final_ack_corrupted, u_device.replays_nak + u_device.replays_timer + u_device.replays_link
             - device_replays, u_device.unacked.size());
    if (u_device.final_ack_corrupted == 0)
      fail("idle ack case: no header was corrupted");
    if (u_device.unacked.size() != 0)
      fail($sformatf("idle ack case: %0d device frames still unacknowledged after 1,500 cycles",
                     u_device.unacked.size()));
    if (u_device.replays_nak + u_device.replays_timer + u_device.replays_link - device_replays > 1)
      fail($sformatf("idle ack case: the device replayed %0d times after the errors stopped",
                     u_device.replays_nak + u_device.replays_timer + u_device.replays_link - device_replays));
    u_device.check_timers = 1'b1;

    // Responses of one tag parity, three to a frame
    one_parity_frames(12, 1'b0);
    one_parity_frames(48, 1'b1);

    // Markers, diagnostic headers and skip words within two bits of their pattern change nothing
    drops = u_device.link_drops;
    u_device.near_error_every = 2;
    run_stream(800, 10);
    drain();
    u_device.near_error_every = 0;
    if (u_device.link_drops != drops)
      fail("the link left UP with control words one or two bits from their patterns");

    // A marker three bits off is lost: the controller realigns
    for (int index = 0; index < 3; index++) begin
      drops = u_device.link_drops;
      u_device.send_marker_error_lane = (index == 0) ? 5 : (index == 1) ? 2 : 7;
      run_stream(500, 10);
      drain();
      if (u_device.send_marker_error_lane != -1)
        fail("lost marker case: the injected error did not happen");
      if (u_device.link_drops == drops)
        fail("the link stayed up after a marker was lost on one lane");
      wait_link_up(4000, "after a lost marker");
    end

    u_device.send_diag_error_lane = 2;
    run_stream(400, 10);
    finish_test();
  endtask

  // MARKER PAIRING ACROSS METAFRAMES
  // Markers are identical, so a receiver that starts seeking after a marker reached lane 0 and before
  // the same token's marker reaches lane 7 takes a newer marker on lane 0 than on lane 7. A realignment
  // of the controller's receiver takes its link out of UP, which the device sees in the next header.

  // Lane 0 gets the least skew and lane 7 the second largest, about 20 ns behind lane 0 at +skew=20
  task automatic order_lanes_for_pairing(int max_skew);
    int rank [8] = '{0, 1, 2, 3, 4, 5, 7, 6};
    for (int lane = 0; lane < 8; lane++)
      lane_skew[lane] = (rank[lane] * max_skew + 3) / 7;
    $display("lanes: skew words %0d %0d %0d %0d %0d %0d %0d %0d", lane_skew[0], lane_skew[1], lane_skew[2],
             lane_skew[3], lane_skew[4], lane_skew[5], lane_skew[6], lane_skew[7]);
  endtask

  // Returns 10 ns after a marker reached lane 0's RX pins, with the time of that arrival. The lane's
  // pipeline ahead of its lock stage takes about five words, so the marker has then left it.
  task automatic wait_after_lane0_marker(output longint marker_ps);
    do begin
      @(negedge rx_clk[0]);
      #0.01;
    end while (g_serdes[0].u_serdes.previous_word != MARKER);
    marker_ps = now_ps();
    #10;
  endtask

  // The same token's marker must still be on its way to lane 7 when the lanes start seeking
  task automatic check_lane7_marker_after(longint lane0_ps, longint start_ps);
    longint lane7_ps;
    do begin
      @(negedge rx_clk[7]);
      #0.01;
    end while (g_serdes[7].u_serdes.previous_word != MARKER);
    lane7_ps = now_ps();
    $display("marker pairing: marker at lane 0 %0d ps, lanes seek from %0d ps, same marker at lane 7 %0d ps",
             lane0_ps, start_ps, lane7_ps);
    if (lane7_ps <= start_ps || lane7_ps - lane0_ps > 40000)
      fail("marker pairing: the lanes did not start seeking between the marker's arrival on lanes 0 and 7");
  endtask

  // Idle link: the RX lanes leave reset between the arrivals of one marker on lanes 0 and 7
  task automatic bring_up_between_markers();
    longint lane0_ps;
    longint start_ps;
    u_device.steady_from_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    serdes_start = 1'b1;
    #20;
    tx_rst_n = 8'hFF;
    ahb_hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_cycles(800);
    wait_after_lane0_marker(lane0_ps);
    rx_rst_n = 8'hFF;
    start_ps = now_ps();
    check_lane7_marker_after(lane0_ps, start_ps);
    wait_link_up(4000, "after the RX lanes left reset between the marker arrivals on lanes 0 and 7");
    wait_cycles(100);
    u_device.steady_from_ps = now_ps();
    u_device.link_drops = 0;
    $display("link up at cycle %0d", cycle);
  endtask

  // Idle link: every RX lane resets between the arrivals of one marker on lanes 0 and 7
  task automatic realign_between_markers();
    longint lane0_ps;
    longint start_ps;
    relax_checks(6000);
    wait_after_lane0_marker(lane0_ps);
    rx_rst_n = 8'h00;
    #3;
    rx_rst_n = 8'hFF;
    start_ps = now_ps();
    check_lane7_marker_after(lane0_ps, start_ps);
    wait_cycles(200);
    wait_link_up(6000, "after the RX lanes reset between the marker arrivals on lanes 0 and 7");
    $display("marker pairing: link up again %0d cycles after the lanes started seeking",
             (now_ps() - start_ps) / CORE_PS);
    wait_cycles(100);
    resume_checks();
    u_device.link_drops = 0;
  endtask

  // Opposing 100 ppm offsets and lane skew at the rated tolerance. Without +expect_no_align, the lanes
  // also start seeking between the arrivals of one marker on lanes 0 and 7, at the first alignment and
  // at a realignment on an idle link; the link must then carry traffic and stay up.
  task automatic run_skew_ppm();
    configure_lanes(1'b1, skew_words);
    if (expect_no_align) begin
      bring_up(1'b0);
      u_device.steady_from_ps = 64'h7FFF_FFFF_FFFF_FFFF;
      run_stream(1500, 10);
      if (u_device.link_drops == 0) begin
        fail($sformatf("the link held with a lane skew of %0d words, beyond the rated tolerance", skew_words));
      end else begin
        $display("the link lost alignment %0d times with a lane skew of %0d words, as expected", u_device.link_drops,
                 skew_words);
        print_skew();
        $display("BENCH PASS");
      end
      $finish;
      return;
    end
    order_lanes_for_pairing(skew_words);
    bring_up_between_markers();
    run_stream(1200, 10);
    drain();
    if (u_device.link_drops != 0)
      fail($sformatf("marker pairing: the link left UP %0d times after its first UP", u_device.link_drops));
    else
      $display("marker pairing: %0d responses after the first alignment, the link stayed up", responses_total);
    realign_between_markers();
    stable_link = 1'b1;
    run_stream(1300, 10);
    drain();
    if (u_device.link_drops != 0)
      fail($sformatf("marker pairing: the link left UP %0d times after the realignment", u_device.link_drops));
    else
      $display("marker pairing: %0d responses in all, the link stayed up after the realignment", responses_total);
    finish_test();
  endtask

  // CATCH-UP AGAINST REALIGNMENT
  // Lane 0 leads the seven other lanes by the rated skew, and the device sends a null frame every 8
  // cycles while the link is not up. The lanes start seeking between one marker's arrival on lane 0 and
  // on the others, so lane 0 keeps the next token's marker: a marker row whose counts differ by one,
  // followed by a data row within about 10 ns. Catch-up pops the seven lagging lanes alone to their next
  // marker and aligns at the marker row after it. A top that realigned instead would seek again just
  // after lane 0's next marker and before the others' one, and pair them wrongly again for as long as
  // the frames keep coming.
  task automatic run_catch_up();
    configure_lanes(1'b1, skew_words);
    for (int lane = 0; lane < 8; lane++)
      lane_skew[lane] = (lane == 0) ? 0 : skew_words;
    $display("lanes: lane 0 leads the other seven by %0d words", skew_words);
    u_device.train_header_cycles = 8;
    bring_up_between_markers();
    run_stream(600, 10);
    drain();
    if (u_device.link_drops != 0)
      fail($sformatf("catch-up: the link left UP %0d times after its first UP", u_device.link_drops));
    realign_between_markers();
    stable_link = 1'b1;
    run_stream(600, 10);
    drain();
    $display("catch-up: %0d responses in all, the link stayed up after the second catch-up", responses_total);
    finish_test();
  endtask

  // Core reset alone, first while the device holds accepted frames and a pending read and every DOWN header
  // is lost until the controller's hold time has passed, then in mid-traffic with a request waiting at the
  // first edge after it
  task automatic run_reset_core();
    logic [35:0] old_base;
    logic [35:0] new_base;
    configure_lanes(1'b0, 4);
    bring_up(1'b0);

    // Frames 0 to 36 with one request each (tags 0 to 36); the device holds the read with tag 5
    old_base = address_base + 36'h5000;
    new_base = address_base + 36'h6000;
    u_device.response_hold_tag = 5;
    for (int index = 0; index < 37; index++)
      push((index % 4 == 1) ? OP_FAA : OP_READ, old_base + index, 64'(index + 1), 8'hFF, 12);
    while (request_queue.size() != 0 || offering || expected.size() != 32)
      @(negedge clk_core);
    wait_cycles(50);
    if (u_device.expected_seq != 8'd37 || u_device.responses.size() != 1 || expected.size() != 32)
      fail($sformatf("core reset case: device expects frame %0d and holds %0d responses, %0d requests outstanding",
                     u_device.expected_seq, u_device.responses.size(), expected.size()));

    // The device keeps lock through a short core reset and must still learn of it
    relax_checks(6000);
    u_device.receive_corrupt_down = 1'b1;
    #0.3;
    rst_core_n = 1'b0;
    wait_cycles(12);
    rst_core_n = 1'b1;
    wait_cycles(800);
    u_device.receive_corrupt_down = 1'b0;
    if (u_device.down_corrupted < 12)
      fail($sformatf("core reset case: only %0d DOWN headers were corrupted", u_device.down_corrupted));
    wait_link_up(6000, "after the core reset with its DOWN headers lost");
    u_device.response_hold_tag = -1;
    wait_cycles(100);
    resume_checks();

    // New tags 0 to 39 reuse the old ones; the new tag 5 reads another word than the old one
    for (int index = 0; index < 40; index++)
      push((index % 4 == 1) ? OP_FAA : OP_READ, new_base + index, 64'(index + 100), 8'hFF, index % 3);
    drain();
    if (u_device.restart_count != 1)
      fail($sformatf("device restarted its numbering %0d times after the core reset with lost DOWN headers",
                     u_device.restart_count));
    $display("core reset with lost DOWN headers: %0d corrupted, device restarts %0d", u_device.down_corrupted,
             u_device.restart_count);

    // Core reset in mid-traffic
    stream_on = 1'b1;
    gap_percent = 0;
    wait_cycles(800);

    relax_checks(4000);
    #0.3;
    rst_core_n = 1'b0;
    wait_cycles(12);
    rst_core_n = 1'b1;
    wait_cycles(50);
    wait_link_up(6000, "after the core reset");
    wait_cycles(100);
    resume_checks();
    wait_cycles(900);
    stream_on = 1'b0;
    drain();
    if (u_device.restart_count != 2)
      fail($sformatf("device restarted its numbering %0d times, expected once per core reset", u_device.restart_count));

    // A STALE RESTART ECHO IN FLIGHT AT A SECOND DOWN
    // LINK_ENABLE goes to 0 and back to 1; the device restarts and echoes. The moment the device sees the
    // link leave that DOWN, LINK_ENABLE goes to 0 again. A core reset would flush the RX path and the
    // echoes in flight with it; a link disable keeps the RX path, so the echoes that the device sent
    // before it saw TRAIN arrive in the first cycles of the second DOWN (it sends a header every 2 cycles
    // while the link is not up). Every DOWN header of the second DOWN and every device frame without the
    // echo is then lost for 800 cycles: the link must stay DOWN until the device has seen this DOWN and
    // echoed it, although the last good header before that carried an echo.
    drain();
    relax_checks(8000);
    u_device.train_header_cycles = 2;
    u_ahb.write(REG_CTRL, 32'h0);
    wait_cycles(100);
    u_device.send_corrupt_no_echo = 1'b1;
    u_ahb.write(REG_CTRL, 32'h1);
    while (u_device.peer_state == LINK_DOWN)
      @(negedge clk_core);
    u_device.receive_corrupt_down = 1'b1;
    u_ahb.write(REG_CTRL, 32'h0);
    wait_cycles(50);
    u_ahb.write(REG_CTRL, 32'h1);
    wait_cycles(750);
    u_device.receive_corrupt_down = 1'b0;
    u_device.send_corrupt_no_echo = 1'b0;
    u_device.train_header_cycles = 16;
    wait_link_up(6000, "after the second DOWN with a stale echo in flight");
    $display("stale echo case: %0d DOWN headers corrupted, device restarts %0d, the link left DOWN %0d times before the device saw that DOWN",
             u_device.down_corrupted, u_device.restart_count, u_device.left_down_unseen);
    if (u_device.left_down_unseen != 0)
      fail("the link left DOWN on a stale restart echo before the device saw the second DOWN");
    wait_cycles(100);
    resume_checks();
    run_stream(300, 10);
    finish_test();
  endtask

  // Lane resets alone in mid-traffic, after a first training with staggered lane resets
  task automatic run_reset_lanes();
    int drops;
    int lane;
    configure_lanes(1'b0, 4);
    bring_up(1'b1);
    stream_on = 1'b1;
    gap_percent = 0;
    wait_cycles(600);

    // RX resets, one lane at a time: the lane shows unlocked and the link retrains
    for (int round = 0; round < 8; round++) begin
      lane = (3 + 5 * round) % 8;
      drops = u_device.link_drops;
      relax_checks(4000);
      #0.4;
      rx_rst_n[lane] = 1'b0;
      #100;
      u_ahb.expect_read(REG_STATUS, {14'd0, 1'b0, 1'b0, ~(8'd1 << lane), 6'd0, LINK_TRAIN}, 32'h0001_FF03);
      @(negedge clk_core);
      rx_rst_n[lane] = 1'b1;
      wait_cycles(200);
      wait_link_up(6000, $sformatf("after the RX reset of lane %0d", lane));
      if (u_device.link_drops == drops)
        fail($sformatf("the link stayed up through the RX reset of lane %0d", lane));
      u_ahb.expect_read(REG_IRQ_STATUS, 32'h1, 32'h1);
      u_ahb.write(REG_IRQ_STATUS, 32'h1);
      wait_cycles(150);
      u_ahb.expect_read(REG_STATUS, 32'h0003_FF02, 32'h0003_FF03);
      resume_checks();
    end

    // TX resets, one lane at a time: the controller's link leaves UP and returns
    for (int round = 0; round < 8; round++) begin
      lane = (5 + 3 * round) % 8;
      relax_checks(4000);
      #0.4;
      tx_rst_n[lane] = 1'b0;
      #40;
      @(negedge clk_core);
      tx_rst_n[lane] = 1'b1;
      wait_cycles(200);
      wait_link_up(6000, $sformatf("after the TX reset of lane %0d", lane));
      u_ahb.expect_read(REG_IRQ_STATUS, 32'h1, 32'h1);
      u_ahb.write(REG_IRQ_STATUS, 32'h1);
      wait_cycles(150);
      u_ahb.expect_read(REG_STATUS, 32'h0003_FF02, 32'h0003_FF03);
      resume_checks();
    end
    stream_on = 1'b0;
    drain();
    if (u_device.restart_count != 0)
      fail("device restarted its numbering after a lane reset");
    finish_test();
  endtask

  // RX RESET WITH THE RECOVERED CLOCK STOPPED
  // A SerDes that loses lock stops its recovered clock and asserts the lane's RX reset. The reset
  // asserts asynchronously, so the first rx_clk edge after the clock restarts is a reset edge and a
  // word still inside the lane's receive pipeline is never checked. The pipeline (specification, Lane
  // receive path) takes a word that is whole in the input register's two-word window through aligner
  // stage A and lock stages B to D; the parser checks a diagnostic word at the fifth edge after that.
  longint core_rise_ps = 0;

  always @(posedge clk_core)
    core_rise_ps = now_ps();

  // Waits until the diagnostic word with the injected header error is whole in the lane's input window
  task automatic wait_bad_diagnostic_window(int lane);
    do begin
      @(negedge line_clk[lane]);
      #0.01;
    end while (line_word[lane][63:36] != (DIAG_HEADER ^ 28'h7));
    // rx_data now holds the word's first bits above the word before it, and after the next falling
    // edge its remaining bits; with no bit slip the word is whole only once it has moved on
    @(negedge line_clk[lane]);
    @(posedge rx_clk[lane]);
    if (lane_slip[lane] == 0)
      @(posedge rx_clk[lane]);
  endtask

  // Restarts the stopped clock at a rising edge that falls before a core clock edge by less than the
  // difference of the two periods, so that the lane's first two edges fall on either side of a core
  // edge; after 60 line cycles without such an edge, at the next one
  task automatic restart_rx_clock(int lane);
    real period_ps;
    longint rise_ps;
    longint core_ps;
    period_ps = real'(LANE_PS) * 1.0e6 / (1.0e6 + real'(lane_ppm[lane]));
    for (int count = 0; count < 100; count++) begin
      @(negedge line_clk[lane]);
      #0.01;
      rise_ps = longint'(line_next_edge_fs[lane]) / 1000;
      core_ps = core_rise_ps;
      while (core_ps < rise_ps)
        core_ps += CORE_PS;
      if (count >= 60 || (core_ps > rise_ps && real'(core_ps - rise_ps) < period_ps - real'(CORE_PS) - 1.0))
        break;
    end
    lane_rx_stop[lane] = 1'b0;
  endtask

  // One lane: a bad diagnostic word enters, the clock stops after the given number of edges past the
  // input window, the RX reset asserts, the clock restarts, the reset releases and the link returns.
  // The word is counted only if the lane checked it before its clock stopped.
  task automatic stopped_clock_reset(int lane, int edges);
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    bit counted;
    u_ahb.read(REG_LANE_CRC_ERRORS + 12'(4 * lane), errors_before);
    relax_checks(8000);
    u_device.send_diag_error_lane = lane;
    wait_bad_diagnostic_window(lane);
    repeat (edges)
      @(posedge rx_clk[lane]);
    @(negedge line_clk[lane]);
    lane_rx_stop[lane] = 1'b1;
    #2.3;
    rx_rst_n[lane] = 1'b0;
    #3.1;
    restart_rx_clock(lane);
    #12;
    rx_rst_n[lane] = 1'b1;
    wait_cycles(200);
    wait_link_up(6000, $sformatf("after the RX reset of lane %0d with its clock stopped", lane));
    wait_cycles(100);
    u_ahb.read(REG_LANE_CRC_ERRORS + 12'(4 * lane), errors_after);
    counted = edges >= 5;
    $display("stopped clock: lane %0d, clock stopped %0d edges after the bad diagnostic word was whole, LANE_CRC_ERRORS %0d to %0d",
             lane, edges, errors_before[15:0], errors_after[15:0]);
    if (errors_after[15:0] != errors_before[15:0] + 16'(counted))
      fail($sformatf("lane %0d: a bad diagnostic word %s its RX reset was counted %0d times", lane,
                     counted ? "checked before" : "still in the receive pipeline at", errors_after[15:0] - errors_before[15:0]));
    resume_checks();
  endtask

  task automatic run_reset_rx_stopped();
    configure_lanes(1'b0, 4);
    bring_up(1'b0);
    stream_on = 1'b1;
    gap_percent = 20;
    wait_cycles(300);
    for (int round = 0; round < 8; round++)
      stopped_clock_reset((2 + 3 * round) % 8, 4);
    stopped_clock_reset(6, 5);
    stopped_clock_reset(1, 5);
    stream_on = 1'b0;
    gap_percent = 0;
    drain();
    if (u_device.restart_count != 0)
      fail("device restarted its numbering after a lane reset");
    finish_test();
  endtask

  // TX RESETS SHORTER THAN 8 CORE CYCLES
  // The top sees a TX reset only as a lane whose credit stays 0 for 8 cycles (interface, Resets). A
  // shorter pulse flushes the lane's TX FIFO while the top keeps writing, so the device loses words on
  // that lane alone, realigns and NAKs; every transaction must still complete once, in order.
  task automatic run_reset_tx_short();
    int lane;
    int pulse_ps;
    int drops;
    logic [31:0] irq;
    int link_left;
    configure_lanes(1'b0, 4);
    bring_up(1'b0);
    stream_on = 1'b1;
    gap_percent = 10;
    wait_cycles(300);
    link_left = 0;
    for (int round = 0; round < 8; round++) begin
      lane = (1 + 5 * round) % 8;
      pulse_ps = (round % 4 == 0) ? 300 : (round % 4 == 1) ? 1600 : (round % 4 == 2) ? 5000 : 8700;
      drops = u_device.link_drops;
      u_ahb.write(REG_IRQ_STATUS, 32'hF);
      relax_checks(5000);
      #0.4;
      tx_rst_n[lane] = 1'b0;
      #(real'(pulse_ps) / 1000.0);
      tx_rst_n[lane] = 1'b1;
      wait_cycles(400);
      wait_link_up(6000, $sformatf("after a TX reset of %0d ps on lane %0d", pulse_ps, lane));
      u_ahb.read(REG_IRQ_STATUS, irq);
      if (irq[0])
        link_left++;
      $display("short TX reset: lane %0d, %0d ps, device realigned %0d times in all, the device's link left UP %0d times, IRQ_STATUS %h, %0d responses so far",
               lane, pulse_ps, u_device.realigns, u_device.link_drops - drops, irq[3:0], responses_total);
      wait_cycles(200);
      resume_checks();
    end
    stream_on = 1'b0;
    gap_percent = 0;
    drain();
    $display("short TX reset: the controller's link left UP after %0d of 8 pulses", link_left);
    if (u_device.restart_count != 0)
      fail("device restarted its numbering after a TX reset");
    finish_test();
  endtask

  // AHB registers, interrupts, the replay timeout, the link enable and the fabric reset alone
  task automatic run_ahb();
    int tag;
    int lane;
    logic [31:0] data;
    logic [31:0] lane_errors [8];
    logic [31:0] frame_errors;
    configure_lanes(1'b0, 4);
    bring_up(1'b0);

    // Reset values and status
    u_ahb.expect_read(REG_CTRL, 32'h1);
    u_ahb.expect_read(REG_REPLAY_TIMEOUT, 32'd256);
    u_ahb.expect_read(REG_STATUS, 32'h0003_FF02, 32'h0003_FF03);
    u_ahb.expect_read(REG_OUTSTANDING, 32'h0);
    u_ahb.expect_read(REG_REPLAY_COUNT, 32'h0);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h0);
    u_ahb.expect_read(REG_IRQ_MASK, 32'h0);
    for (int index = 0; index < 8; index++)
      u_ahb.expect_read(REG_LANE_CRC_ERRORS + 12'(4 * index), 32'h0);
    u_ahb.expect_read(REG_FRAME_CRC_ERRORS, 32'h0);
    u_ahb.expect_read(12'h01C, 32'h0);
    u_ahb.expect_read(12'h044, 32'h0);
    u_ahb.expect_read(12'h100, 32'h0);
    u_ahb.expect_read(12'hFFC, 32'h0);
    if (ahb_irq)
      fail("ahb_irq set after reset");

    // Writes to read-only and unmapped offsets change nothing
    u_ahb.write(REG_STATUS, 32'h0);
    u_ahb.write(REG_OUTSTANDING, 32'h1FF);
    u_ahb.write(REG_REPLAY_COUNT, 32'h5);
    u_ahb.write(REG_LANE_CRC_ERRORS + 12'h8, 32'h7);
    u_ahb.write(REG_FRAME_CRC_ERRORS, 32'h7);
    u_ahb.write(12'h01C, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_STATUS, 32'h0003_FF02, 32'h0003_FF03);
    u_ahb.expect_read(REG_OUTSTANDING, 32'h0);
    u_ahb.expect_read(REG_REPLAY_COUNT, 32'h0);
    u_ahb.expect_read(REG_LANE_CRC_ERRORS + 12'h8, 32'h0);
    u_ahb.expect_read(REG_FRAME_CRC_ERRORS, 32'h0);
    u_ahb.expect_read(12'h01C, 32'h0);
    u_ahb.expect_read(REG_CTRL, 32'h1);

    // One response frame with a lane and frame CRC error, one request frame that the device NAKs
    u_ahb.write(REG_IRQ_MASK, 32'hF);
    u_ahb.expect_read(REG_IRQ_MASK, 32'hF, 32'hF);
    tag = upcoming_tag(5);
    u_device.receive_corrupt_tag = tag;
    u_device.send_corrupt_last = 1'b1;
    repeat (12)
      push_random();
    drain();
    wait_cycles(300);
    if (u_device.receive_corrupt_tag != -1 || u_device.send_corrupt_last)
      fail("register case: the injected errors did not happen");
    lane = u_device.last_corrupt_lane;
    u_ahb.expect_read(REG_IRQ_STATUS, 32'hE, 32'hF);
    for (int index = 0; index < 8; index++)
      u_ahb.expect_read(REG_LANE_CRC_ERRORS + 12'(4 * index), (index == lane) ? 32'h1 : 32'h0, 32'hFFFF);
    u_ahb.expect_read(REG_FRAME_CRC_ERRORS, 32'h1, 32'hFFFF);
    u_ahb.expect_read(REG_REPLAY_COUNT, 32'h1);
    u_ahb.expect_read(REG_OUTSTANDING, 32'h0, 32'h1FF);
    if (!ahb_irq)
      fail("ahb_irq low with IRQ_STATUS and IRQ_MASK set");

    // Write one to clear
    u_ahb.write(REG_IRQ_STATUS, 32'h2);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'hC, 32'hF);
    u_ahb.write(REG_IRQ_STATUS, 32'hC);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h0, 32'hF);
    repeat (3)
      @(negedge clk_fab);
    if (ahb_irq)
      fail("ahb_irq high after IRQ_STATUS was cleared");

    // A masked cause sets IRQ_STATUS but not ahb_irq
    u_ahb.write(REG_IRQ_MASK, 32'h9);
    u_device.send_corrupt_last = 1'b1;
    repeat (6)
      push_random();
    drain();
    wait_cycles(200);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h6, 32'hF);
    if (ahb_irq)
      fail("ahb_irq high for a masked cause");
    u_ahb.write(REG_IRQ_MASK, 32'h4);
    repeat (3)
      @(negedge clk_fab);
    if (!ahb_irq)
      fail("ahb_irq low after its cause was unmasked");
    u_ahb.write(REG_IRQ_STATUS, 32'hF);

    // One lane CRC error on each lane in turn: that lane's count and the frame count move by one, no other
    for (int index = 0; index < 8; index++)
      u_ahb.read(REG_LANE_CRC_ERRORS + 12'(4 * index), lane_errors[index]);
    u_ahb.read(REG_FRAME_CRC_ERRORS, frame_errors);
    for (int round = 0; round < 8; round++) begin
      lane = (3 * round + 1) % 8;
      u_device.send_corrupt_lane = lane;
      u_device.send_corrupt_last = 1'b1;
      repeat (6)
        push_random();
      drain();
      wait_cycles(300);
      if (u_device.send_corrupt_last || u_device.last_corrupt_lane != lane)
        fail($sformatf("lane CRC case: the injected error on lane %0d did not happen", lane));
      lane_errors[lane]++;
      frame_errors++;
      u_ahb.expect_read(REG_IRQ_STATUS, 32'h6, 32'h6);
      for (int index = 0; index < 8; index++)
        u_ahb.expect_read(REG_LANE_CRC_ERRORS + 12'(4 * index), lane_errors[index], 32'hFFFF);
      u_ahb.expect_read(REG_FRAME_CRC_ERRORS, frame_errors, 32'hFFFF);
      u_ahb.write(REG_IRQ_STATUS, 32'hF);
    end
    u_device.send_corrupt_lane = -1;

    // A shorter replay timeout
    u_ahb.write(REG_REPLAY_TIMEOUT, 32'd100);
    data = 0;
    for (int attempt = 0; attempt < 8 && data != 100; attempt++)
      u_ahb.read(REG_REPLAY_TIMEOUT, data);
    if (data != 100)
      fail($sformatf("REPLAY_TIMEOUT reads %0d after writing 100", data));
    tag = upcoming_tag(9);
    u_device.receive_drop_tag = tag;
    repeat (10)
      push_random();
    drain();
    wait_cycles(100);
    if (u_device.receive_drop_tag != -1)
      fail("replay timeout case: the frame was not dropped");
    if (u_device.drop_replay_delay_ps < 100 * CORE_PS || u_device.drop_replay_delay_ps > 260 * CORE_PS)
      fail($sformatf("lost frame replayed %0d ps later with REPLAY_TIMEOUT 100", u_device.drop_replay_delay_ps));

    // Fabric reset alone in mid-traffic, then a read in the first cycle after it
    u_ahb.write(REG_IRQ_MASK, 32'h5);
    stream_on = 1'b1;
    gap_percent = 10;
    wait_cycles(300);
    @(negedge clk_fab);
    #0.3;
    ahb_hresetn = 1'b0;
    repeat (4)
      @(negedge clk_fab);
    ahb_hresetn = 1'b1;
    u_ahb.expect_read(REG_REPLAY_TIMEOUT, 32'd100, 32'hFFFF, 1'b1);
    u_ahb.expect_read(REG_CTRL, 32'h1);
    u_ahb.expect_read(REG_IRQ_MASK, 32'h0, 32'hF);
    u_ahb.write(REG_IRQ_MASK, 32'h3);
    u_ahb.expect_read(REG_IRQ_MASK, 32'h3, 32'hF);
    if (ahb_irq)
      fail("ahb_irq high after the fabric reset");
    wait_cycles(300);
    stream_on = 1'b0;
    drain();

    // Link enable off and on again
    u_ahb.write(REG_IRQ_STATUS, 32'hF);
    relax_checks(6000);
    u_ahb.write(REG_CTRL, 32'h0);
    wait_cycles(100);
    u_ahb.expect_read(REG_CTRL, 32'h0, 32'h1);
    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h3);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h1, 32'h1);
    u_ahb.write(REG_CTRL, 32'h1);
    wait_cycles(100);
    wait_link_up(6000, "after LINK_ENABLE returned to 1");
    wait_cycles(100);
    resume_checks();
    u_ahb.expect_read(REG_STATUS, 32'h0003_FF02, 32'h0003_FF03);
    run_stream(300, 10);
    drain();
    wait_cycles(100);
    u_ahb.expect_read(REG_OUTSTANDING, 32'h0, 32'h1FF);
    if (u_ahb.longest_wait > 1)
      fail($sformatf("AHB %s at %h took %0d wait states", u_ahb.longest_wait_write ? "write" : "read",
                     u_ahb.longest_wait_address, u_ahb.longest_wait));
    finish_test();
  endtask

  // The device holds the response of one tag of the given parity until every later tag of the full tag
  // space has its response, then answers the requests that take the freed tags 400 cycles late. Retirement
  // must wait at the first new tag although the old tag of that number was the last written to its bank.
  task automatic hold_head_response(bit odd);
    int position;
    int count;
    position = (upcoming_tag(0) % 2 == int'(odd)) ? 0 : 1;
    u_device.response_hold_tag = upcoming_tag(position);
    for (int index = 0; index < 300; index++)
      push(OP_READ, address_base + 36'h9000 + 36'(512 * int'(odd) + index));
    count = 0;
    while (count < 3000 && !(expected.size() >= 256 && u_device.responses.size() == 1)) begin
      @(negedge clk_core);
      count++;
    end
    if (count == 3000)
      fail($sformatf("held response case: %0d requests outstanding and %0d responses waiting at the device",
                     expected.size(), u_device.responses.size()));
    wait_cycles(100);
    u_device.response_cycles = 400;
    u_device.response_hold_tag = -1;
    drain();
    u_device.response_cycles = 8;
  endtask

  // Response backpressure and request gaps, including a stall long enough to use every tag
  task automatic run_backpressure();
    stable_link = 1'b1;
    configure_lanes(1'b0, 4);
    bring_up(1'b0);
    ready_percent = 50;
    run_stream(1500, 30);
    ready_percent = 100;
    stall_until = cycle + 700;
    stream_on = 1'b1;
    wait_cycles(500);
    u_ahb.expect_read(REG_OUTSTANDING, 32'd256, 32'h1FF);
    wait_cycles(300);
    stream_on = 1'b0;
    if (max_outstanding < 250)
      fail($sformatf("only %0d requests outstanding during the response stall", max_outstanding));
    ready_percent = 20;
    run_stream(800, 50);
    ready_percent = 100;
    drain();
    hold_head_response(1'b0);
    hold_head_response(1'b1);
    finish_test();
  endtask

  // The logged run: opposing offsets, rated skew, a CRC error every 1,000 frames in each direction
  task automatic run_long();
    int cycles;
    stable_link = 1'b1;
    cycles = 40000;
    void'($value$plusargs("cycles=%d", cycles));
    memory_fill_zero = 1'b1;
    configure_lanes(1'b1, skew_words);
    bring_up(1'b0);
    u_device.send_corrupt_any_every = 1000;
    u_device.receive_corrupt_any_every = 1000;
    address_range = 256;
    log_transactions = 1'b1;
    run_stream(cycles - int'(cycle), 5);
    finish_test();
  endtask
  // Lane-to-lane skew at the RX pins, from the arrival of the markers of one token
  int measured_skew_ps = 0;

  function automatic bit markers_waiting();
    if (g_serdes[0].u_serdes.marker_ps.size() == 0 || g_serdes[1].u_serdes.marker_ps.size() == 0
        || g_serdes[2].u_serdes.marker_ps.size() == 0 || g_serdes[3].u_serdes.marker_ps.size() == 0
        || g_serdes[4].u_serdes.marker_ps.size() == 0 || g_serdes[5].u_serdes.marker_ps.size() == 0
        || g_serdes[6].u_serdes.marker_ps.size() == 0 || g_serdes[7].u_serdes.marker_ps.size() == 0)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk_core) begin
    longint arrival [8];
    longint first;
    longint last;
    int earliest;
    while (markers_waiting()) begin
      arrival[0] = g_serdes[0].u_serdes.marker_ps[0];
      arrival[1] = g_serdes[1].u_serdes.marker_ps[0];
      arrival[2] = g_serdes[2].u_serdes.marker_ps[0];
      arrival[3] = g_serdes[3].u_serdes.marker_ps[0];
      arrival[4] = g_serdes[4].u_serdes.marker_ps[0];
      arrival[5] = g_serdes[5].u_serdes.marker_ps[0];
      arrival[6] = g_serdes[6].u_serdes.marker_ps[0];
      arrival[7] = g_serdes[7].u_serdes.marker_ps[0];
      first = arrival[0];
      last = arrival[0];
      earliest = 0;
      for (int lane = 1; lane < 8; lane++) begin
        if (arrival[lane] < first) begin
          first = arrival[lane];
          earliest = lane;
        end
        if (arrival[lane] > last)
          last = arrival[lane];
      end
      if (last - first > 30 * LANE_PS) begin
        case (earliest)
          0: void'(g_serdes[0].u_serdes.marker_ps.pop_front());
          1: void'(g_serdes[1].u_serdes.marker_ps.pop_front());
          2: void'(g_serdes[2].u_serdes.marker_ps.pop_front());
          3: void'(g_serdes[3].u_serdes.marker_ps.pop_front());
          4: void'(g_serdes[4].u_serdes.marker_ps.pop_front());
          5: void'(g_serdes[5].u_serdes.marker_ps.pop_front());
          6: void'(g_serdes[6].u_serdes.marker_ps.pop_front());
          default: void'(g_serdes[7].u_serdes.marker_ps.pop_front());
        endcase
      end else begin
        if (cycle > 600 && last - first > measured_skew_ps)
          measured_skew_ps = int'(last - first);
        void'(g_serdes[0].u_serdes.marker_ps.pop_front());
        void'(g_serdes[1].u_serdes.marker_ps.pop_front());
        void'(g_serdes[2].u_serdes.marker_ps.pop_front());
        void'(g_serdes[3].u_serdes.marker_ps.pop_front());
        void'(g_serdes[4].u_serdes.marker_ps.pop_front());
        void'(g_serdes[5].u_serdes.marker_ps.pop_front());
        void'(g_serdes[6].u_serdes.marker_ps.pop_front());
        void'(g_serdes[7].u_serdes.marker_ps.pop_front());
      end
    end
  end

  // Status lines for debugging with +debug
  initial begin
    if ($test$plusargs("debug")) begin
      u_device.debug_frames = 3;
      u_device.debug_findings = 1'b1;
      forever begin
        wait_cycles(250);
        $display("%0t cycle %0d: device lanes locked %b%b%b%b%b%b%b%b aligned %0d/%0d peer %0d up %0d, frames in %0d bad %0d out %0d, requests %0d responses %0d outstanding %0d ready %0d",
                 $realtime, cycle, u_device.in_locked[7], u_device.in_locked[6], u_device.in_locked[5],
                 u_device.in_locked[4], u_device.in_locked[3], u_device.in_locked[2], u_device.in_locked[1],
                 u_device.in_locked[0], u_device.marker_aligned, u_device.receiver_aligned, u_device.peer_state,
                 u_device.link_up, u_device.frames_received, u_device.frames_bad, u_device.frames_sent,
                 accepted_total, responses_total, expected.size(), pe_req_ready);
      end
    end
  end

  // ======================================================================
  // RUN SELECTION AND WATCHDOG
  // ======================================================================
  initial begin
    int seed;
    int watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    for (int index = 0; index < test_name.len(); index++)
      setup_random = (setup_random ^ longint'(test_name[index])) * 64'h0000_0100_0000_01B3;
    if ($value$plusargs("seed=%d", seed))
      setup_random ^= longint'(seed) * 64'h0000_0100_0000_01B3;
    void'($value$plusargs("skew=%d", skew_words));
    void'($value$plusargs("queue_limit=%d", u_device.queue_limit));
    expect_no_align = $test$plusargs("expect_no_align");
    u_device.dense_frames = $test$plusargs("dense_frames");
    traffic_random ^= setup_random;
    u_device.random_state ^= setup_random;
    watchdog_us = (test_name == "long") ? 120 : 40;
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: run %s did not finish in %0d us", test_name, watchdog_us));
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "atomics": run_atomics();
      "tx_replay": run_tx_replay();
      "rx_replay": run_rx_replay();
      "skew_ppm": run_skew_ppm();
      "catch_up": run_catch_up();
      "reset_core": run_reset_core();
      "reset_lanes": run_reset_lanes();
      "reset_rx_stopped": run_reset_rx_stopped();
      "reset_tx_short": run_reset_tx_short();
      "ahb": run_ahb();
      "backpressure": run_backpressure();
      "long": run_long();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
