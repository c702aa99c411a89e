// Receive metaframe parser: lane CRC check and elastic buffer entries.
module smc_lane_rx_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        locked,
  input  logic [1:0]  word_kind,
  input  logic [63:0] word_data,
  input  logic        word_header_near,
  input  logic        fifo_run,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [64:0] fifo_entry,
  output logic        crc_error_toggle,
  output logic        overflow_toggle
);

  import smc_pkg::*;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_DIAG = 2'd2;

  logic        is_diag;
  logic        is_data;
  logic        resync;
  logic        lost;
  logic        marker_written;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        crc_checkable;
  logic        crc_error;

  assign is_diag = locked && word_kind == KIND_DIAG;
  assign is_data = locked && word_kind == KIND_DATA;

  // ELASTIC BUFFER ENTRIES
  // Entry bit 64 marks a marker entry, written when the marker's diagnostic word arrives. Its data
  // bits 4:1 hold the metaframe count from diagnostic word bits 35:32, and the other bits are 0
  // except bit 0, which is set on the first marker after lock is gained, after a lost word or after
  // the buffer was flushed: the deskew FIFO then restarts at that marker.
  assign fifo_write = is_diag || (is_data && !resync);
  assign lost = fifo_write && fifo_run && fifo_full;
  assign marker_written = is_diag && fifo_run && !fifo_full;

  always_comb begin
    if (is_diag)
      fifo_entry = {1'b1, 59'd0, word_data[35:32], resync};
    else
      fifo_entry = {1'b0, word_data};
  end

  // Data entries wait for the restart marker
  always_ff @(posedge clk) begin
    if (!rst_n)
      resync <= 1'b1;
    else if (!locked || !fifo_run || lost)
      resync <= 1'b1;
    else if (marker_written)
      resync <= 1'b0;
  end

  // LANE CRC
  // Running register over the data words after each diagnostic word; the next diagnostic word checks it
  smc_crc32_update #(
    .WIDTH(64)
  ) u_crc (
    .crc_in(crc),
    .data(word_data),
    .crc_out(crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      crc <= 32'hFFFF_FFFF;
    else if (is_diag)
      crc <= 32'hFFFF_FFFF;
    else if (is_data)
      crc <= crc_next;
  end

  // Checked only when the whole previous metaframe came in while locked
  always_ff @(posedge clk) begin
    if (!rst_n)
      crc_checkable <= 1'b0;
    else if (!locked)
      crc_checkable <= 1'b0;
    else if (is_diag)
      crc_checkable <= 1'b1;
  end

  assign crc_error = is_diag && crc_checkable && (word_data[31:0] != ~crc || !word_header_near);

  // EVENTS TO THE CORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      crc_error_toggle <= crc_error_toggle ^ crc_error;
      overflow_toggle <= overflow_toggle ^ lost;
    end
  end

endmodule
