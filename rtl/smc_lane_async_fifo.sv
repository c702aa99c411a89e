// Eight-entry asynchronous FIFO with Gray pointers and a reset handshake between its two clocks.
module smc_lane_async_fifo #(
  parameter int WIDTH = 65
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_run,
  output logic             write_full,
  output logic [3:0]       write_free,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_run,
  output logic             read_available,
  output logic             read_peer_request
);

  // Pointers count to 16 for eight entries: bit 3 tells full from empty.
  // The reset handshake clears them; they move only while their side runs.

  logic [3:0]       write_pointer;
  logic [3:0]       write_gray;
  logic [3:0]       write_pointer_next;
  logic [3:0]       read_pointer;
  logic [3:0]       read_gray;
  logic [3:0]       read_pointer_next;
  logic [3:0]       read_gray_sync;
  logic [3:0]       write_gray_sync;
  logic [3:0]       read_pointer_sync;
  logic             write_push;
  logic             read_pop;
  logic             write_clear;
  logic             read_clear;
  logic             write_request;
  logic             write_acknowledge;
  logic             read_request;
  logic             read_acknowledge;
  logic             write_peer_request;
  logic             write_peer_acknowledge;
  logic             read_peer_acknowledge;
  logic [7:0]       entry_clk;
  logic [WIDTH-1:0] entry [8];

  // RESET HANDSHAKE
  smc_lane_flush_handshake u_write_handshake (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .peer_request(write_peer_request),
    .peer_acknowledge(write_peer_acknowledge),
    .request(write_request),
    .acknowledge(write_acknowledge),
    .run(write_run),
    .clear(write_clear)
  );

  smc_lane_flush_handshake u_read_handshake (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .peer_request(read_peer_request),
    .peer_acknowledge(read_peer_acknowledge),
    .request(read_request),
    .acknowledge(read_acknowledge),
    .run(read_run),
    .clear(read_clear)
  );

  // Handshake levels to the read side
  smc_sync2 u_sync_write_request (
    .clk(read_clk),
    .data_in(write_request),
    .data_out(read_peer_request)
  );

  smc_sync2 u_sync_write_acknowledge (
    .clk(read_clk),
    .data_in(write_acknowledge),
    .data_out(read_peer_acknowledge)
  );

  // Handshake levels to the write side
  smc_sync2 u_sync_read_request (
    .clk(write_clk),
    .data_in(read_request),
    .data_out(write_peer_request)
  );

  smc_sync2 u_sync_read_acknowledge (
    .clk(write_clk),
    .data_in(read_acknowledge),
    .data_out(write_peer_acknowledge)
  );

  // GRAY POINTER CROSSINGS
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_gray_sync
    smc_sync2 u_sync_write_gray (
      .clk(read_clk),
      .data_in(write_gray[bit_index]),
      .data_out(write_gray_sync[bit_index])
    );

    smc_sync2 u_sync_read_gray (
      .clk(write_clk),
      .data_in(read_gray[bit_index]),
      .data_out(read_gray_sync[bit_index])
    );
  end

  // WRITE POINTER
  assign write_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_push = write_enable && write_run && !write_full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Free entries seen from the write side
  assign read_pointer_sync[3] = read_gray_sync[3];
  assign read_pointer_sync[2] = read_pointer_sync[3] ^ read_gray_sync[2];
  assign read_pointer_sync[1] = read_pointer_sync[2] ^ read_gray_sync[1];
  assign read_pointer_sync[0] = read_pointer_sync[1] ^ read_gray_sync[0];
  assign write_free = 4'd8 - (write_pointer - read_pointer_sync);

  // STORAGE
  // One clock gate per entry; the entry loads on the write clock edge of its push
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic [WIDTH-1:0] stored;

    smc_clock_gate u_gate (
      .clk(write_clk),
      .enable(write_push && write_pointer[2:0] == 3'(index)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= write_data;
    end

    assign entry[index] = stored;
  end

  // READ POINTER
  assign read_available = read_run && read_gray != write_gray_sync;
  assign read_pop = read_enable && read_available;
  assign read_pointer_next = read_pointer + 4'd1;
  assign read_data = entry[read_pointer[2:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
