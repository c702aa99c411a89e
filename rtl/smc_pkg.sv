// Shared constants of the Kiens-SMC lane and frame formats.
package smc_pkg;

  // LANE WORDS
  localparam logic [63:0] MARKER = 64'h4B1E_D3A7_96C5_0F2D;
  localparam logic [63:0] SKIP = 64'h1E0F_87C3_E1F0_783C;
  // Fixed bits 63:36 of the diagnostic word; bits 35:32 carry the metaframe count
  localparam logic [27:0] DIAG_HEADER = 28'hD1A6_C0D;
  localparam logic [57:0] SCRAMBLER_SEED = {58{1'b1}};

  // FRAME HEADER FIELDS
  localparam int HDR_SEQUENCED = 0;
  localparam int HDR_SEQ_LSB = 8;
  localparam int HDR_ACK_LSB = 16;
  localparam int HDR_NAK = 24;
  localparam int HDR_LINK_LSB = 25;
  localparam int HDR_RESTART_ECHO = 27;
  localparam int HDR_SLOTS_LSB = 28;
  localparam int FRAME_CRC_LSB = 480;

  // LINK STATES
  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_TRAIN = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;

  // OPCODES
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_RMW = 4'd1;
  localparam logic [3:0] OP_FAA = 4'd2;
  localparam logic [3:0] OP_CAS = 4'd3;

  // REQUEST, SLOT AND RECORD FIELDS
  localparam int OPERAND_LSB = 0;
  localparam int ADDRESS_LSB = 64;
  localparam int ADDRESS_BITS = 36;
  localparam int MASK_LSB = 100;
  localparam int ID_LSB = 108;
  localparam int OPCODE_LSB = 116;
  localparam int REC_FOLDED = 120;
  localparam int REC_HEAD = 121;
  localparam int REC_ENTRY_LSB = 122;

endpackage
