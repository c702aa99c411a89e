package smc_tb_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // LANE WORDS
  localparam logic [63:0] MARKER = 64'h4B1E_D3A7_96C5_0F2D;
  localparam logic [63:0] SKIP = 64'h1E0F_87C3_E1F0_783C;
  localparam logic [27:0] DIAG_HEADER = 28'hD1A6_C0D;   // diagnostic word bits 63:36; 35:32 hold the count
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;

  // LINK STATES
  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_TRAIN = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;

  // OPCODES
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_RMW = 4'd1;
  localparam logic [3:0] OP_FAA = 4'd2;
  localparam logic [3:0] OP_CAS = 4'd3;

  // TIMING IN PICOSECONDS
  localparam longint CORE_PS = 1250;
  localparam longint LANE_PS = 1280;

  // AHB REGISTER OFFSETS
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_OUTSTANDING = 12'h00C;
  localparam logic [11:0] REG_REPLAY_COUNT = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_MASK = 12'h018;
  localparam logic [11:0] REG_LANE_CRC_ERRORS = 12'h020;
  localparam logic [11:0] REG_FRAME_CRC_ERRORS = 12'h040;

  // Memory words never written read as a hash of their address, or as 0 for the logged run
  bit memory_fill_zero = 1'b0;

  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0d ps)", reason, now_ps());
      $finish;
    end
  endfunction

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  // CRC AND SCRAMBLER
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] data);
    for (int index = 0; index < 64; index++) begin
      if (crc[0] ^ data[index])
        crc = (crc >> 1) ^ CRC_POLYNOMIAL;
      else
        crc = crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [31:0] frame_crc(logic [511:0] frame);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 480; index++) begin
      if (crc[0] ^ frame[index])
        crc = (crc >> 1) ^ CRC_POLYNOMIAL;
      else
        crc = crc >> 1;
    end
    return ~crc;
  endfunction

  // History bit k holds the scrambled bit k+1 places back
  function automatic logic [63:0] scramble(logic [63:0] data, inout logic [57:0] history);
    logic [63:0] line;
    for (int index = 0; index < 64; index++) begin
      line[index] = data[index] ^ history[38] ^ history[57];
      history = {history[56:0], line[index]};
    end
    return line;
  endfunction

  function automatic logic [63:0] descramble(logic [63:0] line, inout logic [57:0] history);
    logic [63:0] data;
    for (int index = 0; index < 64; index++) begin
      data[index] = line[index] ^ history[38] ^ history[57];
      history = {history[56:0], line[index]};
    end
    return data;
  endfunction

  function automatic bit near(logic [63:0] word, logic [63:0] pattern);
    return $countones(word ^ pattern) <= 2;
  endfunction

  // TRANSACTION SEMANTICS
  function automatic logic [63:0] memory_initial(logic [35:0] address);
    logic [63:0] value;
    if (memory_fill_zero)
      return 64'd0;
    value = {28'h5A5_C3E1, address} * 64'h9E37_79B9_7F4A_7C15;
    return value ^ (value >> 29);
  endfunction

  function automatic logic [63:0] expand_mask(logic [7:0] mask);
    logic [63:0] expanded;
    for (int index = 0; index < 8; index++)
      expanded[8*index +: 8] = {8{mask[index]}};
    return expanded;
  endfunction

  // New memory word of one operation; its result is always the old word
  function automatic logic [63:0] apply_operation(logic [3:0] opcode, logic [63:0] old, logic [63:0] operand,
                                                  logic [7:0] mask);
    case (opcode)
      OP_RMW: return (old & ~expand_mask(mask)) | (operand & expand_mask(mask));
      OP_FAA: return old + operand;
      OP_CAS: return (old[31:0] == operand[31:0]) ? {old[63:32], operand[63:32]} : old;
      default: return old;
    endcase
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_READ: return "READ";
      OP_RMW: return "RMW";
      OP_FAA: return "FAA";
      OP_CAS: return "CAS";
      default: return "ILLEGAL";
    endcase
  endfunction

  // REQUEST WORDS
  function automatic logic [127:0] request_word(logic [3:0] opcode, logic [35:0] address, logic [63:0] operand,
                                                logic [7:0] mask, logic [7:0] requester);
    return {4'd0, opcode, requester, mask, address, operand};
  endfunction

  // Pseudo-random numbers (xorshift), one generator state per user
  function automatic longint unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned random_below(inout longint unsigned state, input int unsigned limit);
    longint unsigned value;
    value = next_random(state);
    return int'(value % longint'(limit));
  endfunction

endpackage
