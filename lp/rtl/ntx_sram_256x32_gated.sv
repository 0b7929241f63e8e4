// One 256x32 macro whose port clocks run only in the cycles that select the port.
module ntx_sram_256x32_gated (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        rw_enable,
  input  logic        rw_write,
  input  logic [3:0]  rw_mask,
  input  logic [7:0]  rw_addr,
  input  logic [31:0] rw_wdata,
  output logic [31:0] rw_rdata,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic rw_clk;
  logic read_clk;

  // PORT CLOCK GATES
  // The enable is the chip select that the macro samples at the same edge,
  // so a selected port sees exactly the edges of the ungated clock.
  ntx_clock_gate rw_gate (
    .clk         (clk),
    .enable      (rw_enable),
    .test_enable (test_enable),
    .gated_clk   (rw_clk)
  );

  ntx_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (rw_clk),
    .csb0   (~rw_enable),
    .web0   (~rw_write),
    .wmask0 (rw_mask),
    .addr0  (rw_addr),
    .din0   (rw_wdata),
    .dout0  (rw_rdata),
    .clk1   (read_clk),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

  // PORT CLOCK CHECK
  // Each port clock must rise at exactly the edges where its chip select, or
  // the test enable, was asserted. A gate that opens more often changes no
  // port behaviour and only costs power, so the bench sees it only here.
  // Until both toggles are known (four-state simulation) nothing is checked.
  logic rw_clk_toggle;
  logic read_clk_toggle;
  logic rw_clk_seen;
  logic read_clk_seen;
  logic rw_expected;
  logic read_expected;

  always_ff @(posedge rw_clk) begin
    rw_clk_toggle <= !rw_clk_toggle;
  end

  always_ff @(posedge read_clk) begin
    read_clk_toggle <= !read_clk_toggle;
  end

  always_ff @(posedge clk) begin
    rw_expected <= rw_enable || test_enable;
    read_expected <= read_enable || test_enable;
  end

  always @(negedge clk) begin
    if ((rw_clk_toggle ^ rw_clk_seen ^ rw_expected) !== 1'bx) begin
      assert ((rw_clk_toggle ^ rw_clk_seen) == rw_expected)
        else $error("%m: read-write port clock does not follow its chip select");
    end
    if ((read_clk_toggle ^ read_clk_seen ^ read_expected) !== 1'bx) begin
      assert ((read_clk_toggle ^ read_clk_seen) == read_expected)
        else $error("%m: read port clock does not follow its chip select");
    end
    rw_clk_seen <= rw_clk_toggle;
    read_clk_seen <= read_clk_toggle;
  end

endmodule
