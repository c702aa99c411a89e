// Completion lookup of one candidate head tag, including completions written in the current cycle.
module smc_ret_head_lookup (
  input  logic [255:0] complete,
  input  logic [8:0]   alloc_ptr,
  input  logic [8:0]   head,
  input  logic         even_write,
  input  logic [6:0]   even_address,
  input  logic         odd_write,
  input  logic [6:0]   odd_address,
  input  logic         folded_write,
  input  logic [7:0]   folded_tag,
  output logic         ready
);

  logic flag;
  logic even_hit;
  logic odd_hit;
  logic folded_hit;
  logic allocated;

  assign flag = complete[head[7:0]];
  assign even_hit = even_write & ({even_address, 1'b0} == head[7:0]);
  assign odd_hit = odd_write & ({odd_address, 1'b1} == head[7:0]);
  assign folded_hit = folded_write & (folded_tag == head[7:0]);
  assign allocated = (alloc_ptr != head);
  assign ready = (flag | even_hit | odd_hit | folded_hit) & allocated;

endmodule
