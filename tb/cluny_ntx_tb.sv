`timescale 1ns / 1ps

module cluny_ntx_tb;

  // RING PROTOCOL
  localparam logic [3:0] NODE = 4'd10;
  localparam logic [3:0] CMD_READ = 4'd1;
  localparam logic [3:0] CMD_WRITE = 4'd2;
  localparam logic [3:0] ST_OK = 4'd1;
  localparam logic [3:0] ST_BUSY = 4'd2;
  localparam logic [3:0] ST_TIMEOUT = 4'd3;
  localparam logic [3:0] ST_REFUSED = 4'd4;
  localparam logic [3:0] ST_RESET = 4'd5;
  localparam logic [3:0] ST_BAD_ADDRESS = 4'd6;
  localparam logic [3:0] ST_BAD_COMMAND = 4'd7;
  localparam logic [3:0] ST_LOST = 4'd15;       // no answer came back, not a ring code
  localparam int RING_LATENCY = 16;
  localparam int RING_SPACING = 16;
  localparam int RING_LOG = 1024;

  // REGISTER MAP
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_DEPTH = 16'h0002;
  localparam logic [15:0] REG_ROLLOFF = 16'h0003;
  localparam logic [15:0] REG_RAMP_STEP = 16'h0004;
  localparam logic [15:0] REG_NOTCH_COUNT = 16'h0005;
  localparam logic [15:0] REG_INFO = 16'h0006;
  localparam logic [15:0] REG_GAIN = 16'h0008;
  localparam logic [15:0] REG_NOTCH = 16'h0020;
  localparam logic [15:0] REG_MASK = 16'h1000;
  localparam logic [15:0] REG_COEF = 16'h2000;
  localparam logic [31:0] STATUS_FLAGS = 32'h0000_001e;

  // CASE LIMITS
  localparam int MAX_BEATS = 32768;
  localparam int MAX_WRITES = 4096;
  localparam int SYMBOL_BEATS = 2048;
  localparam real RESET_NS = 400.0;             // 8 clk_ring cycles

  // DESIGN PORTS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b1;
  logic map_valid = 1'b0;
  logic map_first = 1'b0;
  logic map_last = 1'b0;
  logic [27:0] map_data = '0;
  logic map_ready;
  logic ifft_carrier_valid;
  logic ifft_carrier_first;
  logic ifft_carrier_last;
  logic [47:0] ifft_carrier_data;
  logic ifft_carrier_ready = 1'b1;
  logic ifft_sample_valid = 1'b0;
  logic ifft_sample_first = 1'b0;
  logic ifft_sample_final = 1'b0;
  logic [11:0] ifft_sample_guard = '0;
  logic [63:0] ifft_sample_data = '0;
  logic ifft_sample_ready;
  logic afe_valid;
  logic afe_last;
  logic [47:0] afe_data;
  logic afe_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_first;
  logic [15:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cluny_ntx dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .map_valid(map_valid),
    .map_first(map_first),
    .map_last(map_last),
    .map_data(map_data),
    .map_ready(map_ready),
    .ifft_carrier_valid(ifft_carrier_valid),
    .ifft_carrier_first(ifft_carrier_first),
    .ifft_carrier_last(ifft_carrier_last),
    .ifft_carrier_data(ifft_carrier_data),
    .ifft_carrier_ready(ifft_carrier_ready),
    .ifft_sample_valid(ifft_sample_valid),
    .ifft_sample_first(ifft_sample_first),
    .ifft_sample_final(ifft_sample_final),
    .ifft_sample_guard(ifft_sample_guard),
    .ifft_sample_data(ifft_sample_data),
    .ifft_sample_ready(ifft_sample_ready),
    .afe_valid(afe_valid),
    .afe_last(afe_last),
    .afe_data(afe_data),
    .afe_ready(afe_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  int unsigned seed = 1;
  real core_period = 12.5;
  real ring_phase = 3.0;
  int error_count = 0;
  int mac_units = 0;
  int unsigned main_random = 1;

  function automatic int unsigned xorshift(input int unsigned value);
    int unsigned x;
    x = (value == 0) ? 32'h1234_5678 : value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    main_random = xorshift(main_random);
    return (limit == 0) ? 0 : main_random % limit;
  endfunction

  // Stall lengths are mostly single cycles, with some bursts.
  function automatic int stall_length(input int unsigned value);
    int unsigned pick;
    pick = (value >> 8) % 100;
    if (pick < 70)
      return 1;
    if (pick < 95)
      return 2 + (value >> 16) % 7;
    return 9 + (value >> 16) % 32;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 60)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    else if (error_count == 61)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks", error_count);
    $finish;
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // CASE DATA
  string case_name = "";
  logic [32:0] meta [0:15];
  logic [48:0] config_word [0:MAX_WRITES-1];
  logic [31:0] map_beat [0:MAX_BEATS-1];
  logic [51:0] carrier_beat [0:MAX_BEATS-1];
  logic [79:0] sample_beat [0:MAX_BEATS-1];
  logic [51:0] afe_beat [0:MAX_BEATS-1];
  int sample_frame [0:MAX_BEATS-1];
  int afe_source [0:MAX_BEATS-1];
  int config_count = 0;
  int map_count = 0;
  int carrier_count = 0;
  int sample_count = 0;
  int afe_count = 0;
  int case_depth = 0;
  int case_rolloff = 0;
  logic [31:0] case_flags = '0;
  int case_frames = 0;
  bit case_no_backpressure = 0;

  // TRAFFIC CONTROL
  int case_id = 0;
  int stopped_case_id = -1;                     // a finished case: the agents stay idle
  bit traffic_failed = 0;
  int stall_percent = 0;
  int sample_hold_frame = 1 << 30;
  int core_cycle = 0;
  int traffic_start_cycle = 0;

  // CORE RESET CHECKS
  bit core_reset_applied = 0;
  bit ring_reset_applied = 0;
  bit enable_off = 1;                           // CTRL.enable is 0
  bit enable_frame_pending = 0;                 // the frame in progress when enable was cleared has not ended
  int enable_quiet_cycle = 0;                   // from here on map_ready must stay low
  int enable_accepts = 0;
  int enable_errors = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n && core_reset_applied) begin
      if (map_ready !== 1'b0)
        fail("map_ready is not low while rst_core_n is asserted");
      if (ifft_sample_ready !== 1'b0)
        fail("ifft_sample_ready is not low while rst_core_n is asserted");
      if (ifft_carrier_valid !== 1'b0)
        fail("ifft_carrier_valid is not low while rst_core_n is asserted");
      if (afe_valid !== 1'b0)
        fail("afe_valid is not low while rst_core_n is asserted");
    end else if (core_reset_applied) begin
      if (enable_off && !enable_frame_pending && core_cycle > enable_quiet_cycle && map_ready === 1'b1) begin
        enable_errors++;
        if (enable_errors <= 4)
          fail("map_ready is high while CTRL.enable is 0 between frames");
      end
      if ($isunknown({map_ready, ifft_sample_ready, ifft_carrier_valid, afe_valid}))
        fail("a core valid or ready output is unknown after reset");
      if (ifft_carrier_valid === 1'b1 && $isunknown({ifft_carrier_first, ifft_carrier_last, ifft_carrier_data}))
        fail("an IFFT carrier beat holds unknown bits");
      if (afe_valid === 1'b1 && $isunknown({afe_last, afe_data}))
        fail("an AFE beat holds unknown bits");
    end
  end

  // MAPPER ACCEPTANCE LIMITS
  // One beat can be taken after map_last or an early map_first before
  // map_ready falls. The beat after it waits for the pad and drain beats,
  // which the block makes at most one a cycle, and map_ready stays low
  // from the second cycle until then.
  localparam int MAX_FRAMES = 64;
  int map_hold_beats [0:MAX_BEATS-1];           // pad and drain beats that taking this beat starts
  int frame_last_index [0:MAX_FRAMES-1];        // mapper beat with each frame's map_last
  int map_hold_waiting = -1;
  int map_hold_release = 0;
  int map_hold_start = 0;
  int map_low_from = 0;                         // map_ready is low at the edges from here
  int map_low_until = -1;                       // to here
  int map_low_errors = 0;
  bit map_frame_open = 0;

  // MAPPER END
  int map_case = 0;
  bit map_halted = 1;
  int map_index = 0;
  int map_first_index = 0;                      // beats before it were taken in an earlier case
  int map_stall = 0;
  bit map_paused = 0;                           // no new beat is offered
  int unsigned map_random = 11;
  int map_last_cycle = 0;
  int map_accept_cycle [0:MAX_BEATS-1];

  always @(posedge clk_core) begin
    int next;
    bit stall;
    if (map_case != case_id) begin
      map_case = case_id;
      map_halted = 0;
      map_index = map_first_index;
      map_stall = 0;
      map_hold_waiting = -1;
      map_low_until = -1;
      map_valid <= 1'b0;
    end else if (!rst_core_n) begin
      map_halted = 1;
      map_low_until = -1;
      map_valid <= 1'b0;
    end else if (map_halted || case_id == stopped_case_id) begin
      map_valid <= 1'b0;
    end else begin
      next = map_index;
      if (core_cycle >= map_low_from && core_cycle <= map_low_until && map_ready !== 1'b0) begin
        map_low_errors++;
        if (map_low_errors <= 4)
          fail($sformatf("case %s map_ready is high %0d cycles after mapper beat %0d, during its %0d pad and drain beats",
                         case_name, core_cycle - map_accept_cycle[map_hold_start], map_hold_start,
                         map_hold_beats[map_hold_start]));
      end
      if (map_valid && map_ready === 1'b1) begin
        map_accept_cycle[map_index] = core_cycle;
        map_last_cycle = core_cycle;
        check_map_acceptance(map_index);
        next = map_index + 1;

        // A gap after a beat that starts a pad or drain leaves the port with
        // room, so map_ready must fall on its own.
        if (map_hold_beats[map_index] > 0 && stall_percent > 0)
          map_stall = 3;
      end
      map_index = next;
      stall = 0;
      map_random = xorshift(map_random);
      if (map_stall > 0) begin
        map_stall--;
        stall = 1;
      end else if (map_random % 100 < stall_percent) begin
        map_stall = stall_length(map_random) - 1;
        stall = 1;
      end
      if (map_valid && map_ready !== 1'b1) begin
      end else if (next < map_count && !stall && !map_paused) begin
        map_valid <= 1'b1;
        map_first <= map_beat[next][28];
        map_last <= map_beat[next][29];
        map_data <= map_beat[next][27:0];
      end else begin
        map_valid <= 1'b0;
        map_first <= (stall_percent > 0) ? map_random[3] : 1'b0;
        map_last <= (stall_percent > 0) ? map_random[7] : 1'b0;
        map_data <= (stall_percent > 0) ? map_random[31:4] : '0;
      end
    end
  end

  function automatic void check_map_acceptance(input int index);
    if (index == map_hold_waiting && core_cycle < map_hold_release)
      fail($sformatf("case %s mapper beat %0d taken %0d cycles after beat %0d, which starts %0d pad and drain beats",
                     case_name, index, core_cycle - map_accept_cycle[map_hold_start], map_hold_start,
                     map_hold_beats[map_hold_start]));
    if (map_hold_beats[index] > 0) begin
      map_hold_waiting = index + 2;
      map_hold_release = core_cycle + map_hold_beats[index];
      map_hold_start = index;
      map_low_from = core_cycle + 2;
      map_low_until = core_cycle + map_hold_beats[index] - 1;
    end

    if (enable_off && !enable_frame_pending) begin
      enable_accepts++;
      if (enable_accepts > 1)
        fail($sformatf("case %s mapper beat %0d taken while CTRL.enable is 0 after the frame boundary", case_name,
                       index));
    end
    if (map_beat[index][29]) begin
      map_frame_open = 0;
      if (enable_off && enable_frame_pending) begin
        enable_frame_pending = 0;
        enable_quiet_cycle = core_cycle + 3;
      end
    end else begin
      map_frame_open = 1;
    end
  endfunction

  function automatic void note_enable_cleared();
    enable_off = 1;
    enable_frame_pending = map_frame_open;
    enable_quiet_cycle = core_cycle;
    enable_accepts = 0;
  endfunction

  // IFFT MODEL, CARRIER SIDE
  int carrier_case = 0;
  bit carrier_halted = 1;
  int carrier_index = 0;
  int carrier_frames = 0;
  int carrier_stall = 0;
  int unsigned carrier_random = 23;
  int carrier_last_cycle = 0;
  int carrier_errors = 0;
  int carrier_accept_cycle [0:MAX_BEATS-1];
  int carrier_held_cycles = 0;
  int carrier_single_drops = 0;
  logic [1:0] carrier_ready_history = '0;
  int carrier_hold_index = MAX_BEATS;           // the beat with this index and later ones wait for ready

  always @(posedge clk_core) begin
    logic [49:0] expected;
    logic [49:0] taken;
    if (carrier_case != case_id) begin
      carrier_case = case_id;
      carrier_halted = 0;
      carrier_index = 0;
      carrier_frames <= 0;
      carrier_stall = 0;
      carrier_errors = 0;
      carrier_held_cycles = 0;
      carrier_single_drops = 0;
      ifft_carrier_ready <= 1'b1;
    end else if (!rst_core_n) begin
      carrier_halted = 1;
      ifft_carrier_ready <= 1'b1;
    end else begin
      if (ifft_carrier_valid === 1'b1 && ifft_carrier_ready) begin
        if (carrier_halted || case_id == stopped_case_id || carrier_index >= carrier_count) begin
          carrier_errors++;
          if (carrier_errors <= 12)
            fail($sformatf("unexpected IFFT carrier beat %0d in case %s (data %h)", carrier_index, case_name,
                           ifft_carrier_data));
        end else begin
          expected = carrier_beat[carrier_index][49:0];
          taken = {ifft_carrier_last, ifft_carrier_first, ifft_carrier_data};
          if (taken !== expected) begin
            carrier_errors++;
            if (carrier_errors <= 12)
              fail($sformatf("case %s carrier beat %0d (symbol beat %0d): last,first,data %b,%b,%h expected %b,%b,%h",
                             case_name, carrier_index, carrier_index % SYMBOL_BEATS, taken[49], taken[48],
                             taken[47:0], expected[49], expected[48], expected[47:0]));
          end
          carrier_accept_cycle[carrier_index] = core_cycle;
          carrier_last_cycle = core_cycle;
          if (expected[49])
            carrier_frames <= carrier_frames + 1;
        end
        carrier_index++;
      end
      if (ifft_carrier_valid === 1'b1 && !ifft_carrier_ready)
        carrier_held_cycles++;
      if (ifft_carrier_valid === 1'b1 && ifft_carrier_ready && carrier_ready_history == 2'b10)
        carrier_single_drops++;
      carrier_ready_history = {carrier_ready_history[0], ifft_carrier_ready};
      carrier_random = xorshift(carrier_random);
      if (carrier_stall > 0) begin
        carrier_stall--;
        ifft_carrier_ready <= 1'b0;
      end else if (!carrier_halted && carrier_random % 100 < stall_percent) begin
        carrier_stall = stall_length(carrier_random) - 1;
        ifft_carrier_ready <= 1'b0;
      end else begin
        ifft_carrier_ready <= 1'b1;
      end
      if (carrier_index >= carrier_hold_index)
        ifft_carrier_ready <= 1'b0;
    end
  end

  // IFFT MODEL, SAMPLE SIDE
  int sample_case = 0;
  bit sample_halted = 1;
  int sample_index = 0;
  int sample_stall = 0;
  int unsigned sample_random = 37;
  int sample_last_cycle = 0;
  int sample_accept_cycle [0:MAX_BEATS-1];

  always @(posedge clk_core) begin
    int next;
    bit stall;
    if (sample_case != case_id) begin
      sample_case = case_id;
      sample_halted = 0;
      sample_index = 0;
      sample_stall = 0;
      ifft_sample_valid <= 1'b0;
    end else if (!rst_core_n) begin
      sample_halted = 1;
      ifft_sample_valid <= 1'b0;
    end else if (sample_halted || case_id == stopped_case_id) begin
      ifft_sample_valid <= 1'b0;
    end else begin
      next = sample_index;
      if (ifft_sample_valid && ifft_sample_ready === 1'b1) begin
        sample_accept_cycle[sample_index] = core_cycle;
        sample_last_cycle = core_cycle;
        next = sample_index + 1;
      end
      sample_index = next;
      stall = 0;
      sample_random = xorshift(sample_random);
      if (sample_stall > 0) begin
        sample_stall--;
        stall = 1;
      end else if (sample_random % 100 < stall_percent) begin
        sample_stall = stall_length(sample_random) - 1;
        stall = 1;
      end
      if (ifft_sample_valid && ifft_sample_ready !== 1'b1) begin
      end else if (next < sample_count && !stall && sample_frame[next] < carrier_frames
                   && sample_frame[next] < sample_hold_frame) begin
        ifft_sample_valid <= 1'b1;
        ifft_sample_data <= sample_beat[next][63:0];
        ifft_sample_guard <= sample_beat[next][75:64];
        ifft_sample_first <= sample_beat[next][76];
        ifft_sample_final <= sample_beat[next][77];
      end else begin
        ifft_sample_valid <= 1'b0;
        ifft_sample_data <= (stall_percent > 0) ? {sample_random, ~sample_random} : '0;
        ifft_sample_guard <= (stall_percent > 0) ? sample_random[11:0] : '0;
        ifft_sample_first <= (stall_percent > 0) ? sample_random[12] : 1'b0;
        ifft_sample_final <= (stall_percent > 0) ? sample_random[13] : 1'b0;
      end
    end
  end

  // AFE END
  int afe_case = 0;
  bit afe_halted = 1;
  int afe_index = 0;
  int afe_stall = 0;
  int unsigned afe_random = 53;
  int afe_last_cycle = 0;
  int afe_errors = 0;
  int afe_latency_max = 0;
  int afe_held_cycles = 0;
  int afe_single_drops = 0;
  logic [1:0] afe_ready_history = '0;

  always @(posedge clk_core) begin
    logic [48:0] expected;
    logic [48:0] taken;
    int source;
    if (afe_case != case_id) begin
      afe_case = case_id;
      afe_halted = 0;
      afe_index = 0;
      afe_stall = 0;
      afe_errors = 0;
      afe_latency_max = 0;
      afe_held_cycles = 0;
      afe_single_drops = 0;
      afe_ready <= 1'b1;
    end else if (!rst_core_n) begin
      afe_halted = 1;
      afe_ready <= 1'b1;
    end else begin
      if (afe_valid === 1'b1 && afe_ready) begin
        if (afe_halted || case_id == stopped_case_id || afe_index >= afe_count) begin
          afe_errors++;
          if (afe_errors <= 12)
            fail($sformatf("unexpected AFE beat %0d in case %s (data %h)", afe_index, case_name, afe_data));
        end else begin
          expected = afe_beat[afe_index][48:0];
          taken = {afe_last, afe_data};
          if (taken !== expected) begin
            afe_errors++;
            if (afe_errors <= 12)
              fail($sformatf("case %s AFE beat %0d (from IFFT beat %0d): last,data %b,%h expected %b,%h",
                             case_name, afe_index, afe_source[afe_index], taken[48], taken[47:0], expected[48],
                             expected[47:0]));
          end
          source = afe_source[afe_index];
          if (source >= sample_index)
            fail($sformatf("case %s AFE beat %0d left before IFFT beat %0d was taken", case_name, afe_index,
                           source));
          else if (core_cycle - sample_accept_cycle[source] > afe_latency_max)
            afe_latency_max = core_cycle - sample_accept_cycle[source];
          afe_last_cycle = core_cycle;
        end
        afe_index++;
      end
      if (afe_valid === 1'b1 && !afe_ready)
        afe_held_cycles++;
      if (afe_valid === 1'b1 && afe_ready && afe_ready_history == 2'b10)
        afe_single_drops++;
      afe_ready_history = {afe_ready_history[0], afe_ready};
      afe_random = xorshift(afe_random);
      if (afe_stall > 0) begin
        afe_stall--;
        afe_ready <= 1'b0;
      end else if (!afe_halted && afe_random % 100 < stall_percent) begin
        afe_stall = stall_length(afe_random) - 1;
        afe_ready <= 1'b0;
      end else begin
        afe_ready <= 1'b1;
      end
    end
  end

  // RING MONITOR
  // Every flit is logged by the clk_ring edge that samples it. A flit that
  // enters at edge j must leave at edge j + 16, unchanged except for the
  // answer fields of a complete request to this node.
  int ring_cycle = 0;
  logic ring_in_log_valid [0:RING_LOG-1];
  logic ring_in_log_first [0:RING_LOG-1];
  logic [15:0] ring_in_log_data [0:RING_LOG-1];
  int ring_in_log_position [0:RING_LOG-1];
  logic ring_out_log_valid [0:RING_LOG-1];
  logic ring_out_log_first [0:RING_LOG-1];
  logic [15:0] ring_out_log_data [0:RING_LOG-1];
  logic ring_reset_log [0:RING_LOG-1];
  int ring_forward_errors = 0;

  function automatic int ring_slot(input int cycle);
    return ((cycle % RING_LOG) + RING_LOG) % RING_LOG;
  endfunction

  function automatic void ring_forward_error(input string message);
    ring_forward_errors++;
    if (ring_forward_errors <= 12)
      fail(message);
  endfunction

  always @(posedge clk_ring) begin
    int k;
    int j;
    int position;
    int header;
    int previous;
    bit disturbed;
    bit addressed;
    logic [15:0] flit_in;
    logic [15:0] flit_out;
    k = ring_cycle;
    ring_in_log_valid[ring_slot(k)] = ring_in_valid;
    ring_in_log_first[ring_slot(k)] = ring_in_first;
    ring_in_log_data[ring_slot(k)] = ring_in_data;
    ring_out_log_valid[ring_slot(k)] = (ring_out_valid === 1'b1);
    ring_out_log_first[ring_slot(k)] = ring_out_first;
    ring_out_log_data[ring_slot(k)] = ring_out_data;
    ring_reset_log[ring_slot(k)] = !rst_ring_n;

    previous = ring_in_log_position[ring_slot(k - 1)];
    if (!ring_in_valid)
      position = -2;
    else if (ring_in_first)
      position = 0;
    else if (k > 0 && previous >= 0 && previous < 3)
      position = previous + 1;
    else
      position = -1;
    ring_in_log_position[ring_slot(k)] = position;

    if (!rst_ring_n && ring_reset_applied && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low while rst_ring_n is asserted");
    if (rst_ring_n && ring_reset_applied && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown after reset");
    if (ring_out_valid === 1'b1 && $isunknown({ring_out_first, ring_out_data}))
      fail("a ring output flit holds unknown bits");

    if (k >= RING_LATENCY + 4 && ring_reset_applied) begin
      j = k - RING_LATENCY;
      disturbed = 0;
      for (int c = j - 3; c <= k; c++)
        if (ring_reset_log[ring_slot(c)])
          disturbed = 1;
      flit_in = ring_in_log_data[ring_slot(j)];
      flit_out = ring_out_log_data[ring_slot(k)];
      position = ring_in_log_position[ring_slot(j)];
      if (ring_in_log_valid[ring_slot(j)] && ring_reset_log[ring_slot(j)] && ring_out_log_valid[ring_slot(k)]) begin
        ring_forward_error($sformatf("ring flit %h that arrived during rst_ring_n left at edge %0d", flit_in, k));
      end else if (!ring_out_log_valid[ring_slot(k)]) begin
        if (ring_in_log_valid[ring_slot(j)] && !disturbed)
          ring_forward_error($sformatf("ring flit %h entering at edge %0d did not leave 16 cycles later", flit_in, j));
      end else if (!ring_in_log_valid[ring_slot(j)]) begin
        ring_forward_error($sformatf("ring flit %h left at edge %0d with no flit 16 cycles before", flit_out, k));
      end else if (ring_out_log_first[ring_slot(k)] != ring_in_log_first[ring_slot(j)]) begin
        ring_forward_error($sformatf("ring flit %h left at edge %0d with first %b, entered with %b", flit_out, k,
                                     ring_out_log_first[ring_slot(k)], ring_in_log_first[ring_slot(j)]));
      end else begin
        addressed = 0;
        header = j - position;
        if (position >= 0 && ring_in_log_position[ring_slot(header + 3)] == 3 && header + 3 <= k) begin
          addressed = ring_in_log_data[ring_slot(header)][15:12] == NODE
                      && ring_in_log_data[ring_slot(header)][7:4] == 4'd0;
        end
        if (!addressed) begin
          if (flit_out != flit_in)
            ring_forward_error($sformatf("ring flit %h (packet position %0d) left changed as %h at edge %0d",
                                         flit_in, position, flit_out, k));
        end else if (position == 0) begin
          if (flit_out[15:8] != flit_in[15:8] || flit_out[3:0] != flit_in[3:0] || flit_out[7:4] == 4'd0)
            ring_forward_error($sformatf("answered header %h left as %h at edge %0d", flit_in, flit_out, k));
        end else if (position == 1) begin
          if (flit_out != flit_in)
            ring_forward_error($sformatf("address flit %h left changed as %h at edge %0d", flit_in, flit_out, k));
        end else begin
          if (!(ring_in_log_data[ring_slot(header)][11:8] == CMD_READ
                && ring_out_log_data[ring_slot(header + RING_LATENCY)][7:4] == ST_OK
                && ring_out_log_valid[ring_slot(header + RING_LATENCY)])
              && flit_out != flit_in)
            ring_forward_error($sformatf("data flit %h of a request not read successfully left as %h at edge %0d",
                                         flit_in, flit_out, k));
        end
      end
    end
    ring_cycle <= k + 1;
  end

  function automatic string status_name(input logic [3:0] status);
    case (status)
      4'd0: return "NONE";
      ST_OK: return "OK";
      ST_BUSY: return "BUSY";
      ST_TIMEOUT: return "TIMEOUT";
      ST_REFUSED: return "REFUSED";
      ST_RESET: return "RESET";
      ST_BAD_ADDRESS: return "BAD_ADDRESS";
      ST_BAD_COMMAND: return "BAD_COMMAND";
      ST_LOST: return "no answer";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // RING MASTER
  // One process drives ring_in and performs single accesses for every caller,
  // which keeps the simulator's generated code small. Flits change 1 ns after
  // a clk_ring edge, because an input written by a process that wakes on the
  // edge itself can reach the design's flops at that same edge.
  localparam int JOB_FLITS = 0;
  localparam int JOB_ACCESS = 1;
  int unsigned ring_tag = 0;
  int ring_last_start = -100;
  int job_kind = JOB_FLITS;
  logic [16:0] job_flits [$];
  int job_at = 0;
  logic [3:0] job_command = '0;
  logic [15:0] job_address = '0;
  logic [31:0] job_data = '0;
  int job_requested = 0;
  int job_finished = 0;
  int job_driven = 0;
  int job_start = 0;
  real job_drive_time = 0.0;
  logic [3:0] job_status = '0;
  logic [31:0] job_read_data = '0;
  bit job_check_status = 0;
  logic [3:0] job_expected_status = '0;
  bit job_check_data = 0;
  logic [31:0] job_expected_data = '0;
  string job_what = "";

  function automatic logic [15:0] request_header(input logic [3:0] node, input logic [3:0] command,
                                                 input logic [3:0] status);
    ring_tag++;
    return {node, command, status, ring_tag[3:0]};
  endfunction

  function automatic void packet_flits(input logic [15:0] header, input logic [15:0] address,
                                       input logic [31:0] data, ref logic [16:0] flits [$]);
    flits.push_back({1'b1, header});
    flits.push_back({1'b0, address});
    flits.push_back({1'b0, data[31:16]});
    flits.push_back({1'b0, data[15:0]});
  endfunction

  task automatic ring_wait_edges(input int count);
    repeat (count)
      @(posedge clk_ring);
  endtask

  // Answer of the packet whose header entered at edge start.
  task automatic ring_answer(input int start, input logic [15:0] header, output logic [3:0] status,
                             output logic [31:0] data);
    int slot;
    while (ring_cycle < start + RING_LATENCY + 4)
      @(posedge clk_ring);
    slot = ring_slot(start + RING_LATENCY);
    if (!ring_out_log_valid[slot] || !ring_out_log_first[slot] || ring_out_log_data[slot][15:8] != header[15:8]
        || ring_out_log_data[slot][3:0] != header[3:0]) begin
      status = ST_LOST;
      data = '0;
    end else begin
      status = ring_out_log_data[slot][7:4];
      data = {ring_out_log_data[ring_slot(start + RING_LATENCY + 2)],
              ring_out_log_data[ring_slot(start + RING_LATENCY + 3)]};
    end
  endtask

  initial begin
    logic [16:0] flits [$];
    logic [15:0] header;
    int at;
    forever begin
      wait (job_requested != job_finished);
      flits.delete();
      if (job_kind == JOB_ACCESS) begin
        header = request_header(NODE, job_command, 4'd0);
        if (job_command == CMD_READ)
          job_data = random_below(32'hffff_ffff);
        packet_flits(header, job_address, job_data, flits);
        at = ring_last_start + RING_SPACING;
      end else begin
        flits = job_flits;
        at = job_at;
      end

      if (job_kind == JOB_ACCESS && job_command == CMD_WRITE && job_address == REG_CTRL && job_data[0])
        enable_off = 0;

      // A negative start edge means drive now, between edges
      if (at >= 0) begin
        do
          @(posedge clk_ring);
        while (ring_cycle < at - 1);
        #(1.0);
      end
      job_drive_time = $realtime;
      job_driven = job_requested;
      foreach (flits[i]) begin
        ring_in_valid = 1'b1;
        ring_in_first = flits[i][16];
        ring_in_data = flits[i][15:0];
        @(posedge clk_ring);
        if (i == 0)
          job_start = ring_cycle;
        #(1.0);
      end
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = 16'(random_below(65536));

      if (job_kind == JOB_ACCESS) begin
        ring_last_start = job_start;
        ring_answer(job_start, header, job_status, job_read_data);
        if (job_command == CMD_WRITE && job_address == REG_CTRL && !job_data[0] && job_status == ST_OK)
          note_enable_cleared();
        if (job_check_status && job_status != job_expected_status)
          fail($sformatf("%s: %s %h answered %s, expected %s", job_what,
                         (job_command == CMD_READ) ? "read of" : "write to", job_address, status_name(job_status),
                         status_name(job_expected_status)));
        else if (job_check_data && job_read_data !== job_expected_data)
          fail($sformatf("%s: register %h reads %h, expected %h", job_what, job_address, job_read_data,
                         job_expected_data));
      end
      job_finished = job_requested;
    end
  end

  // Sends flits so that the first is sampled at edge `at`, or at the next
  // edge if that has passed. With at < 0 they are driven at once.
  task automatic ring_send_at(input int at, input logic [16:0] flits [$], output int start);
    job_kind = JOB_FLITS;
    job_flits = flits;
    job_at = at;
    job_requested++;
    wait (job_finished == job_requested);
    start = job_start;
  endtask

  task automatic ring_job(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                          input bit check_status, input logic [3:0] expected_status, input bit check_data,
                          input logic [31:0] expected_data, input string what, output logic [3:0] status,
                          output logic [31:0] read_data);
    job_kind = JOB_ACCESS;
    job_command = command;
    job_address = address;
    job_data = data;
    job_check_status = check_status;
    job_expected_status = expected_status;
    job_check_data = check_data;
    job_expected_data = expected_data;
    job_what = what;
    job_requested++;
    wait (job_finished == job_requested);
    status = job_status;
    read_data = job_read_data;
  endtask

  task automatic ring_access(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                             output logic [3:0] status, output logic [31:0] read_data);
    ring_job(command, address, data, 0, '0, 0, '0, "", status, read_data);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] expected = ST_OK);
    logic [3:0] status;
    logic [31:0] answer;
    ring_job(CMD_WRITE, address, data, 1, expected, 0, '0, "register write", status, answer);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input logic [3:0] expected = ST_OK);
    logic [3:0] status;
    ring_job(CMD_READ, address, '0, 1, expected, 0, '0, "register read", status, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [3:0] status;
    logic [31:0] value;
    ring_job(CMD_READ, address, '0, 1, ST_OK, 1, expected, what, status, value);
  endtask

  // Writes or reads a list of registers with requests 16 ring cycles apart,
  // checking each answer two requests later.
  task automatic ring_stream(input logic [3:0] command, input logic [47:0] words [$], input bit check_data,
                             input string what);
    int starts [$];
    logic [15:0] headers [$];
    int checked;
    logic [16:0] flits [$];
    logic [15:0] header;
    logic [3:0] status;
    logic [31:0] data;
    int start;
    checked = 0;
    for (int i = 0; i <= words.size(); i++) begin
      if (i < words.size()) begin
        flits.delete();
        header = request_header(NODE, command, 4'd0);
        packet_flits(header, words[i][47:32], words[i][31:0], flits);
        if (command == CMD_WRITE && words[i][47:32] == REG_CTRL && words[i][0])
          enable_off = 0;
        ring_send_at(ring_last_start + RING_SPACING, flits, start);
        ring_last_start = start;
        starts.push_back(start);
        headers.push_back(header);
      end
      while (checked < starts.size() && (checked < i - 1 || i == words.size())) begin
        ring_answer(starts[checked], headers[checked], status, data);
        if (status != ST_OK)
          fail($sformatf("%s: %s of %h answered %s", what, (command == CMD_READ) ? "read" : "write",
                         words[checked][47:32], status_name(status)));
        else if (check_data && data !== words[checked][31:0])
          fail($sformatf("%s: %h reads %h, expected %h", what, words[checked][47:32], data, words[checked][31:0]));
        else if (command == CMD_WRITE && words[checked][47:32] == REG_CTRL && !words[checked][0])
          note_enable_cleared();
        checked++;
      end
    end
  endtask

  // CASE FILES
  // Every word format leaves its top bits zero, so a word with them set was
  // not in the file. A missing file leaves the whole array unchanged.
  function automatic bit read_meta(input string name);
    foreach (meta[i])
      meta[i] = {1'b1, 32'h0};
    $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
    return !meta[0][32];
  endfunction

  task automatic load_case(input string base);
    string folder;
    int frame;
    int index;
    int guard;
    int length;
    int sent;
    int outputs;
    // Only these cases depend on MAC_UNITS, and a missing file is never probed
    // because the simulator reports it as a warning.
    if (base == "overrun" || base == "late" || base == "boundary")
      case_name = $sformatf("%s_u%0d", base, mac_units);
    else
      case_name = base;
    if (!read_meta(case_name))
      fatal($sformatf("case %s has no meta.hex", case_name));
    folder = {"tests/cases/", case_name, "/"};
    if (meta[10][32] || !meta[11][32])
      fatal($sformatf("case %s: meta.hex does not hold 11 words", case_name));
    config_count = meta[0];
    map_count = meta[1];
    carrier_count = meta[2];
    sample_count = meta[3];
    afe_count = meta[4];
    case_depth = meta[5];
    case_rolloff = meta[6];
    case_flags = meta[7];
    case_frames = meta[9];
    case_no_backpressure = meta[10][0];
    if (meta[8] != 0 && meta[8] != mac_units)
      fatal($sformatf("case %s was made for %0d MAC units, the design has %0d", case_name, meta[8], mac_units));
    if (config_count < 1 || config_count >= MAX_WRITES || map_count < 1 || map_count >= MAX_BEATS
        || carrier_count < 1 || carrier_count >= MAX_BEATS || sample_count < 1 || sample_count >= MAX_BEATS
        || afe_count < 1 || afe_count >= MAX_BEATS)
      fatal($sformatf("case %s has counts out of range", case_name));

    foreach (config_word[i])
      config_word[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      map_beat[i] = '1;
      carrier_beat[i] = '1;
      sample_beat[i] = '1;
      afe_beat[i] = '1;
    end
    $readmemh({folder, "config.hex"}, config_word);
    $readmemh({folder, "map.hex"}, map_beat);
    $readmemh({folder, "carriers.hex"}, carrier_beat);
    $readmemh({folder, "samples.hex"}, sample_beat);
    $readmemh({folder, "afe.hex"}, afe_beat);
    if (config_word[config_count - 1][48] || !config_word[config_count][48])
      fatal($sformatf("case %s: config.hex does not hold %0d writes", case_name, config_count));
    if (map_beat[map_count - 1][31:30] != 0 || map_beat[map_count][31:30] == 0)
      fatal($sformatf("case %s: map.hex does not hold %0d beats", case_name, map_count));
    if (carrier_beat[carrier_count - 1][51:50] != 0 || carrier_beat[carrier_count][51:50] == 0)
      fatal($sformatf("case %s: carriers.hex does not hold %0d beats", case_name, carrier_count));
    if (sample_beat[sample_count - 1][79:78] != 0 || sample_beat[sample_count][79:78] == 0)
      fatal($sformatf("case %s: samples.hex does not hold %0d beats", case_name, sample_count));
    if (afe_beat[afe_count - 1][51:49] != 0 || afe_beat[afe_count][51:49] == 0)
      fatal($sformatf("case %s: afe.hex does not hold %0d beats", case_name, afe_count));

    // Frame of each IFFT beat and the IFFT beat behind each AFE beat
    frame = 0;
    index = 0;
    outputs = 0;
    while (index < sample_count) begin
      if (!sample_beat[index][76])
        fatal($sformatf("case %s: IFFT beat %0d should start a symbol", case_name, index));
      guard = sample_beat[index][75:64];
      length = SYMBOL_BEATS + guard;
      sent = sample_beat[index][77] ? length : length - case_rolloff;
      for (int beat = 0; beat < length && index + beat < sample_count; beat++) begin
        sample_frame[index + beat] = frame;
        if (beat < sent && outputs < MAX_BEATS) begin
          afe_source[outputs] = index + beat;
          outputs++;
        end
      end
      if (sample_beat[index][77])
        frame++;
      index += length;
    end
    if (index != sample_count || outputs != afe_count || frame != case_frames)
      fatal($sformatf("case %s: samples.hex gives %0d AFE beats in %0d frames, meta.hex %0d in %0d", case_name,
                      outputs, frame, afe_count, case_frames));

    // Pad and drain beats, counted as the mask stage does
    frame = 0;
    index = 0;
    for (int i = 0; i < map_count; i++) begin
      map_hold_beats[i] = 0;
      if (map_beat[i][28] && index != 0) begin
        map_hold_beats[i] = SYMBOL_BEATS - index;
        index = 0;
      end
      index++;
      if (map_beat[i][29]) begin
        map_hold_beats[i] += SYMBOL_BEATS - index + case_depth;
        if (frame < MAX_FRAMES)
          frame_last_index[frame] = i;
        frame++;
        index = 0;
      end else if (index == SYMBOL_BEATS) begin
        index = 0;
      end
    end
    for (int f = frame; f < MAX_FRAMES; f++)
      frame_last_index[f] = MAX_BEATS;
  endtask

  // CASE PLAY
  task automatic configure_case();
    logic [47:0] words [$];
    for (int i = 0; i < config_count; i++)
      words.push_back(config_word[i][47:0]);
    ring_stream(CMD_WRITE, words, 0, {"configuration of ", case_name});
  endtask

  task automatic start_traffic(input int stalls);
    stall_percent = case_no_backpressure ? 0 : stalls;
    sample_hold_frame = 1 << 30;
    traffic_failed = 0;
    case_id++;
    @(posedge clk_core);
    traffic_start_cycle = core_cycle;
    @(posedge clk_core);
  endtask

  function automatic bit traffic_done();
    return map_index >= map_count && carrier_index >= carrier_count && sample_index >= sample_count
           && afe_index >= afe_count;
  endfunction

  task automatic wait_traffic(input string what);
    int latest;
    forever begin
      @(posedge clk_core);
      if (traffic_done())
        break;
      latest = traffic_start_cycle;
      if (map_last_cycle > latest)
        latest = map_last_cycle;
      if (carrier_last_cycle > latest)
        latest = carrier_last_cycle;
      if (sample_last_cycle > latest)
        latest = sample_last_cycle;
      if (afe_last_cycle > latest)
        latest = afe_last_cycle;
      if (core_cycle - latest > 30000) begin
        fail($sformatf("%s: case %s stopped with mapper %0d/%0d, carriers %0d/%0d, samples %0d/%0d, AFE %0d/%0d",
                       what, case_name, map_index, map_count, carrier_index, carrier_count, sample_index,
                       sample_count, afe_index, afe_count));
        traffic_failed = 1;
        break;
      end
    end
    stopped_case_id = case_id;
    repeat (40)
      @(posedge clk_core);
  endtask

  task automatic check_end_status(input logic [31:0] flags);
    logic [31:0] value;
    if (carrier_errors > 12 || afe_errors > 12)
      fail($sformatf("case %s: %0d carrier beats and %0d AFE beats wrong or unexpected in all", case_name,
                     carrier_errors, afe_errors));
    reg_read(REG_STATUS, value);
    if (value !== (flags | 32'h1))
      fail($sformatf("case %s: STATUS reads %h at the end, expected %h (idle, flags %h, no frame outstanding)",
                     case_name, value, flags | 32'h1, flags));
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_STATUS, STATUS_FLAGS);
    reg_expect(REG_STATUS, 32'h1, {"STATUS after clearing the flags of ", case_name});
  endtask

  // STATUS DURING TRAFFIC
  // From the first mapper beat of a case to its last AFE beat some frame is
  // in the carrier path, inside the IFFT or in the window path, so STATUS
  // must not report idle. Mapper gaps leave the stages behind the mask stage
  // empty while the delay buffer still holds beats.
  bit status_polling = 0;
  int status_polls = 0;

  task automatic poll_status();
    logic [3:0] status;
    logic [31:0] value;
    bit started;
    while (status_polling) begin
      started = map_index > map_first_index;
      ring_access(CMD_READ, REG_STATUS, 32'h0, status, value);
      status_polls++;
      if (status != ST_OK)
        fail($sformatf("case %s: STATUS read during traffic answered %s", case_name, status_name(status)));
      else if (started && afe_index < afe_count && value[0] !== 1'b0)
        fail($sformatf("case %s: STATUS reads %h with %0d mapper beats taken and AFE beat %0d of %0d still to come",
                       case_name, value, map_index, afe_index, afe_count));
    end
  endtask

  task automatic play_case(input string base, input int stalls);
    load_case(base);
    $display("case %s: %0d writes, %0d mapper beats, %0d IFFT beats, D %0d, R %0d, stalls %0d%%", case_name,
             config_count, map_count, sample_count, case_depth, case_rolloff, case_no_backpressure ? 0 : stalls);
    configure_case();
    start_traffic(stalls);

    // The unstalled runs keep the ring quiet, so the workload's activity is the datapath's own
    status_polling = stall_percent > 0;
    status_polls = 0;
    fork
      poll_status();
      begin
        wait_traffic("traffic");
        status_polling = 0;
      end
    join
    if (stall_percent > 0)
      $display("case %s: %0d cycles with a carrier beat held (%0d single-cycle ready drops), %0d with an AFE %s",
               case_name, carrier_held_cycles, carrier_single_drops, afe_held_cycles,
               $sformatf("beat held (%0d), %0d STATUS reads during traffic", afe_single_drops, status_polls));
    check_end_status(case_flags);
  endtask

  // WORKLOAD FIGURES
  task automatic report_workload();
    int symbol_starts [$];
    int frame_end;
    int latency;
    int latency_max;
    real carriers_per_cycle;
    real samples_per_cycle;
    if (!traffic_done() || traffic_failed) begin
      fail("the workload did not complete, so no figures were measured");
      return;
    end
    frame_end = -1;
    for (int i = 0; i < map_count && frame_end < 0; i++) begin
      if (map_beat[i][28])
        symbol_starts.push_back(i);
      if (map_beat[i][29])
        frame_end = i;
    end
    if (symbol_starts.size() < 2 || frame_end < 0) begin
      fail("the workload frame has fewer than two symbols");
      return;
    end
    carriers_per_cycle = 2.0 * (frame_end - symbol_starts[1] + 1)
                         / (map_accept_cycle[frame_end] - map_accept_cycle[symbol_starts[1]] + 1);

    symbol_starts.delete();
    frame_end = -1;
    for (int i = 0; i < sample_count && frame_end < 0; i++) begin
      if (sample_frame[i] > 0)
        frame_end = i - 1;
      else if (sample_beat[i][76])
        symbol_starts.push_back(i);
    end
    if (frame_end < 0)
      frame_end = sample_count - 1;
    if (symbol_starts.size() < 2) begin
      fail("the workload frame has fewer than two extended symbols");
      return;
    end
    samples_per_cycle = 4.0 * (frame_end - symbol_starts[1] + 1)
                        / (sample_accept_cycle[frame_end] - sample_accept_cycle[symbol_starts[1]] + 1);

    latency_max = -1000000;
    if (map_count != carrier_count)
      fail("the workload's mapper and carrier beats do not pair");
    for (int i = 0; i < map_count && i < carrier_count; i++) begin
      latency = carrier_accept_cycle[i] - map_accept_cycle[i];
      if (latency > latency_max)
        latency_max = latency;
    end

    $display("FIGURE carriers_per_cycle %0.4f", carriers_per_cycle);
    $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE carrier_latency_over_depth %0d", latency_max - case_depth);
    $display("FIGURE sample_latency %0d", afe_latency_max);
    if (carriers_per_cycle < 1.999)
      fail($sformatf("carriers_per_cycle %0.4f is below 1.999", carriers_per_cycle));
    if (samples_per_cycle < 3.998)
      fail($sformatf("samples_per_cycle %0.4f is below 3.998", samples_per_cycle));
    if (latency_max - case_depth > 8)
      fail($sformatf("carrier latency is D + %0d cycles, more than D + 8", latency_max - case_depth));
    if (afe_latency_max > 7)
      fail($sformatf("sample latency is %0d cycles, more than 7", afe_latency_max));
  endtask

  // RESETS
  // Both resets are asserted and released away from clock edges, so the
  // synchronizers see a clean level.
  task automatic assert_resets(input bit core, input bit ring);
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_applied = 1;
      map_frame_open = 0;
      note_enable_cleared();
    end
    if (ring) begin
      rst_ring_n = 1'b0;
      ring_reset_applied = 1;
    end
  endtask

  task automatic release_resets();
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  task automatic pulse_resets(input bit core, input bit ring, input real length);
    assert_resets(core, ring);
    #(length);
    release_resets();
  endtask

  // Reads `address` with a request whose header is sampled by the first
  // clk_ring edge from now, then retries until it is answered OK.
  task automatic first_cycle_read(input logic [15:0] address, input bit may_drop, input string what,
                                  output logic [3:0] first_status, output logic [31:0] value);
    logic [16:0] flits [$];
    logic [15:0] header;
    logic [3:0] status;
    logic [31:0] data;
    int start;
    int tries;
    header = request_header(NODE, CMD_READ, 4'd0);
    packet_flits(header, address, 32'h0, flits);
    ring_send_at(-1, flits, start);
    ring_last_start = start;
    ring_answer(start, header, first_status, data);
    value = data;
    if (!(first_status == ST_OK || first_status == ST_RESET || first_status == ST_BUSY
          || (may_drop && first_status == ST_LOST)))
      fail($sformatf("%s: read of %h in the first cycle after reset answered %s", what, address,
                     status_name(first_status)));
    status = first_status;
    tries = 0;
    while (status != ST_OK && tries < 8) begin
      tries++;
      ring_access(CMD_READ, address, 32'h0, status, data);
      value = data;
    end
    if (status != ST_OK)
      fail($sformatf("%s: read of %h still answered %s after %0d retries", what, address, status_name(status), tries));
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] value;
    reg_expect(REG_CTRL, 32'h0, what);
    reg_expect(REG_STATUS, 32'h1, what);
    reg_expect(REG_DEPTH, 32'hff, what);
    reg_expect(REG_ROLLOFF, 32'h0, what);
    reg_expect(REG_RAMP_STEP, 32'h0, what);
    reg_expect(REG_NOTCH_COUNT, 32'h0, what);
    reg_expect(REG_GAIN + 16'd3, 32'd64, what);
    reg_expect(REG_NOTCH + 16'd5, 32'h0, what);
  endtask

  // RUNS
  task automatic run_cases();
    string names [$];
    int stalls [$];
    string name;
    int stall;
    if (test_name == "workload") begin
      names.push_back("workload");
      stalls.push_back(0);
    end else if (test_name == "stalls") begin
      names.push_back("stalls");
      stalls.push_back(25);
    end else if (test_name == "depth") begin
      names.push_back("depth1");
      stalls.push_back(0);
      names.push_back("depth256");
      stalls.push_back(20);
    end else if (test_name == "rolloff") begin
      names.push_back("rolloff0");
      stalls.push_back(15);
      names.push_back("rolloff1");
      stalls.push_back(0);
      names.push_back("rolloff2");
      stalls.push_back(0);
      names.push_back("rolloff2");
      stalls.push_back(20);
      names.push_back("long_guard");
      stalls.push_back(10);
    end else if (test_name == "errors") begin
      names.push_back("framing");
      stalls.push_back(15);
      names.push_back("overrun");
      stalls.push_back(15);
      names.push_back("late");
      stalls.push_back(0);
      names.push_back("boundary");
      stalls.push_back(0);
    end else begin
      if (!$value$plusargs("case=%s", name))
        fatal("+test=case needs +case=NAME");
      if (!$value$plusargs("stall=%d", stall))
        stall = 0;
      while (name.len() > 0) begin
        int comma;
        comma = name.len();
        for (int i = name.len() - 1; i >= 0; i--)
          if (name[i] == ",")
            comma = i;
        names.push_back(name.substr(0, comma - 1));
        stalls.push_back(stall);
        name = (comma + 1 < name.len()) ? name.substr(comma + 1, name.len() - 1) : "";
      end
    end
    foreach (names[i]) begin
      play_case(names[i], stalls[i]);
      if (names[i] == "workload")
        report_workload();
    end
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [3:0] status;
    logic [3:0] status_b;
    logic [31:0] data;
    logic [16:0] flits [$];
    logic [15:0] header;
    logic [15:0] header_b;
    logic [47:0] words [$];
    int start;
    logic [15:0] bad_addresses [10] = '{16'h0007, 16'h0010, 16'h001f, 16'h0040, 16'h0fff, 16'h1200, 16'h1fff,
                                        16'h2400, 16'h8000, 16'hffff};
    logic [3:0] bad_commands [4] = '{4'd0, 4'd3, 4'd4, 4'd15};

    // Reset values
    check_reset_values("reset value");
    for (int p = 0; p < 8; p++)
      reg_expect(REG_GAIN + 16'(p), 32'd64, "GAIN reset value");
    for (int k = 0; k < 32; k++)
      reg_expect(REG_NOTCH + 16'(k), 32'h0, "NOTCH reset value");

    // Field widths
    reg_write(REG_DEPTH, 32'hffff_ffff);
    reg_write(REG_ROLLOFF, 32'hffff_ffff);
    reg_write(REG_RAMP_STEP, 32'hffff_ffff);
    reg_write(REG_NOTCH_COUNT, 32'hffff_ffff);
    reg_write(REG_GAIN + 16'd7, 32'hffff_ffff);
    reg_write(REG_NOTCH + 16'd31, 32'hffff_ffff);
    reg_write(REG_MASK + 16'd511, 32'hffff_ffff);
    reg_write(REG_COEF + 16'd1023, 32'hffff_ffff);
    reg_expect(REG_DEPTH, 32'hff, "DEPTH width");
    reg_expect(REG_ROLLOFF, 32'hff, "ROLLOFF width");
    reg_expect(REG_RAMP_STEP, 32'hffff, "RAMP_STEP width");
    reg_expect(REG_NOTCH_COUNT, 32'h3f, "NOTCH_COUNT width");
    reg_expect(REG_GAIN + 16'd7, 32'hff, "GAIN width");
    reg_expect(REG_NOTCH + 16'd31, 32'h0fff_0fff, "NOTCH width");
    reg_expect(REG_MASK + 16'd511, 32'hffff_ffff, "MASK width");
    reg_expect(REG_COEF + 16'd1023, 32'h00ff_ffff, "COEF width");
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, 32'h1, "STATUS after writing ones");
    reg_write(REG_CTRL, 32'hffff_fffe);
    reg_expect(REG_CTRL, 32'h0, "CTRL after writing ones to unused bits");
    reg_read(REG_INFO, value);
    if (value[31:16] != 0 || value[15:8] != 8'h02 || value[7:4] != 0 || value[3:0] != mac_units)
      fail($sformatf("INFO reads %h", value));

    // Refused configuration while enabled
    reg_write(REG_DEPTH, 32'h0000_0042);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "CTRL while enabled");
    reg_write(REG_DEPTH, 32'h0000_0013, ST_REFUSED);
    reg_read(REG_DEPTH, value, ST_REFUSED);
    reg_write(REG_MASK + 16'd7, 32'h1234_5678, ST_REFUSED);
    reg_read(REG_COEF + 16'd9, value, ST_REFUSED);
    reg_expect(REG_STATUS, 32'h11, "STATUS after refused accesses");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h11, "refused flag after writing 0");
    reg_write(REG_STATUS, 32'h10);
    reg_expect(REG_STATUS, 32'h1, "refused flag after writing 1");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_DEPTH, 32'h42, "DEPTH after refused write");

    // Bad addresses and commands
    reg_write(REG_MASK, 32'h0bad_0001);
    reg_write(REG_COEF, 32'h0000_0002);
    foreach (bad_addresses[i]) begin
      reg_write(bad_addresses[i], 32'hffff_ffff, ST_BAD_ADDRESS);
      reg_read(bad_addresses[i], value, ST_BAD_ADDRESS);
    end
    foreach (bad_commands[i]) begin
      flits.delete();
      header = request_header(NODE, bad_commands[i], 4'd0);
      packet_flits(header, REG_DEPTH, 32'h0000_0077, flits);
      ring_send_at(ring_last_start + RING_SPACING, flits, start);
      ring_last_start = start;
      ring_answer(start, header, status, data);
      if (status != ST_BAD_COMMAND)
        fail($sformatf("command %0d answered %s, expected BAD_COMMAND", bad_commands[i], status_name(status)));
    end
    reg_expect(REG_DEPTH, 32'h42, "DEPTH after bad addresses and commands");
    reg_expect(REG_MASK, 32'h0bad_0001, "MASK[0] after bad addresses");
    reg_expect(REG_COEF, 32'h0000_0002, "COEF[0][0] after bad addresses");
    reg_expect(REG_CTRL, 32'h0, "CTRL after bad addresses");

    // BUSY for a request during the handshake
    reg_write(REG_RAMP_STEP, 32'h0000_0101);
    flits.delete();
    header = request_header(NODE, CMD_WRITE, 4'd0);
    packet_flits(header, REG_RAMP_STEP, 32'h0000_1111, flits);
    header_b = request_header(NODE, CMD_WRITE, 4'd0);
    packet_flits(header_b, REG_RAMP_STEP, 32'h0000_2222, flits);
    ring_send_at(ring_last_start + RING_SPACING, flits, start);
    ring_last_start = start + 4;
    ring_answer(start, header, status, data);
    ring_answer(start + 4, header_b, status_b, data);
    if (status != ST_OK || status_b != ST_BUSY)
      fail($sformatf("back-to-back writes answered %s and %s, expected OK and BUSY", status_name(status),
                     status_name(status_b)));
    reg_expect(REG_RAMP_STEP, 32'h1111, "RAMP_STEP after a BUSY write");
    flits.delete();
    header = request_header(NODE, CMD_READ, 4'd0);
    packet_flits(header, REG_INFO, 32'h0, flits);
    header_b = request_header(NODE, CMD_READ, 4'd0);
    packet_flits(header_b, REG_RAMP_STEP, 32'h0, flits);
    ring_send_at(ring_last_start + RING_SPACING, flits, start);
    ring_last_start = start + 4;
    ring_answer(start, header, status, data);
    ring_answer(start + 4, header_b, status_b, value);
    if (status != ST_OK || status_b != ST_BUSY)
      fail($sformatf("back-to-back reads answered %s and %s, expected OK and BUSY", status_name(status),
                     status_name(status_b)));

    // Packets for other nodes, answered packets and cut packets pass unchanged
    flits.delete();
    for (int node = 0; node < 16; node++) begin
      if (node == NODE)
        continue;
      packet_flits(request_header(4'(node), 4'(random_below(16)), 4'd0), 16'(random_below(65536)),
                   random_below(32'hffff_ffff), flits);
    end
    packet_flits(request_header(NODE, CMD_WRITE, ST_BUSY), REG_RAMP_STEP, 32'h0000_3333, flits);
    packet_flits(request_header(NODE, CMD_READ, ST_OK), REG_RAMP_STEP, 32'h5555_aaaa, flits);
    flits.push_back({1'b1, request_header(NODE, CMD_WRITE, 4'd0)});
    flits.push_back({1'b0, REG_RAMP_STEP});
    flits.push_back({1'b0, 16'h0000});
    header = request_header(NODE, CMD_READ, 4'd0);
    packet_flits(header, REG_RAMP_STEP, 32'h0, flits);
    ring_send_at(ring_last_start + RING_SPACING, flits, start);
    ring_last_start = start + flits.size() - 4;
    ring_answer(ring_last_start, header, status, value);
    if (status != ST_OK || value != 32'h1111)
      fail($sformatf("read after a cut packet answered %s with %h, expected OK with 00001111", status_name(status),
                     value));
    for (int i = 0; i < 6; i++) begin
      flits.delete();
      packet_flits(request_header(4'(random_below(9)), CMD_WRITE, 4'd0), REG_CTRL, 32'h1, flits);
      ring_send_at(ring_last_start + 5, flits, start);
      ring_last_start = start;
    end
    reg_expect(REG_RAMP_STEP, 32'h1111, "RAMP_STEP after packets that must not act");
    reg_expect(REG_CTRL, 32'h0, "CTRL after writes to other nodes");

    // Table loads and read-back
    load_case("ring");
    configure_case();
    reg_write(REG_CTRL, 32'h0);
    for (int i = 0; i < config_count; i++)
      if (config_word[i][47:32] >= REG_MASK || (config_word[i][47:32] >= REG_GAIN && config_word[i][47:32] < 16'h0040))
        words.push_back(config_word[i][47:0]);
    ring_stream(CMD_READ, words, 1, "table read-back");
    reg_write(REG_CTRL, 32'h1);
    start_traffic(10);
    wait_traffic("ring case");
    check_end_status(case_flags);
  endtask

  task automatic run_idle();
    logic [31:0] value;
    load_case("idle");
    configure_case();
    start_traffic(0);
    sample_hold_frame = 0;
    while (carrier_index < carrier_count)
      @(posedge clk_core);
    reg_write(REG_CTRL, 32'h0);
    repeat (3) begin
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b0 || value[11:8] !== 4'd1)
        fail($sformatf("STATUS reads %h while a frame is in the IFFT, expected idle 0 and one frame outstanding",
                       value));
    end
    reg_write(REG_ROLLOFF, 32'h0, ST_REFUSED);
    reg_read(REG_DEPTH, value, ST_REFUSED);
    reg_write(REG_MASK + 16'd100, 32'h0, ST_REFUSED);
    reg_read(REG_STATUS, value);
    if (value[4] !== 1'b1)
      fail($sformatf("refused flag not set: STATUS %h", value));
    reg_write(REG_STATUS, 32'h10);
    if (afe_index != 0 || sample_index != 0)
      fail("the block took samples while the IFFT held them");
    sample_hold_frame = 1 << 30;
    wait_traffic("idle case");
    reg_read(REG_STATUS, value);
    if (value !== (case_flags | 32'h1))
      fail($sformatf("STATUS reads %h after the held frame left, expected %h", value, case_flags | 32'h1));
    reg_expect(REG_ROLLOFF, case_rolloff, "ROLLOFF after a refused write");
    reg_write(REG_ROLLOFF, 32'h10);
    reg_expect(REG_ROLLOFF, 32'h10, "ROLLOFF written while idle");
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_ROLLOFF, 32'h20, ST_REFUSED);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_ROLLOFF, 32'h10, "ROLLOFF after a write refused while enabled");
    reg_write(REG_STATUS, STATUS_FLAGS);
    reg_expect(REG_STATUS, 32'h1, "STATUS at the end");
    run_back_to_back();
  endtask

  // Frame B follows frame A with no gap, and CTRL.enable is cleared during A
  // while the mapper pauses, so only the mask stage and the delay buffer hold
  // A's beats. B's first beat is held while B's own configuration is
  // written, and the mapper keeps offering B's second beat until then.
  task automatic run_back_to_back();
    logic [31:0] value;
    int held;
    int polls;
    int waited;
    load_case("back_to_back_a");
    configure_case();
    held = frame_last_index[0] + 1;
    if (case_frames != 1 || map_count != held + 2)
      fatal($sformatf("case %s must hold one frame and two beats of the next", case_name));
    start_traffic(0);
    while (map_index < 600)
      @(posedge clk_core);
    map_paused = 1;
    reg_write(REG_CTRL, 32'h0);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail($sformatf("STATUS reads %h while frame A is paused in the carrier path", value));
    reg_write(REG_DEPTH, 32'h0, ST_REFUSED);
    map_paused = 0;
    if (map_index >= held || carrier_index >= carrier_count)
      fail("frame A ended before enable was cleared and a configuration write was refused");
    reg_write(REG_STATUS, 32'h10);

    // Frame A leaves, then the block reports idle with B's first beat held
    waited = 0;
    while (!(carrier_index >= carrier_count && sample_index >= sample_count && afe_index >= afe_count)
           && waited < 30000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 30000)
      fail($sformatf("frame A stopped with carriers %0d/%0d, samples %0d/%0d, AFE %0d/%0d", carrier_index,
                     carrier_count, sample_index, sample_count, afe_index, afe_count));
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 20);
    if (value !== 32'h1)
      fail($sformatf("STATUS reads %h after frame A with B's first beat held, expected 00000001", value));
    if (map_index != held + 1)
      fail($sformatf("%0d beats taken after frame A's map_last while enable is 0, expected exactly one",
                     map_index - held));
    $display("back-to-back: %0d beat taken after frame A's map_last, STATUS idle after %0d reads at %0.1f ns",
             map_index - held, polls, $realtime);
    stopped_case_id = case_id;

    // B's configuration, then B from its second beat
    load_case("back_to_back_b");
    configure_case();
    map_first_index = 1;
    start_traffic(10);
    map_first_index = 0;
    wait_traffic("frame B after its held first beat");
    check_end_status(case_flags);
  endtask

  // LAST CARRIER BEAT
  // Enable is cleared during a frame and the IFFT holds its last carrier beat
  // while the rest of the block is empty. The IFFT takes the beat a set number
  // of clk_core edges after the header of a register read is driven, and the
  // sample side waits until the read is answered.
  localparam int RELEASE_FIRST = 15;            // clk_core edges from the header to the earliest release
  localparam int RELEASE_STEPS = 18;

  task automatic last_beat_trial(input logic [15:0] address, input int delay, output logic [3:0] status,
                                 output logic [31:0] value, output int distance);
    int id;
    int header_cycle;
    reg_write(REG_CTRL, 32'h1);
    carrier_hold_index = carrier_count - 1;
    start_traffic(0);
    sample_hold_frame = 0;
    while (map_index < 600)
      @(posedge clk_core);
    reg_write(REG_CTRL, 32'h0);
    while (!(carrier_index == carrier_count - 1 && ifft_carrier_valid === 1'b1 && ifft_carrier_last === 1'b1))
      @(posedge clk_core);

    id = job_requested + 1;
    fork
      ring_access(CMD_READ, address, 32'h0, status, value);
      begin
        wait (job_driven == id);
        header_cycle = core_cycle;
        repeat (delay)
          @(posedge clk_core);
        #(1.0);
        carrier_hold_index = MAX_BEATS;
      end
    join
    distance = carrier_accept_cycle[carrier_count - 1] - header_cycle;

    sample_hold_frame = 1 << 30;
    wait_traffic("frame after its held last beat");
    reg_write(REG_STATUS, 32'h10);
    reg_expect(REG_STATUS, case_flags | 32'h1, "STATUS after the frame with the held last beat");
  endtask

  // A STATUS read must show idle 0 from the held beat to afe_last, and a
  // GAIN[0] read must be refused. The count rises one edge after the beat is
  // taken, so the earliest release whose STATUS read still sees count 0 puts
  // the read at that edge. Both reads take the same path through the
  // handshake, so the GAIN[0] read of that release lands there too.
  task automatic run_last_beat();
    string kind_names [2] = '{"STATUS", "GAIN[0]"};
    logic [15:0] kind_addresses [2] = '{REG_STATUS, REG_GAIN};
    int distances [2][$];
    int counted_latest;                          // latest release whose read saw the frame counted
    int held_earliest;                           // earliest release whose read did not
    int hits;
    logic [3:0] status;
    logic [31:0] value;
    int distance;

    load_case("idle");
    if (case_frames != 1)
      fatal($sformatf("case %s must hold one frame", case_name));
    configure_case();

    counted_latest = -1000;
    held_earliest = 1000;
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < RELEASE_STEPS; step++) begin
        last_beat_trial(kind_addresses[kind], RELEASE_FIRST + step, status, value, distance);
        distances[kind].push_back(distance);
        if (kind == 1) begin
          if (status != ST_REFUSED)
            fail($sformatf("GAIN[0] read, last beat taken %0d edges after its header: answered %s, expected REFUSED",
                           distance, status_name(status)));
        end else if (status != ST_OK) begin
          fail($sformatf("STATUS read, last beat taken %0d edges after its header: answered %s", distance,
                         status_name(status)));
        end else begin
          if (value[0] !== 1'b0 || value[11:8] > 4'd1)
            fail($sformatf("STATUS read, last beat taken %0d edges after its header: %h, expected idle 0, count 0 or 1",
                           distance, value));
          if (value[11:8] == 4'd1 && distance > counted_latest)
            counted_latest = distance;
          if (value[11:8] == 4'd0 && distance < held_earliest)
            held_earliest = distance;
        end
      end
    end

    if (held_earliest != counted_latest + 1)
      fail($sformatf("the releases do not cross the STATUS read (counted up to %0d, not counted from %0d)",
                     counted_latest, held_earliest));
    for (int kind = 0; kind < 2; kind++) begin
      hits = 0;
      foreach (distances[kind][i])
        if (distances[kind][i] == held_earliest)
          hits++;
      $display("last beat: %0d %s reads, beat taken %0d to %0d edges after the header, %0d at %0d, one before the read",
               distances[kind].size(), kind_names[kind], distances[kind][0], distances[kind][$], hits, held_earliest);
      if (hits == 0)
        fail($sformatf("no %s read met the edge after the last beat was taken", kind_names[kind]));
    end
    reg_expect(REG_GAIN, 32'd64, "GAIN[0] after the refused reads");
    check_end_status(case_flags);
  endtask

  // A case runs with stalls and one reset hits it at a random moment. A ring
  // read is sampled in the first clk_ring cycle after the reset ends.
  task automatic reset_in_traffic(input bit core, input bit ring, input string what);
    logic [3:0] status;
    logic [31:0] value;
    int progress;
    load_case(core ? "idle" : "rolloff2");
    configure_case();
    start_traffic(20);
    progress = 100 + random_below(map_count + sample_count - 200);
    while (map_index + sample_index < progress)
      @(posedge clk_core);
    repeat (random_below(40))
      @(posedge clk_core);
    #(0.37 + 0.5 * random_below(12));
    $display("%s at %0.1f ns, mapper %0d, carriers %0d, samples %0d, AFE %0d", what, $realtime, map_index,
             carrier_index, sample_index, afe_index);
    pulse_resets(core, ring, RESET_NS);
    first_cycle_read(REG_CTRL, ring, what, status, value);
    if (value !== (core ? 32'h0 : 32'h1))
      fail($sformatf("%s: CTRL reads %h after the reset", what, value));
    if (!core) begin
      wait_traffic(what);
      check_end_status(case_flags);
      return;
    end
    repeat (20)
      @(posedge clk_core);
    check_reset_values({what, ", register"});
    play_case("idle", 20);
  endtask

  // Sends a packet and pulses the resets `offset` ns after the clk_ring edge
  // that samples its header.
  task automatic send_with_reset(input logic [16:0] flits [$], input real offset, input bit core, input bit ring,
                                 output int start);
    int id;
    id = job_requested + 1;
    fork
      ring_send_at(ring_last_start + RING_SPACING, flits, start);
      begin
        wait (job_driven == id);
        #(49.0 + offset);
        pulse_resets(core, ring, RESET_NS);
      end
    join
  endtask

  // The reset start is swept in steps of one clk_core cycle over a table
  // write, from before its header arrives until its answer has left.
  task automatic reset_sweep(input bit core, input bit ring, input string what);
    logic [16:0] flits [$];
    logic [15:0] header;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] first_value;
    logic [3:0] status;
    logic [3:0] first_status;
    int start;
    real offset;
    int swept_count [16];
    int first_count [16];
    foreach (swept_count[i]) begin
      swept_count[i] = 0;
      first_count[i] = 0;
    end
    for (int step = 0; step < 84; step++) begin
      address = REG_COEF + 16'((step * 37 + (core ? 5 : 0) + (ring ? 11 : 0)) % 1024);
      old_value = 32'(random_below(32'h0100_0000));
      new_value = old_value ^ 32'h00a5_5a5a;
      reg_write(address, old_value);
      flits.delete();
      header = request_header(NODE, CMD_WRITE, 4'd0);
      packet_flits(header, address, new_value, flits);
      offset = -20.0 + 12.5 * step + 0.29;
      send_with_reset(flits, offset, core, ring, start);
      first_cycle_read(address, ring, what, first_status, first_value);
      ring_answer(start, header, status, value);
      swept_count[status]++;
      first_count[first_status]++;
      if (core && !ring && !(status == ST_OK || status == ST_RESET || status == ST_TIMEOUT))
        fail($sformatf("%s, offset %0.1f ns: swept write answered %s", what, offset, status_name(status)));
      if (!(first_value == old_value || first_value == new_value))
        fail($sformatf("%s, offset %0.1f ns: COEF %h reads %h, neither old %h nor new %h", what, offset, address,
                       first_value, old_value, new_value));
      else if ((status == ST_OK && first_value != new_value) || (status == ST_RESET && first_value != old_value)
               || (status == ST_BUSY || status == ST_REFUSED) && first_value != old_value)
        fail($sformatf("%s, offset %0.1f ns: swept write answered %s but COEF %h reads %h (old %h, new %h)", what,
                       offset, status_name(status), address, first_value, old_value, new_value));
      if (step % 21 == 0)
        reg_expect(core ? REG_DEPTH : REG_CTRL, core ? 32'hff : 32'h0, {what, ", register after the sweep step"});
    end
    $display("%s: swept writes answered OK %0d, TIMEOUT %0d, RESET %0d, BUSY %0d, none %0d", what, swept_count[ST_OK],
             swept_count[ST_TIMEOUT], swept_count[ST_RESET], swept_count[ST_BUSY], swept_count[ST_LOST]);
    $display("%s: first-cycle reads answered OK %0d, RESET %0d, BUSY %0d, none %0d", what, first_count[ST_OK],
             first_count[ST_RESET], first_count[ST_BUSY], first_count[ST_LOST]);
  endtask

  // Ring-only sweep with transmission enabled: a write of CTRL = 1 that the
  // reset hits must never become a write of 0.
  task automatic ring_reset_enable_sweep();
    logic [16:0] flits [$];
    logic [15:0] header;
    logic [31:0] value;
    logic [3:0] status;
    int start;
    real offset;
    reg_write(REG_CTRL, 32'h1);
    for (int step = 0; step < 84; step += 3) begin
      flits.delete();
      header = request_header(NODE, CMD_WRITE, 4'd0);
      packet_flits(header, REG_CTRL, 32'h1, flits);
      offset = -20.0 + 12.5 * step + 0.71;
      send_with_reset(flits, offset, 0, 1, start);
      first_cycle_read(REG_CTRL, 1, "ring reset with enable set", status, value);
      if (value !== 32'h1)
        fail($sformatf("ring reset at offset %0.1f ns during a CTRL write: CTRL reads %h", offset, value));
    end
    reg_write(REG_CTRL, 32'h0);
  endtask

  // A ring reset falls between the clk_ring edges that sample flits 2 and 3 of
  // a MASK write, so flit 3 arrives under rst_ring_n and the write must not be
  // performed. As controls, the first point drops the reset before flit 2 and
  // the last after flit 3, where the write may be performed.
  task automatic ring_reset_last_flit_sweep();
    real fall_times [10] = '{-30.0, 1.0, 7.3, 13.9, 20.6, 27.2, 33.8, 40.4, 48.0, 70.0};  // ns after flit 2 is sampled
    logic [16:0] flits [$];
    logic [15:0] header;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] status;
    logic [3:0] first_status;
    int start;
    int dropped;
    string what;
    dropped = 0;
    foreach (fall_times[i]) begin
      if (fall_times[i] < 0.0)
        what = $sformatf("rst_ring_n %0.1f ns before flit 2 of a MASK write", -fall_times[i]);
      else
        what = $sformatf("rst_ring_n %0.1f ns after flit 2 of a MASK write", fall_times[i]);
      address = REG_MASK + 16'(480 + i);
      old_value = random_below(32'hffff_ffff);
      new_value = old_value ^ 32'h5a5a_0000 ^ 32'(i + 1);
      reg_write(address, old_value);
      flits.delete();
      header = request_header(NODE, CMD_WRITE, 4'd0);
      packet_flits(header, address, new_value, flits);
      send_with_reset(flits, 100.0 + fall_times[i], 0, 1, start);
      first_cycle_read(address, 1, what, first_status, value);
      ring_answer(start, header, status, data);
      if (status != ST_LOST)
        fail($sformatf("%s: the write was answered %s, expected no answer", what, status_name(status)));
      if (fall_times[i] > 50.0) begin
        if (value !== old_value && value !== new_value)
          fail($sformatf("%s: MASK %h reads %h, neither old %h nor new %h", what, address, value, old_value,
                         new_value));
      end else if (value !== old_value) begin
        fail($sformatf("%s: MASK %h reads %h, expected the old %h (written %h)", what, address, value, old_value,
                       new_value));
      end else begin
        dropped++;
      end
      if (fall_times[i] > 50.0)
        $display("rst_ring_n after flit 3: the write %s", (value === new_value) ? "was performed" : "was dropped");
    end
    $display("rst_ring_n before flit 3: %0d of %0d writes dropped", dropped, $size(fall_times) - 1);
  endtask

  task automatic run_resets();
    string kind_names [3] = '{"rst_ring_n", "rst_core_n", "both resets"};
    logic [16:0] flits [$];
    logic [15:0] header;
    logic [3:0] status;
    logic [31:0] data;
    int start;

    // Each reset alone and both together, in mid-traffic
    for (int kind = 0; kind < 3; kind++)
      reset_in_traffic(kind != 0, kind != 1, kind_names[kind]);

    // A request during a long core reset is answered RESET, and the ring
    // keeps forwarding
    ring_wait_edges(3);
    #(7.3);
    assert_resets(1, 0);
    ring_wait_edges(4);
    flits.delete();
    header = request_header(NODE, CMD_READ, 4'd0);
    packet_flits(header, REG_INFO, 32'h0, flits);
    packet_flits(request_header(4'd3, CMD_WRITE, 4'd0), REG_CTRL, 32'h1, flits);
    ring_send_at(ring_cycle + 1, flits, start);
    ring_answer(start, header, status, data);
    if (status != ST_RESET)
      fail($sformatf("a read during rst_core_n answered %s, expected RESET", status_name(status)));
    ring_wait_edges(20);
    #(3.1);
    release_resets();
    ring_wait_edges(20);
    ring_last_start = ring_cycle;

    // Flits that arrive during a ring reset are dropped
    #(11.3);
    assert_resets(0, 1);
    flits.delete();
    packet_flits(request_header(4'd2, CMD_WRITE, 4'd0), REG_CTRL, 32'h1, flits);
    packet_flits(request_header(NODE, CMD_WRITE, 4'd0), REG_CTRL, 32'h1, flits);
    ring_send_at(ring_cycle + 1, flits, start);
    ring_wait_edges(4);
    #(1.7);
    release_resets();
    ring_wait_edges(24);
    ring_last_start = ring_cycle;
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write sent during rst_ring_n");

    // Every cycle of a handshake
    for (int kind = 0; kind < 3; kind++)
      reset_sweep(kind != 0, kind != 1, {kind_names[kind], " in a handshake"});
    ring_reset_enable_sweep();
    ring_reset_last_flit_sweep();
    reg_expect(REG_STATUS, 32'h1, "STATUS after the sweeps");

    // Both resets with the synchronizers bypassed
    reg_write(REG_DEPTH, 32'h0000_0033);
    test_mode = 1'b1;
    ring_wait_edges(2);
    #(17.9);
    pulse_resets(1, 1, RESET_NS);
    ring_wait_edges(4);
    ring_last_start = ring_cycle;
    check_reset_values("reset in test mode");
    test_mode = 1'b0;
    ring_wait_edges(4);
    reg_expect(REG_INFO, 32'h0200 | mac_units, "INFO after test mode");
  endtask

  // MAIN SEQUENCE
  initial begin
    real watchdog_ns;
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    main_random = xorshift(seed * 32'h9e37_79b9 + 1);
    map_random = xorshift(main_random + 1);
    carrier_random = xorshift(main_random + 2);
    sample_random = xorshift(main_random + 3);
    afe_random = xorshift(main_random + 4);
    ring_phase = 1.1 + 1.13 * (seed % 23);
    $display("test %s, seed %0d, clk_core period %0.3f ns, clk_ring phase %0.2f ns", test_name, seed, core_period,
             ring_phase);

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(ring_phase);
        forever #(25.0) clk_ring = ~clk_ring;
      end
    join_none

    // Twice the run's normal length
    if (test_name == "workload" || test_name == "stalls")
      watchdog_ns = 2.0e6;
    else if (test_name == "idle")
      watchdog_ns = 4.0e6;
    else if (test_name == "depth" || test_name == "rolloff" || test_name == "last_beat")
      watchdog_ns = 5.0e6;
    else if (test_name == "ring")
      watchdog_ns = 6.0e6;
    else
      watchdog_ns = 8.0e6;
    if (test_name == "case")
      watchdog_ns = 20.0e6;
    fork
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    // Power-on reset of both domains
    #(2.0);
    assert_resets(1, 1);
    #(RESET_NS + 13.1);
    release_resets();
    ring_wait_edges(10);
    ring_last_start = ring_cycle;

    reg_read(REG_INFO, value);
    mac_units = value[3:0];
    $display("INFO %h: %0d MAC units", value, mac_units);
    if (mac_units < 2 || mac_units > 6)
      fatal($sformatf("INFO reports %0d MAC units", mac_units));

    if (test_name == "workload" || test_name == "stalls" || test_name == "depth" || test_name == "rolloff"
        || test_name == "errors" || test_name == "case")
      run_cases();
    else if (test_name == "ring")
      run_ring();
    else if (test_name == "idle")
      run_idle();
    else if (test_name == "last_beat")
      run_last_beat();
    else if (test_name == "resets")
      run_resets();
    else
      fatal($sformatf("unknown test %s", test_name));
    ring_wait_edges(24);
    finish_run();
  end

endmodule
