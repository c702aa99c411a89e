// Transmit lane stage: reads the TX FIFO, sends marker, diagnostic, skip or scrambled data words.
module smc_lane_transmitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_available,
  input  logic [64:0] fifo_data,
  output logic        fifo_read,
  output logic [63:0] tx_data
);

  import smc_pkg::*;

  logic        token;
  logic        diag_pending;
  logic [3:0]  metaframe_count;
  logic [63:0] crc_data;
  logic        crc_data_valid;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [57:0] scrambler_state;
  logic [57:0] scrambler_next;
  logic [63:0] scrambled;
  logic [63:0] word;

  // FIFO READ
  // Nothing is read in the cycle of the diagnostic word
  assign token = fifo_data[64];
  assign fifo_read = fifo_available && !diag_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      diag_pending <= 1'b0;
    else
      diag_pending <= fifo_read && token;
  end

  // METAFRAME COUNT
  // A token's data bits 3:0 carry the count that its diagnostic word sends
  always_ff @(posedge clk) begin
    if (fifo_read && token)
      metaframe_count <= fifo_data[3:0];
  end

  // SCRAMBLER
  // Seeded with all ones at each marker; only data words advance it
  smc_lane_scrambler u_scrambler (
    .data(fifo_data[63:0]),
    .state(scrambler_state),
    .line(scrambled),
    .next_state(scrambler_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      scrambler_state <= SCRAMBLER_SEED;
    else if (fifo_read && token)
      scrambler_state <= SCRAMBLER_SEED;
    else if (fifo_read)
      scrambler_state <= scrambler_next;
  end

  // LANE CRC
  // Running register over the data words of a metaframe; the diagnostic word sends it and restarts it.
  // The CRC takes each data word one cycle after the read so that its XOR tree has a stage of its own.
  // The last data word before a token is still counted: the diagnostic word leaves a cycle after the marker.
  always_ff @(posedge clk) begin
    crc_data <= fifo_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      crc_data_valid <= 1'b0;
    else
      crc_data_valid <= fifo_read && !token;
  end

  smc_crc32_update #(
    .WIDTH(64)
  ) u_crc (
    .crc_in(crc),
    .data(crc_data),
    .crc_out(crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      crc <= 32'hFFFF_FFFF;
    else if (diag_pending)
      crc <= 32'hFFFF_FFFF;
    else if (crc_data_valid)
      crc <= crc_next;
  end

  // WORD SELECT
  always_ff @(posedge clk) begin
    if (diag_pending)
      word <= {DIAG_HEADER, metaframe_count, ~crc};
    else if (fifo_read && token)
      word <= MARKER;
    else if (fifo_read)
      word <= scrambled;
    else
      word <= SKIP;
  end

  // OUTPUT REGISTER
  // Placed at the pins on a short clock branch
  always_ff @(posedge clk) begin
    tx_data <= word;
  end

endmodule
