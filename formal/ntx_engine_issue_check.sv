module ntx_engine_issue_check #(
  parameter int UNITS = 4,
  parameter int BUFFERS = 3
) (
  input logic                       clk,
  input logic [$clog2(BUFFERS)-1:0] head,
  input logic [BUFFERS-1:0]         started,
  input logic [4:0]                 first,
  input logic [UNITS-1:0]           slot_valid
);

  // INVARIANTS
  head_in_range: assert property (@(posedge clk) int'(head) < BUFFERS);

  // The MAC index rests at zero between notches, and a notch that has issued
  // slots has them in the slot registers.
  first_at_rest: assert property (@(posedge clk) !started[head] -> first == 5'd0);
  slots_follow_issue: assert property (@(posedge clk) started[head] && first != 5'd0 -> |slot_valid);

endmodule

bind ntx_engine_issue ntx_engine_issue_check #(
  .UNITS   (UNITS),
  .BUFFERS (BUFFERS)
) issue_check (
  .clk        (clk),
  .head       (head),
  .started    (started),
  .first      (first),
  .slot_valid (slot_valid)
);
