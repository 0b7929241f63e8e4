// IFFT carrier port with its output registers and a two-entry skid buffer beside the pins.
module ntx_carrier_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [47:0] in_data,
  output logic        advance,

  output logic        ifft_carrier_valid,
  output logic        ifft_carrier_first,
  output logic        ifft_carrier_last,
  output logic [47:0] ifft_carrier_data,
  input  logic        ifft_carrier_ready,

  output logic        frame_sent,
  output logic        idle
);

  logic        skid0_valid;
  logic        skid0_first;
  logic        skid0_last;
  logic [47:0] skid0_data;
  logic        skid1_valid;
  logic        skid1_first;
  logic        skid1_last;
  logic [47:0] skid1_data;

  // The path moves only while the last skid entry is free, so a beat pushed
  // in this cycle always has a place whatever ifft_carrier_ready does.
  assign advance = !skid1_valid;

  // READY ACTS IN ITS OWN CYCLE
  // ifft_carrier_ready only steers these registers. The pipeline behind them
  // sees it through skid1_valid one cycle later.
  logic push;
  logic pop;

  assign push = advance && in_valid;
  assign pop = ifft_carrier_valid && ifft_carrier_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_carrier_valid <= 1'b0;
      ifft_carrier_first <= 1'b0;
      ifft_carrier_last <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= pop && ifft_carrier_last;
      if (pop) begin
        ifft_carrier_valid <= skid0_valid || push;
        ifft_carrier_first <= skid0_valid ? skid0_first : in_first;
        ifft_carrier_last <= skid0_valid ? skid0_last : in_last;
        skid0_valid <= skid1_valid || (skid0_valid && push);
        skid1_valid <= 1'b0;
      end else begin
        if (!ifft_carrier_valid) begin
          ifft_carrier_valid <= push;
          ifft_carrier_first <= in_first;
          ifft_carrier_last <= in_last;
        end
        skid0_valid <= skid0_valid || (ifft_carrier_valid && push);
        skid1_valid <= skid1_valid || (skid0_valid && push);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ifft_carrier_data <= skid0_valid ? skid0_data : in_data;
      if (skid1_valid) begin
        skid0_first <= skid1_first;
        skid0_last <= skid1_last;
        skid0_data <= skid1_data;
      end else begin
        skid0_first <= in_first;
        skid0_last <= in_last;
        skid0_data <= in_data;
      end
    end else begin
      if (!ifft_carrier_valid) begin
        ifft_carrier_data <= in_data;
      end
      if (!skid0_valid) begin
        skid0_first <= in_first;
        skid0_last <= in_last;
        skid0_data <= in_data;
      end
    end
    if (!skid1_valid) begin
      skid1_first <= in_first;
      skid1_last <= in_last;
      skid1_data <= in_data;
    end
  end

  // The last beat of a frame is counted as outstanding one cycle after it is
  // taken, so the port stays busy through frame_sent.
  assign idle = !ifft_carrier_valid && !frame_sent;

endmodule
