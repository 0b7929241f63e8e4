// Reset synchronizer: asynchronous assertion, release after two flops, bypassed in test mode.
module ntx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic clear
);

  logic release1;
  logic release2;
  logic sample1;
  logic sample2;

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release1 <= 1'b0;
      release2 <= 1'b0;
    end else begin
      release1 <= 1'b1;
      release2 <= release1;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : release2;

  // SAMPLED RESET
  // Handshake control is cleared synchronously from these flops, so that its
  // paths to the unreset held registers are timed like any other.
  always_ff @(posedge clk) begin
    sample1 <= rst_in_n;
    sample2 <= sample1;
  end

  assign clear = test_mode ? !rst_in_n : !sample2;

endmodule
