`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real RING_PERIOD = 50.0;
  localparam int RESET_RING_CYCLES = 8;   // the specification's minimum reset length

  int unsigned check_cycles = 800;
  int unsigned seed = 1;

  // INPUTS
  // Every input starts unknown. Data and framing inputs stay unknown for the
  // whole run, so any of them that reaches a control output shows up there.
  logic        clk_core = 1'bx;
  logic        clk_ring = 1'bx;
  logic        rst_core_n = 1'bx;
  logic        rst_ring_n = 1'bx;
  logic        test_mode = 1'bx;
  logic        scan_enable = 1'bx;
  logic [7:0]  scan_in = 'x;
  logic        map_valid = 1'bx;
  logic        map_first = 1'bx;
  logic        map_last = 1'bx;
  logic [27:0] map_data = 'x;
  logic        ifft_carrier_ready = 1'bx;
  logic        ifft_sample_valid = 1'bx;
  logic        ifft_sample_first = 1'bx;
  logic        ifft_sample_final = 1'bx;
  logic [11:0] ifft_sample_guard = 'x;
  logic [63:0] ifft_sample_data = 'x;
  logic        afe_ready = 1'bx;
  logic        ring_in_valid = 1'bx;
  logic        ring_in_first = 1'bx;
  logic [15:0] ring_in_data = 'x;

  // OUTPUTS
  wire        map_ready;
  wire        ifft_carrier_valid;
  wire        ifft_carrier_first;
  wire        ifft_carrier_last;
  wire [47:0] ifft_carrier_data;
  wire        ifft_sample_ready;
  wire        afe_valid;
  wire        afe_last;
  wire [47:0] afe_data;
  wire        ring_out_valid;
  wire        ring_out_first;
  wire [15:0] ring_out_data;
  wire [7:0]  scan_out;

  cluny_ntx dut (.*);

  int errors = 0;
  int checked = 0;

  // CLOCKS
  // The ring clock starts off the core clock's edges, as the two are asynchronous.
  initial begin
    #5.0;
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #12.3;
    clk_ring = 1'b0;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // CONTROL OUTPUTS
  task automatic check_outputs;
    logic [17:0] control;
    control = {map_ready, ifft_carrier_valid, ifft_carrier_first, ifft_carrier_last, ifft_sample_ready,
               afe_valid, afe_last, ring_out_valid, ring_out_first, scan_out};
    checked++;
    if ($isunknown(control)) begin
      if (errors < 5)
        $display("FOUR STATE ERROR at %0t: map_ready %b, ifft_carrier_valid/first/last %b%b%b, ifft_sample_ready %b, afe_valid/last %b%b, ring_out_valid/first %b%b, scan_out %b",
                 $realtime, map_ready, ifft_carrier_valid, ifft_carrier_first, ifft_carrier_last,
                 ifft_sample_ready, afe_valid, afe_last, ring_out_valid, ring_out_first, scan_out);
      errors++;
    end
  endtask

  initial begin : run
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // RESET AT THE MINIMUM LENGTH
    #20.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    map_valid = 1'b0;
    ifft_sample_valid = 1'b0;
    ring_in_valid = 1'b0;
    ifft_carrier_ready = 1'b1;
    afe_ready = 1'b1;
    #(RESET_RING_CYCLES * RING_PERIOD);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // AFTER RELEASE
    // Readies toggle at random so that the output skid buffers are exercised
    // with valid inputs low.
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk_core);
      check_outputs();
      ifft_carrier_ready = $urandom_range(0, 1);
      afe_ready = $urandom_range(0, 1);
    end

    $display("four-state check: %0d core cycles after reset, %0d with an unknown control output", checked, errors);
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL");
    $finish;
  end

  initial begin : watchdog
    #1_000_000;
    $display("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule
