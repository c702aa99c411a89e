// Request input register, tag allocation and tag-store record write.
module smc_top_request (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_flush,
  input  logic         scan_en,

  // PACKET-ENGINE REQUESTS
  input  logic         pe_req_valid,
  output logic         pe_req_ready,
  input  logic [127:0] pe_req_data,

  // IN-FLIGHT TABLE
  output logic [35:0]  match_address,     // input register address, compared a cycle ahead
  input  logic [15:0]  match_next,
  output logic         input_valid,       // a request waits in the input register
  output logic         alloc_valid,       // a request waits in the allocate stage
  output logic         alloc_is_faa,
  output logic [15:0]  alloc_match,
  input  logic [63:0]  base_next,         // operand of the open entry the input register matches
  output logic [63:0]  alloc_base,
  output logic [119:0] alloc_command,     // request slot with its tag
  output logic         alloc_commit,
  input  logic         fold_hit,
  input  logic [3:0]   entry_index,
  input  logic         queue_full,

  // TAG STORE
  input  logic [8:0]   retire_ptr,
  output logic [8:0]   alloc_ptr,
  output logic [8:0]   outstanding,
  output logic         ts_wr_en,
  output logic [7:0]   ts_wr_tag,
  output logic [127:0] ts_wr_data
);

  import smc_pkg::OPERAND_LSB;
  import smc_pkg::ADDRESS_LSB;
  import smc_pkg::ADDRESS_BITS;
  import smc_pkg::MASK_LSB;
  import smc_pkg::ID_LSB;
  import smc_pkg::OPCODE_LSB;
  import smc_pkg::REC_FOLDED;
  import smc_pkg::REC_HEAD;
  import smc_pkg::REC_ENTRY_LSB;
  import smc_pkg::OP_READ;
  import smc_pkg::OP_RMW;
  import smc_pkg::OP_FAA;
  import smc_pkg::OP_CAS;

  // INPUT REGISTER AND SKID REGISTER
  logic         ready_q;
  logic         skid_valid;
  logic [119:0] skid_data;
  logic         input_valid_q;
  logic [119:0] input_data;
  logic         accept;
  logic         input_free;
  logic         skid_clk;
  logic         input_clk;
  logic         stage_clk;

  // ALLOCATE STAGE
  logic         stage_valid;
  logic [119:0] stage_data;
  logic         stage_is_faa;
  logic [15:0]  stage_match;
  logic [63:0]  stage_base;
  logic         stage_free;
  logic         commit;
  logic         folded;
  logic [3:0]   stage_opcode;
  logic         stage_legal;

  // TAGS
  logic [8:0]   alloc_count;
  logic [8:0]   in_use;
  logic         tag_free_q;
  logic [8:0]   alloc_ptr_q;
  logic [8:0]   outstanding_q;

  // TAG-STORE WRITE
  logic         ts_wr_en_q;
  logic [7:0]   ts_wr_tag_q;
  logic [127:0] ts_wr_data_q;
  logic [127:0] record;

  logic [7:0]   unused_request_bits;

  assign unused_request_bits = pe_req_data[127:120];

  assign accept = pe_req_valid & pe_req_ready;
  assign commit = stage_valid & tag_free_q & (folded | !queue_full);
  assign folded = stage_is_faa & fold_hit;
  assign stage_free = !stage_valid | commit;
  assign input_free = !input_valid_q | stage_free;

  // INPUT REGISTER
  // The skid register takes the request accepted while the input register waits, so ready is a flop.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      input_valid_q <= 1'b0;
    end else begin
      if (input_free) begin
        input_valid_q <= skid_valid | accept;
        skid_valid <= 1'b0;
        ready_q <= 1'b1;
      end else begin
        skid_valid <= skid_valid | accept;
        ready_q <= !(skid_valid | accept);
      end
    end
  end

  // Request registers load through clock gates instead of hold multiplexers
  smc_clock_gate u_skid_gate (
    .clk(clk_core),
    .enable(!skid_valid),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  smc_clock_gate u_input_gate (
    .clk(clk_core),
    .enable(input_free),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pe_req_data[119:0];
  end

  always_ff @(posedge input_clk) begin
    if (skid_valid)
      input_data <= skid_data;
    else
      input_data <= pe_req_data[119:0];
  end

  assign pe_req_ready = ready_q & !core_flush;
  assign match_address = input_data[ADDRESS_LSB +: ADDRESS_BITS];

  // ALLOCATE STAGE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush)
      stage_valid <= 1'b0;
    else if (stage_free)
      stage_valid <= input_valid_q;
  end

  smc_clock_gate u_stage_gate (
    .clk(clk_core),
    .enable(stage_free),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= input_data;
    stage_is_faa <= (input_data[OPCODE_LSB +: 4] == OP_FAA);
    stage_match <= match_next;
    stage_base <= base_next;
  end

  assign alloc_valid = stage_valid;
  assign alloc_is_faa = stage_is_faa;
  assign alloc_match = stage_match;
  assign alloc_base = stage_base;
  assign alloc_commit = commit;
  assign input_valid = input_valid_q;

  // Request slot; any opcode other than READ, RMW, FAA and CAS goes to the device as a READ
  assign alloc_command[OPERAND_LSB +: 64] = stage_data[OPERAND_LSB +: 64];
  assign alloc_command[ADDRESS_LSB +: ADDRESS_BITS] = stage_data[ADDRESS_LSB +: ADDRESS_BITS];
  assign alloc_command[MASK_LSB +: 8] = stage_data[MASK_LSB +: 8];
  assign alloc_command[ID_LSB +: 8] = alloc_count[7:0];
  assign stage_opcode = stage_data[OPCODE_LSB +: 4];
  assign stage_legal = (stage_opcode == OP_READ) | (stage_opcode == OP_RMW) | (stage_opcode == OP_FAA) | (stage_opcode == OP_CAS);
  assign alloc_command[OPCODE_LSB +: 4] = stage_legal ? stage_opcode : OP_READ;

  // TAG ALLOCATION
  // Free tags are registered one cycle ahead, counting this cycle's allocation and an old retire pointer.
  assign in_use = alloc_count - retire_ptr;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush) begin
      alloc_count <= '0;
      tag_free_q <= 1'b0;
      alloc_ptr_q <= '0;
      outstanding_q <= '0;
    end else begin
      if (commit)
        alloc_count <= alloc_count + 9'd1;
      if (commit)
        tag_free_q <= !in_use[8] && (in_use[7:0] != 8'hFF);
      else
        tag_free_q <= !in_use[8];
      alloc_ptr_q <= alloc_count;
      outstanding_q <= alloc_ptr_q - retire_ptr;
    end
  end

  assign alloc_ptr = alloc_ptr_q;
  assign outstanding = outstanding_q;

  // TAG-STORE RECORD
  // A folded request records the entry's operand ahead of it instead of its own operand.
  assign record[OPERAND_LSB +: 64] = folded ? stage_base : stage_data[OPERAND_LSB +: 64];
  assign record[119:64] = stage_data[119:64];
  assign record[REC_FOLDED] = folded;
  assign record[REC_HEAD] = stage_is_faa & !fold_hit;
  assign record[REC_ENTRY_LSB +: 4] = entry_index;
  assign record[127:126] = 2'b00;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush)
      ts_wr_en_q <= 1'b0;
    else
      ts_wr_en_q <= commit;
  end

  always_ff @(posedge clk_core) begin
    ts_wr_tag_q <= alloc_count[7:0];
    ts_wr_data_q <= record;
  end

  assign ts_wr_en = ts_wr_en_q;
  assign ts_wr_tag = ts_wr_tag_q;
  assign ts_wr_data = ts_wr_data_q;

endmodule
