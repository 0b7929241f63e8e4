`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;     // pattern bits beyond the longest chain
  localparam real PERIOD = 50.0;  // shift clock, 20 MHz in both domains

  int unsigned max_length = 4096;
  int unsigned seed = 1;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int errors = 0;

  // DESIGN
  // Every functional input is held at 0. test_mode bypasses the reset
  // synchronizers, so the resets stay released while shifting.
  cluny_ntx dut (
    .clk_core           (clock),
    .rst_core_n         (1'b1),
    .clk_ring           (clock),
    .rst_ring_n         (1'b1),
    .map_valid          (1'b0),
    .map_first          (1'b0),
    .map_last           (1'b0),
    .map_data           (28'd0),
    .map_ready          (),
    .ifft_carrier_valid (),
    .ifft_carrier_first (),
    .ifft_carrier_last  (),
    .ifft_carrier_data  (),
    .ifft_carrier_ready (1'b0),
    .ifft_sample_valid  (1'b0),
    .ifft_sample_first  (1'b0),
    .ifft_sample_final  (1'b0),
    .ifft_sample_guard  (12'd0),
    .ifft_sample_data   (64'd0),
    .ifft_sample_ready  (),
    .afe_valid          (),
    .afe_last           (),
    .afe_data           (),
    .afe_ready          (1'b0),
    .ring_in_valid      (1'b0),
    .ring_in_first      (1'b0),
    .ring_in_data       (16'd0),
    .ring_out_valid     (),
    .ring_out_first     (),
    .ring_out_data      (),
    .test_mode          (1'b1),
    .scan_enable        (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // One shift: scan_in changes on the falling edge, and scan_out is read on
  // the next falling edge, after the rising edge has moved every chain.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] result);
    scan_in = bits;
    @(posedge clock);
    @(negedge clock);
    result = scan_out;
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin : run
    logic [CHAINS-1:0] result;
    logic [CHAINS-1:0] bits;
    logic [31:0] sent_state [CHAINS];
    logic [31:0] expected_state [CHAINS];
    int found;
    int longest;
    int total;
    logic expected;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("seed=%d", seed));
    @(negedge clock);

    // FLUSH WITH ZEROS
    for (int cycle = 0; cycle < max_length; cycle++) shift('0, result);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (result[chain] !== 1'b0) begin
        $display("SCAN ERROR chain %0d: scan_out is %b after %0d zeros", chain, result[chain], max_length);
        errors++;
      end
    end

    // CHAIN LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    shift('1, result);
    for (int cycle = 1; cycle <= max_length + 1; cycle++) begin
      found = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && result[chain] === 1'b1) length[chain] = cycle;
        if (result[chain] !== 1'b0 && result[chain] !== 1'b1) unknowns[chain]++;
        if (length[chain] != 0) found++;
      end
      if (found == CHAINS) break;
      shift('0, result);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN ERROR chain %0d: marker not seen at scan_out within %0d shifts", chain, max_length + 1);
        errors++;
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // PSEUDO-RANDOM PATTERN
    // Bit j enters before shift j and must leave after shift j + length - 1,
    // so a second copy of each generator starts length - 1 shifts late.
    // Outputs before the first pattern bit arrives are the zeros left behind.
    total = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent_state[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ chain;
      expected_state[chain] = sent_state[chain];
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent_state[chain] = next_random(sent_state[chain]);
        bits[chain] = sent_state[chain][0];
      end
      shift(bits, result);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0) continue;
        expected = 1'b0;
        if (cycle >= length[chain] - 1) begin
          expected_state[chain] = next_random(expected_state[chain]);
          expected = expected_state[chain][0];
        end
        if (result[chain] !== expected) begin
          if (mismatches[chain] < 5)
            $display("SCAN ERROR chain %0d: shift %0d gave %b, expected %b", chain, cycle, result[chain], expected);
          mismatches[chain]++;
        end
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits shifted, %0d mismatches, %0d unknown while measuring",
               chain, length[chain], total, mismatches[chain], unknowns[chain]);
      errors += mismatches[chain] + unknowns[chain];
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
