// Retirement result: bank selection of the registered macro outputs, the folded-request sum and the response fields.
module smc_ret_result (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_flush,
  input  logic         scan_en,

  // ISSUED READ
  input  logic         issued,
  input  logic         issued_odd,
  input  logic [127:0] even_record,
  input  logic [127:0] odd_record,
  input  logic [63:0]  even_value,
  input  logic [63:0]  odd_value,

  // RESPONSE
  output logic         response_valid,
  output logic [63:0]  response_result,
  output logic [35:0]  response_address,
  output logic [7:0]   response_requester,
  output logic [3:0]   response_opcode
);

  import smc_pkg::*;

  // VALID PIPELINE
  logic captured_q;
  logic captured_odd_q;
  logic operands_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush) begin
      captured_q <= 1'b0;
      operands_q <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      captured_q <= issued;
      operands_q <= captured_q;
      response_valid <= operands_q;
    end
  end

  always_ff @(posedge clk_core) begin
    captured_odd_q <= issued_odd;
  end

  // STAGE 1: BANK SELECTION AND HEAD VALUE
  logic [127:0] record;
  logic [63:0]  value;
  logic         folded;
  logic         head;
  logic [3:0]   entry;
  logic [63:0]  head_value;

  assign record = captured_odd_q ? odd_record : even_record;
  assign value = captured_odd_q ? odd_value : even_value;
  assign folded = record[REC_FOLDED];
  assign head = record[REC_HEAD];
  assign entry = record[REC_ENTRY_LSB +: 4];

  // A head stores its returned value; a later folded request reads it by entry index
  smc_ret_fold_values u_fold_values (
    .clk_core(clk_core),
    .scan_en(scan_en),
    .write_enable(captured_q & head & !folded),
    .write_index(entry),
    .write_data(value),
    .read_index(entry),
    .read_data(head_value)
  );

  logic [63:0] augend_q;
  logic [63:0] addend_q;
  logic [35:0] address_q;
  logic [7:0]  requester_q;
  logic [3:0]  opcode_q;

  always_ff @(posedge clk_core) begin
    augend_q <= folded ? head_value : value;
    addend_q <= folded ? record[OPERAND_LSB +: 64] : 64'd0;
    address_q <= record[ADDRESS_LSB +: ADDRESS_BITS];
    requester_q <= record[ID_LSB +: 8];
    opcode_q <= record[OPCODE_LSB +: 4];
  end

  // STAGE 2: SUM
  always_ff @(posedge clk_core) begin
    response_result <= augend_q + addend_q;
    response_address <= address_q;
    response_requester <= requester_q;
    response_opcode <= opcode_q;
  end

endmodule
