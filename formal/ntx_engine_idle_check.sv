module ntx_engine_idle_check #(
  parameter int UNITS = 4,
  parameter int BUFFERS = 3
) (
  input logic               clk,
  input logic               rst_n,
  input logic [BUFFERS-1:0] started,
  input logic [UNITS-1:0]   slot_valid,
  input logic               mac_busy
);

  // RESET
  // The engine starts in reset, held until the first clock edge.
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always_comb begin
    if (!clocked) begin
      assume (!rst_n);
    end
  end

  // PROPERTY
`ifdef IDLE_WITHOUT_BUSY
  // Without the MAC-busy term the property is false in the cycle after a
  // notch retires, so this variant must fail.
  idle_slots: assert property (@(posedge clk) !(|started) -> !(|slot_valid));
`else
  idle_slots: assert property (@(posedge clk) !(|started) && !mac_busy -> !(|slot_valid));
`endif

endmodule

bind ntx_engine ntx_engine_idle_check #(
  .UNITS   (MAC_UNITS),
  .BUFFERS (BUFFERS)
) idle_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .started    (started),
  .slot_valid (slot_valid),
  .mac_busy   (mac_busy)
);
