// Command queue whose sixteen entries form the in-flight table of queued atomics.
module smc_top_inflight (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_flush,
  input  logic         scan_en,

  // ADDRESS MATCH, ONE CYCLE AHEAD
  input  logic [35:0]  match_address,
  output logic [15:0]  match_next,
  output logic [63:0]  base_next,         // operand of the matched entry, for the next request

  // ALLOCATE STAGE
  input  logic         alloc_valid,
  input  logic         alloc_is_faa,
  input  logic [15:0]  alloc_match,
  input  logic [63:0]  alloc_base,        // matched entry's operand, selected a cycle ahead
  input  logic [119:0] alloc_command,
  input  logic         alloc_commit,
  output logic         fold_hit,          // the request matches an open fetch-and-add entry
  output logic [3:0]   entry_index,
  output logic         queue_full,

  // FRAME BUILDER
  output logic         command_valid,
  output logic [119:0] command,           // operand includes this cycle's fold
  input  logic         command_take,
  output logic [4:0]   queue_count,
  output logic         command_in         // the allocate stage passes a command
);

  import smc_pkg::OPERAND_LSB;
  import smc_pkg::ADDRESS_LSB;
  import smc_pkg::ADDRESS_BITS;

  localparam int ENTRIES = 16;

  // ENTRY STORAGE
  logic [55:0]  entry_info [ENTRIES];     // address, mask, tag and opcode
  logic [63:0]  entry_operand [ENTRIES];
  logic [ENTRIES-1:0] entry_open;
  logic [ENTRIES-1:0] info_enable;
  logic [ENTRIES-1:0] operand_enable;
  logic [ENTRIES-1:0] info_clk;
  logic [ENTRIES-1:0] operand_clk;

  // POINTERS
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] tail;
  logic [4:0]   count;
  logic         queue_empty;

  // FOLD
  logic [ENTRIES-1:0] fold_select;
  logic         fold;
  logic [63:0]  fold_sum;
  logic [63:0]  operand_write;
  logic [ENTRIES-1:0] close;

  // QUEUE WRITE AND READ
  logic         needs_entry;
  logic         write_tail;
  logic         take_head;
  logic [55:0]  head_info;
  logic [63:0]  head_operand;
  logic         fold_into_head;

  // MATCH
  logic [ENTRIES-1:0] address_equal;
  logic         stage_equal;
  logic         tail_written;
  logic [ENTRIES-1:0] base_select;
  logic         fold_forward;
  logic [63:0]  selected_operand;

  assign queue_empty = (count == 5'd0);
  assign queue_full = count[4];
  assign queue_count = count;

  // FOLD LOOP
  // The open entry's operand is selected a cycle ahead, so the loop is the add, the write back and
  // the forward of the sum to the next request.
  assign fold_select = alloc_match & entry_open;
  assign fold_hit = |fold_select;
  assign fold = alloc_commit & alloc_is_faa & fold_hit;

  smc_top_fold_adder u_fold_adder (
    .a(alloc_base),
    .b(alloc_command[OPERAND_LSB +: 64]),
    .sum(fold_sum)
  );
  assign operand_write = fold ? fold_sum : alloc_command[OPERAND_LSB +: 64];

  // Other requests to the address close the entry to folds
  assign close = {ENTRIES{alloc_commit & !alloc_is_faa}} & fold_select;

  always_comb begin
    entry_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (fold_hit ? fold_select[i] : tail[i])
        entry_index = 4'(i);
    end
  end

  // QUEUE CONTROL
  // An empty queue passes the allocate stage's command straight to the builder.
  assign needs_entry = !(alloc_is_faa & fold_hit);
  assign command_in = alloc_commit & needs_entry;
  assign command_valid = queue_empty ? (alloc_commit & needs_entry) : 1'b1;
  assign take_head = command_take & !queue_empty;
  assign write_tail = alloc_commit & needs_entry & !(command_take & queue_empty);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush) begin
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
      count <= '0;
    end else begin
      if (take_head)
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      if (write_tail)
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      if (write_tail && !take_head)
        count <= count + 5'd1;
      else if (take_head && !write_tail)
        count <= count - 5'd1;
    end
  end

  // OPEN FLAGS
  // An entry closes when the builder takes it or another request to its address commits.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush) begin
      entry_open <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if ((take_head && head[i]) || close[i])
          entry_open[i] <= 1'b0;
        else if (write_tail && tail[i])
          entry_open[i] <= alloc_is_faa;
      end
    end
  end

  // ENTRY STORAGE WITH ONE CLOCK GATE PER FIELD GROUP
  assign info_enable = {ENTRIES{write_tail}} & tail;
  assign operand_enable = info_enable | ({ENTRIES{fold}} & fold_select);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    smc_clock_gate u_info_gate (
      .clk(clk_core),
      .enable(info_enable[i]),
      .scan_en(scan_en),
      .gated_clk(info_clk[i])
    );

    smc_clock_gate u_operand_gate (
      .clk(clk_core),
      .enable(operand_enable[i]),
      .scan_en(scan_en),
      .gated_clk(operand_clk[i])
    );

    logic [55:0] info_q;
    logic [63:0] operand_q;

    always_ff @(posedge info_clk[i]) begin
      info_q <= alloc_command[119:64];
    end

    always_ff @(posedge operand_clk[i]) begin
      operand_q <= operand_write;
    end

    assign entry_info[i] = info_q;
    assign entry_operand[i] = operand_q;
  end

  // HEAD READ
  // The builder takes the operand after this cycle's fold, so a fold into the head is forwarded.
  always_comb begin
    head_info = '0;
    head_operand = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_info = head_info | (entry_info[i] & {56{head[i]}});
      head_operand = head_operand | (entry_operand[i] & {64{head[i]}});
    end
  end

  assign fold_into_head = fold & |(fold_select & head);

  always_comb begin
    if (queue_empty) begin
      command = alloc_command;
    end else begin
      command[119:64] = head_info;
      command[63:0] = fold_into_head ? fold_sum : head_operand;
    end
  end

  // ADDRESS MATCH FOR THE NEXT REQUEST
  // The entry the allocate stage writes at this edge is compared with the stage's own address.
  assign stage_equal = alloc_valid & alloc_is_faa & !fold_hit & (alloc_command[ADDRESS_LSB +: ADDRESS_BITS] == match_address);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      address_equal[i] = (entry_info[i][ADDRESS_BITS-1:0] == match_address);
  end

  assign tail_written = alloc_valid & needs_entry;
  assign match_next = tail_written ? ((address_equal & ~tail) | (tail & {ENTRIES{stage_equal}})) : address_equal;

  // OPERAND FOR THE NEXT REQUEST
  // At most one open entry matches; a fold or a new entry of this cycle is forwarded.
  assign base_select = match_next & entry_open;
  assign fold_forward = fold & |(fold_select & match_next);

  always_comb begin
    selected_operand = '0;
    for (int i = 0; i < ENTRIES; i++)
      selected_operand = selected_operand | (entry_operand[i] & {64{base_select[i]}});
  end

  always_comb begin
    if (tail_written && stage_equal)
      base_next = alloc_command[OPERAND_LSB +: 64];
    else if (fold_forward)
      base_next = fold_sum;
    else
      base_next = selected_operand;
  end

endmodule
