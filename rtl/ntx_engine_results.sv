// Result store: both cancellation carriers, ready and symbol parity of each of the 32 notches.
module ntx_engine_results (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic               flush,

  input  logic               write_valid,
  input  logic [4:0]         write_notch,
  input  logic               write_upper,
  input  logic               write_parity,
  input  logic signed [24:0] write_real,
  input  logic signed [24:0] write_imag,

  input  logic               zero_valid,
  input  logic [4:0]         zero_notch,
  input  logic               zero_parity,

  input  logic               release_valid,
  input  logic [4:0]         release_notch,

  input  logic [4:0]         lower_notch,
  input  logic [4:0]         upper_notch,
  input  logic               result_parity,
  output logic [23:0]        lower_value,
  output logic               lower_ready,
  output logic [23:0]        upper_value,
  output logic               upper_ready
);

  function automatic logic [11:0] saturate(input logic signed [24:0] sum);
    logic signed [17:0] scaled;
    scaled = sum[24:7];
    if (scaled > 18'sd2047) begin
      return 12'h7ff;
    end else if (scaled < -18'sd2048) begin
      return 12'h800;
    end
    return scaled[11:0];
  endfunction

  // CLOCK GATE
  logic store_clk;
  logic store_enable;

  assign store_enable = write_valid || zero_valid || release_valid || flush;

  ntx_clock_gate u_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_enable),
    .gated_clk   (store_clk)
  );

  // ENTRIES
  // An overrun notch only sets its zero flag, which the read ports apply, so
  // the values have a single write path.
  logic [23:0]        value;
  logic [31:0][23:0]  lower_entry;
  logic [31:0][23:0]  upper_entry;
  logic [31:0]        ready;
  logic [31:0]        parity;
  logic [31:0]        zero;

  assign value = {saturate(write_imag), saturate(write_real)};

  for (genvar e = 0; e < 32; e++) begin : g_entry
    always_ff @(posedge store_clk) begin
      if (write_valid && (write_notch == 5'(e))) begin
        if (write_upper) begin
          upper_entry[e] <= value;
          parity[e] <= write_parity;
        end else begin
          lower_entry[e] <= value;
          zero[e] <= 1'b0;
        end
      end else if (zero_valid && (zero_notch == 5'(e))) begin
        parity[e] <= zero_parity;
        zero[e] <= 1'b1;
      end
    end
  end

  // The lower edge clears ready so that an entry never mixes two symbols.
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else if (flush) begin
      ready <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (write_valid && (write_notch == 5'(e))) begin
          ready[e] <= write_upper;
        end else if (zero_valid && (zero_notch == 5'(e))) begin
          ready[e] <= 1'b1;
        end else if (release_valid && (release_notch == 5'(e))) begin
          ready[e] <= 1'b0;
        end
      end
    end
  end

  // READ PORTS
  assign lower_value = zero[lower_notch] ? 24'h000000 : lower_entry[lower_notch];
  assign lower_ready = ready[lower_notch] && (parity[lower_notch] == result_parity);
  assign upper_value = zero[upper_notch] ? 24'h000000 : upper_entry[upper_notch];
  assign upper_ready = ready[upper_notch] && (parity[upper_notch] == result_parity);

endmodule
