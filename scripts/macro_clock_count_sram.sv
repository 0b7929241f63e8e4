// Behavioural 256x32 SRAM macro that counts its port clock edges against the bench clock.
`timescale 1ns / 1ps

`ifndef BENCH_CLOCK
`define BENCH_CLOCK cluny_ntx_tb.clk_core
`endif

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [7:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:255];

  // REGISTERED INPUTS
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;

  // COUNTS
  integer cycles = 0;                           // rising edges of the bench clock
  integer selected0 = 0;                        // bench clock edges with csb0 low
  integer selected1 = 0;
  integer edges0 = 0;                           // rising edges of clk0
  integer edges1 = 0;
  integer selected_edges0 = 0;                  // clk0 edges with csb0 low
  integer selected_edges1 = 0;

  // The chip selects are read at the bench clock edge, before any register
  // of the netlist has moved, so they hold the values that the macro samples.
  always @(posedge `BENCH_CLOCK) begin
    cycles = cycles + 1;
    if (csb0 === 1'b0)
      selected0 = selected0 + 1;
    if (csb1 === 1'b0)
      selected1 = selected1 + 1;
  end

  // READ-WRITE PORT
  // As in the kit's model, dout goes unknown after every edge of its port
  // and holds data only from a read's falling edge to the next rising edge.
  always @(posedge clk0) begin
    edges0 = edges0 + 1;
    if (csb0 === 1'b0)
      selected_edges0 = selected_edges0 + 1;
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    dout0 <= #1 32'bx;
  end

  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
      if (wmask0_reg[0])
        memory[addr0_reg][7:0] = din0_reg[7:0];
      if (wmask0_reg[1])
        memory[addr0_reg][15:8] = din0_reg[15:8];
      if (wmask0_reg[2])
        memory[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3])
        memory[addr0_reg][31:24] = din0_reg[31:24];
    end
    if (csb0_reg === 1'b0 && web0_reg === 1'b1)
      dout0 <= memory[addr0_reg];
  end

  // READ PORT
  always @(posedge clk1) begin
    edges1 = edges1 + 1;
    if (csb1 === 1'b0)
      selected_edges1 = selected_edges1 + 1;
    csb1_reg = csb1;
    addr1_reg = addr1;
    dout1 <= #1 32'bx;
  end

  always @(negedge clk1) begin
    if (csb1_reg === 1'b0)
      dout1 <= memory[addr1_reg];
  end

  // REPORT
  final begin
    $display("MACRO CLOCK %m clk0 %0d %0d %0d %0d", cycles, selected0, edges0, selected_edges0);
    $display("MACRO CLOCK %m clk1 %0d %0d %0d %0d", cycles, selected1, edges1, selected_edges1);
  end

endmodule
