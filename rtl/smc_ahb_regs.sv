// AHB-Lite register block on the fabric clock with handshakes to and from the core domain.
module smc_ahb_regs (
  // AHB-LITE
  input  logic         clk_fab,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // CORE DOMAIN
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  output logic         cfg_link_enable,
  output logic [15:0]  cfg_replay_timeout,
  input  logic [1:0]   link_state,
  input  logic [7:0]   lanes_locked,
  input  logic         rx_aligned,
  input  logic         peer_up,
  input  logic [8:0]   outstanding,
  input  logic         replay_start,
  input  logic [7:0]   lane_crc_error,
  input  logic         frame_crc_error
);

  import smc_pkg::*;

  // REGISTER WORD ADDRESSES (byte offset / 4)
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_REPLAY_TIMEOUT = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_OUTSTANDING = 10'h003;
  localparam logic [9:0] ADDR_REPLAY_COUNT = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_IRQ_MASK = 10'h006;
  localparam logic [9:0] ADDR_LANE_CRC_FIRST = 10'h008;
  localparam logic [9:0] ADDR_FRAME_CRC_ERRORS = 10'h010;

  localparam logic [15:0] DEFAULT_REPLAY_TIMEOUT = 16'd256;

  // RESETS
  logic fabric_rst_n;
  logic core_running;

  smc_reset_sync u_fabric_reset (
    .clk(clk_fab),
    .rst_in_n(ahb_hresetn),
    .rst_out_n(fabric_rst_n)
  );

  smc_sync2 u_core_reset_sync (
    .clk(clk_fab),
    .data_in(rst_core_n),
    .data_out(core_running)
  );

  // AHB ADDRESS PHASE
  // These flops have no reset. AHB-Lite masters drive IDLE during ahb_hresetn, so the first edge in reset
  // clears release_hold_q, HREADYOUT is high from then on, and the next edge clears the others. A transfer
  // whose address phase falls after ahb_hresetn rises but before the synchronized reset ends is kept in
  // release_hold_q and pending_q and waits in its data phase.
  logic       accept;
  logic       release_hold_q;
  logic       pending_q;
  logic       write_q;
  logic       wait_q;
  logic [9:0] address_q;
  logic [1:0] byte_enable_q;
  logic [1:0] byte_enable;

  assign accept = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));

  // Byte lanes 0 and 1 hold every writable bit
  logic size_byte;
  logic size_half;

  assign size_byte = (ahb_hsize == 3'b000);
  assign size_half = (ahb_hsize == 3'b001);
  assign byte_enable[0] = size_byte ? (ahb_haddr[1:0] == 2'd0) : (size_half ? !ahb_haddr[1] : 1'b1);
  assign byte_enable[1] = size_byte ? (ahb_haddr[1:0] == 2'd1) : (size_half ? !ahb_haddr[1] : 1'b1);

  always_ff @(posedge clk_fab) begin
    release_hold_q <= accept & !fabric_rst_n;
  end

  always_ff @(posedge clk_fab) begin
    if (ahb_hready) begin
      pending_q <= accept;
      write_q <= ahb_hwrite;
      wait_q <= accept & !ahb_hwrite;
      address_q <= ahb_haddr[11:2];
      byte_enable_q <= byte_enable;
    end else begin
      wait_q <= 1'b0;
    end
  end

  // A read takes one wait state, in which the read data register loads; a write takes none.
  // A read whose wait state is the last cycle of the synchronized reset loads the registers'
  // reset values, which are also their values in the first cycle after it, and completes then.
  // HREADYOUT comes from flops only: the synchronized reset holds it high from the assertion of
  // ahb_hresetn, and no input port reaches it through logic.
  logic write_commit;
  logic read_load;

  assign write_commit = pending_q & write_q & fabric_rst_n;
  assign read_load = pending_q & wait_q;
  assign ahb_hreadyout = (fabric_rst_n ? !wait_q : !release_hold_q) | !pending_q;
  assign ahb_hresp = 1'b0;

  // WRITE DECODE
  logic [15:0] write_mask;
  logic [15:0] write_bits;
  logic        write_ctrl;
  logic        write_timeout;
  logic        write_irq_status;
  logic        write_irq_mask;

  assign write_mask = {{8{byte_enable_q[1]}}, {8{byte_enable_q[0]}}};
  assign write_bits = ahb_hwdata[15:0] & write_mask;
  assign write_ctrl = write_commit & (address_q == ADDR_CTRL) & byte_enable_q[0];
  assign write_timeout = write_commit & (address_q == ADDR_REPLAY_TIMEOUT) & (byte_enable_q[0] | byte_enable_q[1]);
  assign write_irq_status = write_commit & (address_q == ADDR_IRQ_STATUS);
  assign write_irq_mask = write_commit & (address_q == ADDR_IRQ_MASK) & byte_enable_q[0];

  // CONFIGURATION WRITTEN BY AHB
  logic        link_enable_q;
  logic [15:0] replay_timeout_q;

  always_ff @(posedge clk_fab) begin
    if (!fabric_rst_n) begin
      link_enable_q <= 1'b1;
      replay_timeout_q <= DEFAULT_REPLAY_TIMEOUT;
    end else begin
      if (write_ctrl)
        link_enable_q <= ahb_hwdata[0];

      if (write_timeout)
        replay_timeout_q <= (replay_timeout_q & ~write_mask) | write_bits;
    end
  end

  // CONFIGURATION HANDSHAKE TO THE CORE
  // Four phases with held data that is never reset. A fabric reset clears only the request, so the
  // core cannot load cleared data. Each transfer carries only the fields written since the last one,
  // so a write after a fabric reset does not return the other field to its reset value. While the
  // core is in reset every field is marked, so the core copy matches the fabric registers after it.
  logic        config_request_q;
  logic [1:0]  config_dirty_q;
  logic        config_ack;
  logic        config_ack_sync;
  logic        core_settled;
  logic        config_start;
  logic [1:0]  config_written;
  logic [1:0]  held_fields_q;
  logic        held_link_enable_q;
  logic [15:0] held_replay_timeout_q;

  smc_sync2 u_config_ack_sync (
    .clk(clk_fab),
    .data_in(config_ack),
    .data_out(config_ack_sync)
  );

  assign config_start = fabric_rst_n & (|config_dirty_q) & !config_request_q & !config_ack_sync;
  assign config_written = {write_timeout, write_ctrl};

  always_ff @(posedge clk_fab) begin
    if (!fabric_rst_n) begin
      config_request_q <= 1'b0;
      config_dirty_q <= 2'b00;
    end else begin
      if (config_start)
        config_request_q <= 1'b1;
      else if (config_ack_sync)
        config_request_q <= 1'b0;

      config_dirty_q <= (config_start ? 2'b00 : config_dirty_q) | config_written | {2{!core_running}};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (config_start) begin
      held_fields_q <= config_dirty_q;
      held_link_enable_q <= link_enable_q;
      held_replay_timeout_q <= replay_timeout_q;
    end
  end

  smc_ahb_config_core u_config_core (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .config_request(config_request_q),
    .held_fields(held_fields_q),
    .held_link_enable(held_link_enable_q),
    .held_replay_timeout(held_replay_timeout_q),
    .config_ack(config_ack),
    .core_settled(core_settled),
    .cfg_link_enable(cfg_link_enable),
    .cfg_replay_timeout(cfg_replay_timeout)
  );

  // STATUS HANDSHAKE FROM THE CORE
  logic         status_request_q;
  logic         status_ack;
  logic         status_ack_sync;
  logic         status_capture;
  logic         held_link_enable;
  logic [15:0]  held_replay_timeout;
  logic [1:0]   held_link_state;
  logic [7:0]   held_lanes_locked;
  logic         held_rx_aligned;
  logic         held_peer_up;
  logic [8:0]   held_outstanding;
  logic [31:0]  held_replay_count;
  logic [127:0] held_lane_crc_count;
  logic [15:0]  held_frame_crc_count;
  logic [3:0]   held_events;

  smc_ahb_status_core u_status_core (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .cfg_link_enable(cfg_link_enable),
    .cfg_replay_timeout(cfg_replay_timeout),
    .link_state(link_state),
    .lanes_locked(lanes_locked),
    .rx_aligned(rx_aligned),
    .peer_up(peer_up),
    .outstanding(outstanding),
    .replay_start(replay_start),
    .lane_crc_error(lane_crc_error),
    .frame_crc_error(frame_crc_error),
    .core_settled(core_settled),
    .status_request(status_request_q),
    .status_ack(status_ack),
    .held_link_enable(held_link_enable),
    .held_replay_timeout(held_replay_timeout),
    .held_link_state(held_link_state),
    .held_lanes_locked(held_lanes_locked),
    .held_rx_aligned(held_rx_aligned),
    .held_peer_up(held_peer_up),
    .held_outstanding(held_outstanding),
    .held_replay_count(held_replay_count),
    .held_lane_crc_count(held_lane_crc_count),
    .held_frame_crc_count(held_frame_crc_count),
    .held_events(held_events)
  );

  smc_sync2 u_status_ack_sync (
    .clk(clk_fab),
    .data_in(status_ack),
    .data_out(status_ack_sync)
  );

  // The fabric polls continuously: request, take the snapshot on the acknowledgement, release
  assign status_capture = fabric_rst_n & status_request_q & status_ack_sync;

  always_ff @(posedge clk_fab) begin
    if (!fabric_rst_n)
      status_request_q <= 1'b0;
    else if (!status_request_q && !status_ack_sync)
      status_request_q <= 1'b1;
    else if (status_capture)
      status_request_q <= 1'b0;
  end

  // FABRIC COPY OF THE STATUS, never reset so that reads after a fabric reset return the core state
  logic         copy_clk;
  logic         copy_link_enable;
  logic [15:0]  copy_replay_timeout;
  logic [1:0]   copy_link_state;
  logic [7:0]   copy_lanes_locked;
  logic         copy_rx_aligned;
  logic         copy_peer_up;
  logic [8:0]   copy_outstanding;
  logic [31:0]  copy_replay_count;
  logic [127:0] copy_lane_crc_count;
  logic [15:0]  copy_frame_crc_count;

  smc_clock_gate u_copy_gate (
    .clk(clk_fab),
    .enable(status_capture),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_link_enable <= held_link_enable;
    copy_replay_timeout <= held_replay_timeout;
    copy_link_state <= held_link_state;
    copy_lanes_locked <= held_lanes_locked;
    copy_rx_aligned <= held_rx_aligned;
    copy_peer_up <= held_peer_up;
    copy_outstanding <= held_outstanding;
    copy_replay_count <= held_replay_count;
    copy_lane_crc_count <= held_lane_crc_count;
    copy_frame_crc_count <= held_frame_crc_count;
  end

  // INTERRUPTS
  // A new event wins over a write-one-to-clear in the same cycle
  logic [3:0] irq_status_q;
  logic [3:0] irq_mask_q;
  logic [3:0] irq_clear;
  logic [3:0] irq_set;

  assign irq_clear = write_irq_status ? write_bits[3:0] : 4'd0;
  assign irq_set = status_capture ? held_events : 4'd0;

  always_ff @(posedge clk_fab) begin
    if (!fabric_rst_n) begin
      irq_status_q <= 4'd0;
      irq_mask_q <= 4'd0;
      ahb_irq <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      if (write_irq_mask)
        irq_mask_q <= ahb_hwdata[3:0];

      ahb_irq <= |(irq_status_q & irq_mask_q);
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic [2:0]  lane_index;

  assign lane_index = address_q[2:0];

  always_comb begin
    read_value = 32'd0;
    if (address_q == ADDR_CTRL)
      read_value = {31'd0, copy_link_enable};
    else if (address_q == ADDR_REPLAY_TIMEOUT)
      read_value = {16'd0, copy_replay_timeout};
    else if (address_q == ADDR_STATUS)
      read_value = {14'd0, copy_peer_up, copy_rx_aligned, copy_lanes_locked, 6'd0, copy_link_state};
    else if (address_q == ADDR_OUTSTANDING)
      read_value = {23'd0, copy_outstanding};
    else if (address_q == ADDR_REPLAY_COUNT)
      read_value = copy_replay_count;
    else if (address_q == ADDR_IRQ_STATUS)
      read_value = {28'd0, irq_status_q};
    else if (address_q == ADDR_IRQ_MASK)
      read_value = {28'd0, irq_mask_q};
    else if (address_q[9:3] == ADDR_LANE_CRC_FIRST[9:3])
      read_value = {16'd0, copy_lane_crc_count[16 * lane_index +: 16]};
    else if (address_q == ADDR_FRAME_CRC_ERRORS)
      read_value = {16'd0, copy_frame_crc_count};
  end

  always_ff @(posedge clk_fab) begin
    if (read_load)
      ahb_hrdata <= read_value;
  end

endmodule
