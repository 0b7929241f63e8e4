`timescale 1ns/1ps

`ifdef LOCKSTEP_FAULT
`define CHANGED_ENGINE ntx_engine_late_gate
`else
`define CHANGED_ENGINE ntx_engine_open_gate
`endif

module ntx_engine_lockstep_tb;

  parameter int MAC_UNITS = 2;

  localparam real PERIOD = 12.5;
  localparam int SPACING = (64 + MAC_UNITS - 1) / MAC_UNITS;   // the specification's notch spacing

  int unsigned frames = 60;
  int unsigned seed = 1;

  // RANDOM NUMBERS
  // Stimulus and the background inputs draw from separate generators, so the
  // order of the processes at an edge never changes the sequence.
  logic [31:0] stimulus_state;
  logic [31:0] background_state;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state % range;
  endfunction

  function automatic logic [31:0] draw_word();
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state;
  endfunction

  // Most coefficients are kept small, because sums of full-scale ones saturate
  // and would hide a wrong product.
  function automatic logic [31:0] draw_coefficient();
    logic [31:0] word;
    word = draw_word();
    if (draw(4) != 0) begin
      word[11:0] = {{3{word[8]}}, word[8:0]};
      word[23:12] = {{3{word[20]}}, word[20:12]};
    end
    return word;
  endfunction

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // ENGINE INPUTS
  logic [5:0]   notch_count = '0;
  logic [383:0] notch_lower = '0;
  logic [383:0] notch_upper = '0;
  logic         tap_valid = 1'b0;
  logic [10:0]  tap_index = '0;
  logic         tap_frame_start = 1'b0;
  logic [31:0]  tap_data = '0;
  logic [4:0]   lower_notch = '0;
  logic [4:0]   upper_notch = '0;
  logic         result_parity = 1'b0;
  logic         release_valid = 1'b0;
  logic [4:0]   release_notch = '0;
  logic         coef_table_valid = 1'b0;
  logic         coef_table_write = 1'b0;
  logic [9:0]   coef_table_addr = '0;
  logic [31:0]  coef_table_wdata = '0;

  // ORIGINAL ENGINE
  logic [23:0] original_lower_value;
  logic        original_lower_ready;
  logic [23:0] original_upper_value;
  logic        original_upper_ready;
  logic        original_overrun;
  logic        original_idle;
  logic [31:0] original_coef_table_rdata;
  logic        original_coef_table_rvalid;

  ntx_engine #(
    .MAC_UNITS (MAC_UNITS)
  ) original (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (1'b0),
    .notch_count       (notch_count),
    .notch_lower       (notch_lower),
    .notch_upper       (notch_upper),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_frame_start   (tap_frame_start),
    .tap_data          (tap_data),
    .lower_notch       (lower_notch),
    .upper_notch       (upper_notch),
    .result_parity     (result_parity),
    .release_valid     (release_valid),
    .release_notch     (release_notch),
    .coef_table_valid  (coef_table_valid),
    .coef_table_write  (coef_table_write),
    .coef_table_addr   (coef_table_addr),
    .coef_table_wdata  (coef_table_wdata),
    .lower_value       (original_lower_value),
    .lower_ready       (original_lower_ready),
    .upper_value       (original_upper_value),
    .upper_ready       (original_upper_ready),
    .overrun           (original_overrun),
    .idle              (original_idle),
    .coef_table_rdata  (original_coef_table_rdata),
    .coef_table_rvalid (original_coef_table_rvalid)
  );

  // CHANGED ENGINE
  // A copy of the engine made from the RTL at build time: by default its MAC
  // clock gate has the test enable tied high, and with LOCKSTEP_FAULT the gate
  // instead opens one cycle late at the start of a notch.
  logic [23:0] changed_lower_value;
  logic        changed_lower_ready;
  logic [23:0] changed_upper_value;
  logic        changed_upper_ready;
  logic        changed_overrun;
  logic        changed_idle;
  logic [31:0] changed_coef_table_rdata;
  logic        changed_coef_table_rvalid;

  `CHANGED_ENGINE #(
    .MAC_UNITS (MAC_UNITS)
  ) changed (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (1'b0),
    .notch_count       (notch_count),
    .notch_lower       (notch_lower),
    .notch_upper       (notch_upper),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_frame_start   (tap_frame_start),
    .tap_data          (tap_data),
    .lower_notch       (lower_notch),
    .upper_notch       (upper_notch),
    .result_parity     (result_parity),
    .release_valid     (release_valid),
    .release_notch     (release_notch),
    .coef_table_valid  (coef_table_valid),
    .coef_table_write  (coef_table_write),
    .coef_table_addr   (coef_table_addr),
    .coef_table_wdata  (coef_table_wdata),
    .lower_value       (changed_lower_value),
    .lower_ready       (changed_lower_ready),
    .upper_value       (changed_upper_value),
    .upper_ready       (changed_upper_ready),
    .overrun           (changed_overrun),
    .idle              (changed_idle),
    .coef_table_rdata  (changed_coef_table_rdata),
    .coef_table_rvalid (changed_coef_table_rvalid)
  );

  // COMPARISON
  // Outputs are compared 0.5 ns before each rising edge, where the next unit
  // samples them. Table read data reaches a port only with its valid pulse, so
  // it is compared in those cycles alone.
  int unsigned cycles = 0;
  int unsigned differences = 0;
  int unsigned results = 0;
  int unsigned overruns = 0;
  int unsigned table_reads = 0;
  int unsigned symbols = 0;
  int unsigned resets = 0;

  task automatic report(input string name, input logic [31:0] original_value, input logic [31:0] changed_value);
    differences++;
    if (differences <= 10) begin
      $display("LOCKSTEP DIFFERENCE cycle %0d: %s is %h in the original engine and %h in the changed one",
               cycles, name, original_value, changed_value);
    end
  endtask

  always @(negedge clk) begin
    #(PERIOD / 2 - 0.5);
    cycles++;
    if (original_lower_value !== changed_lower_value)
      report("lower_value", 32'(original_lower_value), 32'(changed_lower_value));
    if (original_lower_ready !== changed_lower_ready)
      report("lower_ready", 32'(original_lower_ready), 32'(changed_lower_ready));
    if (original_upper_value !== changed_upper_value)
      report("upper_value", 32'(original_upper_value), 32'(changed_upper_value));
    if (original_upper_ready !== changed_upper_ready)
      report("upper_ready", 32'(original_upper_ready), 32'(changed_upper_ready));
    if (original_overrun !== changed_overrun)
      report("overrun", 32'(original_overrun), 32'(changed_overrun));
    if (original_idle !== changed_idle)
      report("idle", 32'(original_idle), 32'(changed_idle));
    if (original_coef_table_rvalid !== changed_coef_table_rvalid)
      report("coef_table_rvalid", 32'(original_coef_table_rvalid), 32'(changed_coef_table_rvalid));
    if (original_coef_table_rvalid && (original_coef_table_rdata !== changed_coef_table_rdata))
      report("coef_table_rdata", original_coef_table_rdata, changed_coef_table_rdata);

    if (original.result_valid)
      results++;
    if (original_overrun)
      overruns++;
    if (original_coef_table_rvalid)
      table_reads++;
  end

  // MAC CLOCK EDGES
  // The change must show in the MAC clock, or the run compares two equal
  // engines.
  int unsigned original_mac_edges = 0;
  int unsigned changed_mac_edges = 0;

  always @(posedge original.mac_clk)
    original_mac_edges++;

  always @(posedge changed.mac_clk)
    changed_mac_edges++;

  // BACKGROUND INPUTS
  // The result read ports and releases change every cycle, so every entry of
  // the result store is read all through the run.
  always @(negedge clk) begin
    background_state = xorshift(background_state);
    lower_notch = background_state[4:0];
    upper_notch = background_state[9:5];
    result_parity = background_state[10];
    release_valid = background_state[14:11] == 4'd0;
    release_notch = background_state[19:15];
  end

  // STIMULUS TASKS
  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2 + draw(4)) @(negedge clk);
    rst_n = 1'b1;
    resets++;
  endtask

  task automatic idle_taps();
    tap_valid = 1'b0;
    tap_index = 11'(draw_word());
    tap_frame_start = draw(2) == 0;
    tap_data = draw_word();
  endtask

  task automatic table_access(input logic write, input logic [9:0] address, input logic [31:0] data);
    @(negedge clk);
    idle_taps();
    coef_table_valid = 1'b1;
    coef_table_write = write;
    coef_table_addr = address;
    coef_table_wdata = data;
    @(negedge clk);
    idle_taps();
    coef_table_valid = 1'b0;
    coef_table_write = draw(2) == 0;
    coef_table_addr = 10'(draw_word());
    coef_table_wdata = draw_word();
    repeat (draw(6)) begin
      @(negedge clk);
      idle_taps();
    end
  endtask

  // Notches are sorted and apart by the spacing rule, except that about one in
  // twenty breaks the spacing on purpose to make an overrun.
  task automatic new_notch_list();
    int unsigned count;
    int unsigned lower;
    int unsigned upper;
    int unsigned previous;
    int unsigned width;

    notch_lower = {12{draw_word()}};
    notch_upper = {12{draw_word()}};
    count = draw(33);
    lower = 8 + draw(64);
    previous = 0;
    for (int k = 0; k < 32; k++) begin
      if (k == count) begin
        break;
      end
      width = 1 + ((draw(4) == 0) ? draw(200) : draw(24));
      upper = lower + width;
      if (k > 0 && draw(20) != 0 && upper < previous + SPACING) begin
        upper = previous + SPACING;
      end
      if (upper > 4087) begin
        count = k;
        break;
      end
      notch_lower[12 * k +: 12] = 12'(lower);
      notch_upper[12 * k +: 12] = 12'(upper);
      previous = upper;
      lower = upper + 1 + draw(40);
    end
    notch_count = (count == 32 && draw(4) == 0) ? 6'(33 + draw(31)) : 6'(count);
  endtask

  // Symbols are 2,048 beats each, with random stalls, and one frame in twenty
  // is cut by a reset.
  task automatic stream_frame(input int unsigned symbol_count);
    int unsigned stall_percent;
    int unsigned reset_beat;
    int unsigned beat;

    stall_percent = (draw(3) == 0) ? 0 : draw(60);
    reset_beat = (draw(20) == 0) ? draw(symbol_count * 2048) : 32'hffff_ffff;
    for (int unsigned symbol = 0; symbol < symbol_count; symbol++) begin
      beat = 0;
      while (beat < 2048) begin
        @(negedge clk);
        if (symbol * 2048 + beat == reset_beat) begin
          idle_taps();
          pulse_reset();
          return;
        end
        if (draw(100) < stall_percent) begin
          idle_taps();
          if (draw(500) == 0) begin
            repeat (draw(100)) @(negedge clk);
          end
        end else begin
          tap_valid = 1'b1;
          tap_index = 11'(beat);
          tap_frame_start = (symbol == 0) && (beat == 0);
          tap_data = (draw(8) == 0) ? 32'h0 : draw_word();
          beat++;
        end
      end
      symbols++;
    end
    @(negedge clk);
    idle_taps();
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("frames=%d", frames))
      frames = 60;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus_state = seed * 32'h9e37_79b9 + 32'd1;
    background_state = ~stimulus_state;
    $display("lockstep: MAC_UNITS %0d, %0d frames, seed %0d", MAC_UNITS, frames, seed);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int address = 0; address < 1024; address++) begin
      table_access(1'b1, 10'(address), draw_coefficient());
    end

    for (int unsigned frame = 0; frame < frames; frame++) begin
      // Configuration reaches the engine only while it is idle.
      while (!original_idle) begin
        @(negedge clk);
        idle_taps();
      end
      repeat (draw(24)) begin
        table_access(draw(2) == 0, 10'(draw_word()), draw_coefficient());
      end
      new_notch_list();
      if (draw(10) == 0) begin
        pulse_reset();
      end
      stream_frame(1 + draw(4));
      repeat (20 + draw(80)) begin
        @(negedge clk);
        idle_taps();
      end
    end

    repeat (10) @(negedge clk);
    $display("lockstep: %0d cycles, %0d symbols, %0d results, %0d overrun notches, %0d table reads, %0d resets, %0d differences",
             cycles, symbols, results, overruns, table_reads, resets, differences);
    $display("lockstep: MAC clock edges %0d in the original engine and %0d in the changed one",
             original_mac_edges, changed_mac_edges);
    if (differences != 0) begin
      $display("LOCKSTEP FAIL: %0d differences", differences);
    end else if (results == 0 || overruns == 0 || table_reads == 0) begin
      $display("LOCKSTEP FAIL: the stimulus made no results, overruns or table reads");
    end else if (original_mac_edges == changed_mac_edges) begin
      $display("LOCKSTEP FAIL: both engines have the same MAC clock edges, so the change is not in effect");
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  end

endmodule
