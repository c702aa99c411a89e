// Deskew FIFO on the core clock: marker seeking, realignment and the registered rxq outputs.
module smc_lane_deskew_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ELASTIC BUFFER READ SIDE
  input  logic        elastic_run,
  input  logic        elastic_available,
  input  logic [64:0] elastic_data,
  output logic        elastic_read,

  // RECEIVE WORD INTERFACE
  input  logic        rxq_pop,
  input  logic        rxq_realign,
  output logic        rxq_valid,
  output logic        rxq_marker,
  output logic [63:0] rxq_data,
  output logic [4:0]  rxq_level,

  // EVENTS
  output logic        overflow,
  output logic        underflow
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [4:0] FULL_COUNT = 5'(DEPTH);

  logic                  arrival_valid;
  logic                  arrival_marker;
  logic                  arrival_restart;
  logic [63:0]           arrival_data;
  logic                  seeking;
  logic [4:0]            count;
  logic [4:0]            count_next;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index_next;
  logic [INDEX_BITS-1:0] read_index_next;
  logic                  full;
  logic                  empty;
  logic                  candidate;
  logic                  pop;
  logic                  discard;
  logic                  keep_first;
  logic                  push;
  logic                  write;
  logic [INDEX_BITS-1:0] write_slot;
  logic [DEPTH-1:0]      entry_clk;
  logic [64:0]           entry [DEPTH];
  logic [64:0]           head;

  // ELASTIC BUFFER READ REGISTER
  // Reads every cycle that an entry is available; the deskew FIFO never holds the elastic buffer back
  assign elastic_read = elastic_available;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= elastic_read;
  end

  always_ff @(posedge clk) begin
    arrival_marker <= elastic_data[64];
    arrival_data <= elastic_data[63:0];
  end

  // Bit 0 of a marker entry asks for a restart at that marker
  assign arrival_restart = arrival_marker && arrival_data[0];

  // PUSH AND POP
  // A discard drops every entry present before this edge; the arriving entry is then kept
  // only if it is a marker, which becomes the first entry. An arrival that meets a restart
  // or a realignment loses no word, so it is no overflow.
  assign full = count == FULL_COUNT;
  assign empty = count == 5'd0;
  assign pop = rxq_pop && !empty;
  assign underflow = rxq_pop && empty;
  assign candidate = arrival_valid && (arrival_marker || !seeking);
  assign overflow = elastic_run && candidate && full && !pop && !arrival_restart && !rxq_realign;
  assign discard = !elastic_run || rxq_realign || overflow || (arrival_valid && arrival_restart);
  assign keep_first = elastic_run && arrival_valid && arrival_marker;
  assign push = candidate && !(full && !pop);
  assign write = discard ? keep_first : push;
  assign write_slot = discard ? '0 : write_index;

  always_comb begin
    if (write_index == LAST_INDEX)
      write_index_next = '0;
    else
      write_index_next = write_index + 1'b1;
    if (read_index == LAST_INDEX)
      read_index_next = '0;
    else
      read_index_next = read_index + 1'b1;
  end

  always_comb begin
    if (discard)
      count_next = {4'd0, keep_first};
    else if (push && !pop)
      count_next = count + 5'd1;
    else if (pop && !push)
      count_next = count - 5'd1;
    else
      count_next = count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      seeking <= 1'b1;
      write_index <= '0;
      read_index <= '0;
    end else begin
      count <= count_next;
      if (discard) begin
        seeking <= !keep_first;
        write_index <= keep_first ? INDEX_BITS'(1) : '0;
        read_index <= '0;
      end else begin
        if (arrival_valid && arrival_marker)
          seeking <= 1'b0;
        if (push)
          write_index <= write_index_next;
        if (pop)
          read_index <= read_index_next;
      end
    end
  end

  // STORAGE
  // One clock gate per entry; a marker entry keeps its metaframe count in data bits 4:1 and stores bit 0 as 0
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [64:0] stored;

    smc_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_slot == INDEX_BITS'(index)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= {arrival_marker, arrival_data[63:1], arrival_data[0] && !arrival_marker};
    end

    assign entry[index] = stored;
  end

  assign head = entry[read_index];

  // RXQ OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxq_valid <= 1'b0;
      rxq_marker <= 1'b0;
      rxq_level <= 5'd0;
    end else begin
      rxq_valid <= pop;
      rxq_marker <= pop && head[64];
      rxq_level <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      rxq_data <= head[63:0];
  end

endmodule
