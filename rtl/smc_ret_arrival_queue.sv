// Arrival queue of one reorder-buffer bank: accepted responses shift toward the bank's single write port.
module smc_ret_arrival_queue #(
  parameter int DEPTH = 8
) (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              core_flush,
  input  logic              scan_en,

  // ACCEPTED RESPONSES OF ONE FRAME
  input  logic [2:0]        push,
  input  logic [2:0][6:0]   slot_address,
  input  logic [2:0][63:0]  slot_data,

  // ROOM AFTER THIS CYCLE'S WRITE
  output logic              room_two,
  output logic              room_three,

  // BANK WRITE PORT
  output logic              write,
  output logic [6:0]        write_address,
  output logic [63:0]       write_data
);

  localparam int WIDTH = 71;

  // RESPONSES OF THIS BANK IN SLOT ORDER
  logic [WIDTH-1:0] slot_entry [3];
  logic [WIDTH-1:0] first_entry;
  logic [WIDTH-1:0] second_entry;
  logic [WIDTH-1:0] third_entry;
  logic             push_one;
  logic             push_two;
  logic             push_three;

  always_comb begin
    for (int slot = 0; slot < 3; slot++)
      slot_entry[slot] = {slot_address[slot], slot_data[slot]};
  end

  assign first_entry = push[0] ? slot_entry[0] : (push[1] ? slot_entry[1] : slot_entry[2]);
  assign second_entry = (push[0] & push[1]) ? slot_entry[1] : slot_entry[2];
  assign third_entry = slot_entry[2];

  assign push_one = |push;
  assign push_two = (push[0] & push[1]) | (push[0] & push[2]) | (push[1] & push[2]);
  assign push_three = &push;

  // ENTRIES
  // Entry 0 drives the write port and is written to the bank in every cycle it is valid, so every
  // other valid entry moves down by one in every such cycle. After that move, entry i is taken
  // while entry i+1 is valid: the new responses fill from the first entry that is free after it.
  logic [DEPTH-1:0]           valid_q;
  logic [DEPTH-1:0]           taken;
  logic [DEPTH-1:0]           first_free;
  wire  [DEPTH-1:0][WIDTH-1:0] entry_data;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             load_first;
    logic             load_second;
    logic             load_third;
    logic             load_new;
    logic [WIDTH-1:0] new_data;
    logic [WIDTH-1:0] above_data;
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    // The last entry has nothing above it
    if (index == DEPTH - 1) begin : g_last
      assign taken[index] = 1'b0;
      assign above_data = '0;
    end else begin : g_above
      assign taken[index] = valid_q[index+1];
      assign above_data = entry_data[index+1];
    end

    if (index == 0) begin : g_head
      assign first_free[index] = !taken[index];
    end else begin : g_behind
      assign first_free[index] = !taken[index] & taken[index-1];
    end

    assign load_first = first_free[index] & push_one;

    if (index >= 1) begin : g_second
      assign load_second = first_free[index-1] & push_two;
    end else begin : g_no_second
      assign load_second = 1'b0;
    end

    if (index >= 2) begin : g_third
      assign load_third = first_free[index-2] & push_three;
    end else begin : g_no_third
      assign load_third = 1'b0;
    end

    assign load_new = load_first | load_second | load_third;
    assign new_data = load_first ? first_entry : (load_second ? second_entry : third_entry);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n || core_flush)
        valid_q[index] <= 1'b0;
      else
        valid_q[index] <= taken[index] | load_new;
    end

    smc_clock_gate u_gate (
      .clk(clk_core),
      .enable(load_new | taken[index]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= load_new ? new_data : above_data;
    end

    assign entry_data[index] = data_q;
  end

  // OUTPUTS
  // Room for two needs at most DEPTH-1 valid entries now, room for three at most DEPTH-2,
  // because entry 0 leaves in this cycle whenever it is valid
  assign room_two = !valid_q[DEPTH-1];
  assign room_three = !valid_q[DEPTH-2];
  assign write = valid_q[0];
  assign write_address = entry_data[0][WIDTH-1:64];
  assign write_data = entry_data[0][63:0];

  // The frame checker pushes only what fits
  always_ff @(posedge clk_core) begin
    if (rst_core_n && !core_flush)
      room_rule : assert (!(push_two & !room_two) && !(push_three & !room_three));
  end

endmodule
