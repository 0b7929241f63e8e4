// One 256x32 macro with a read-write port and a read port, both on one clock.
module ntx_sram_256x32 (
  input  logic        clk,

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

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (clk),
    .csb0   (~rw_enable),
    .web0   (~rw_write),
    .wmask0 (rw_mask),
    .addr0  (rw_addr),
    .din0   (rw_wdata),
    .dout0  (rw_rdata),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
