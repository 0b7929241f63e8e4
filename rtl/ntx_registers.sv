// Control, status and configuration registers, with table access for the ring.
module ntx_registers #(
  parameter int MAC_UNITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_enable,

  input  logic         ring_request,
  input  logic [3:0]   ring_command,
  input  logic [15:0]  ring_address,
  input  logic [31:0]  ring_write_data,
  output logic         core_acknowledge,
  output logic [3:0]   core_status,
  output logic [31:0]  core_read_data,
  output logic         core_alive,

  input  logic         carrier_idle,
  input  logic         engine_idle,
  input  logic         window_idle,
  input  logic         framing_error,
  input  logic         overrun,
  input  logic         late,
  input  logic         frame_sent,
  input  logic         frame_done,

  output logic         enable,
  output logic [7:0]   depth_m1,
  output logic [7:0]   rolloff,
  output logic [15:0]  ramp_step,
  output logic [5:0]   notch_count,
  output logic [63:0]  gain,
  output logic [383:0] notch_lower,
  output logic [383:0] notch_upper,

  output logic         mask_table_valid,
  output logic         mask_table_write,
  output logic [8:0]   mask_table_addr,
  output logic [31:0]  mask_table_wdata,
  input  logic [31:0]  mask_table_rdata,
  input  logic         mask_table_rvalid,

  output logic         coef_table_valid,
  output logic         coef_table_write,
  output logic [9:0]   coef_table_addr,
  output logic [31:0]  coef_table_wdata,
  input  logic [31:0]  coef_table_rdata,
  input  logic         coef_table_rvalid
);

  localparam logic [3:0] COMMAND_WRITE = 4'd2;

  localparam logic [3:0] STATUS_OK = 4'd1;
  localparam logic [3:0] STATUS_REFUSED = 4'd4;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd6;

  localparam logic [7:0] REVISION = 8'h02;
  localparam logic [31:0] COEF_BITS = 32'h00ff_ffff;  // imaginary and real parts

  localparam int NOTCHES = 32;
  localparam int STEPS = 8;

  // Register selects, one-hot after decode
  localparam int SELECT_CTRL = 0;
  localparam int SELECT_STATUS = 1;
  localparam int SELECT_DEPTH = 2;
  localparam int SELECT_ROLLOFF = 3;
  localparam int SELECT_RAMP_STEP = 4;
  localparam int SELECT_NOTCH_COUNT = 5;
  localparam int SELECT_INFO = 6;
  localparam int SELECT_GAIN = 7;
  localparam int SELECT_NOTCH = 8;
  localparam int SELECT_MASK = 9;
  localparam int SELECT_COEF = 10;
  localparam int SELECTS = 11;

  localparam logic [SELECTS-1:0] CONFIGURATION = SELECTS'(
      (1 << SELECT_DEPTH) | (1 << SELECT_ROLLOFF) | (1 << SELECT_RAMP_STEP)
    | (1 << SELECT_NOTCH_COUNT) | (1 << SELECT_GAIN) | (1 << SELECT_NOTCH)
    | (1 << SELECT_MASK) | (1 << SELECT_COEF));

  // Access sequence
  localparam logic [2:0] STATE_WAIT_LOW = 3'd0;  // wait for the request to fall
  localparam logic [2:0] STATE_IDLE = 3'd1;
  localparam logic [2:0] STATE_EXECUTE = 3'd2;
  localparam logic [2:0] STATE_MASK_READ = 3'd3;
  localparam logic [2:0] STATE_COEF_READ = 3'd4;

  // REQUEST LEVEL
  // This synchronizer has no reset, so that it shows the true request on the
  // first cycle after a core reset. A reset value of 0 would let the access
  // sequence leave its wait and then take a request from before the reset as
  // a new one.
  logic request_seen;

  ntx_sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_request),
    .q     (request_seen)
  );

  // ADDRESS DECODE
  logic [SELECTS-1:0] address_select;

  always_comb begin
    address_select = '0;
    case (ring_address[15:9])
      7'h00: begin
        if (ring_address[8:5] == 4'h1) begin
          address_select[SELECT_NOTCH] = 1'b1;
        end else if (ring_address[8:4] == 5'h00) begin
          if (ring_address[3]) begin
            address_select[SELECT_GAIN] = 1'b1;
          end else begin
            case (ring_address[2:0])
              3'd0: address_select[SELECT_CTRL] = 1'b1;
              3'd1: address_select[SELECT_STATUS] = 1'b1;
              3'd2: address_select[SELECT_DEPTH] = 1'b1;
              3'd3: address_select[SELECT_ROLLOFF] = 1'b1;
              3'd4: address_select[SELECT_RAMP_STEP] = 1'b1;
              3'd5: address_select[SELECT_NOTCH_COUNT] = 1'b1;
              3'd6: address_select[SELECT_INFO] = 1'b1;
              default: address_select = '0;
            endcase
          end
        end
      end
      7'h08: address_select[SELECT_MASK] = 1'b1;
      7'h10,
      7'h11: address_select[SELECT_COEF] = 1'b1;
      default: address_select = '0;
    endcase
  end

  // ACCESS REGISTERS
  // Copied from the held ring registers once the synchronized request is
  // high, by which time they have been stable for at least two cycles.
  logic [2:0]         state;
  logic               access_write;
  logic [9:0]         access_index;
  logic [31:0]        access_data;
  logic [SELECTS-1:0] access_select;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_seen) begin
      access_write <= ring_command == COMMAND_WRITE;
      access_index <= ring_address[9:0];
      access_data <= ring_write_data;
      access_select <= address_select;
    end
  end

  // REGISTER FILE
  logic [7:0]  gain_table  [STEPS];
  logic [11:0] lower_edge  [NOTCHES];
  logic [11:0] upper_edge  [NOTCHES];
  logic [5:0]  notch_count_field;
  logic        flag_framing;
  logic        flag_overrun;
  logic        flag_late;
  logic        flag_refused;
  logic [3:0]  outstanding;
  logic        idle;

  assign idle = carrier_idle && engine_idle && window_idle && outstanding == 4'd0;

  // EXECUTE
  logic        executing;
  logic        address_bad;
  logic        refused;
  logic        performed;
  logic        register_write;
  logic        table_access;
  logic [31:0] register_value;

  assign executing = state == STATE_EXECUTE;
  assign address_bad = access_select == '0;
  assign refused = |(access_select & CONFIGURATION) && (enable || !idle);
  assign performed = executing && !address_bad && !refused;
  assign register_write = performed && access_write;
  assign table_access = access_select[SELECT_MASK] || access_select[SELECT_COEF];

  always_comb begin
    register_value = 32'h0000_0000;
    case (1'b1)
      access_select[SELECT_CTRL]: register_value[0] = enable;
      access_select[SELECT_STATUS]: begin
        register_value[0] = idle;
        register_value[1] = flag_framing;
        register_value[2] = flag_overrun;
        register_value[3] = flag_late;
        register_value[4] = flag_refused;
        register_value[11:8] = outstanding;
      end
      access_select[SELECT_DEPTH]: register_value[7:0] = depth_m1;
      access_select[SELECT_ROLLOFF]: register_value[7:0] = rolloff;
      access_select[SELECT_RAMP_STEP]: register_value[15:0] = ramp_step;
      access_select[SELECT_NOTCH_COUNT]: register_value[5:0] = notch_count_field;
      access_select[SELECT_INFO]: begin
        register_value[3:0] = 4'(MAC_UNITS);
        register_value[15:8] = REVISION;
      end
      access_select[SELECT_GAIN]: register_value[7:0] = gain_table[access_index[2:0]];
      access_select[SELECT_NOTCH]: begin
        register_value[11:0] = lower_edge[access_index[4:0]];
        register_value[27:16] = upper_edge[access_index[4:0]];
      end
      default: register_value = 32'h0000_0000;
    endcase
  end

  // ACCESS SEQUENCE
  // Cleared synchronously from the sampled reset, because the sequence steers
  // the unreset held answer. It leaves reset waiting for the request to fall.
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= STATE_WAIT_LOW;
      core_acknowledge <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      case (state)
        STATE_WAIT_LOW: begin
          if (!request_seen) begin
            core_acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (request_seen) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (performed && table_access && !access_write) begin
            state <= access_select[SELECT_MASK] ? STATE_MASK_READ : STATE_COEF_READ;
          end else begin
            core_acknowledge <= 1'b1;
            state <= STATE_WAIT_LOW;
          end
        end
        STATE_MASK_READ: begin
          if (mask_table_rvalid) begin
            core_acknowledge <= 1'b1;
            state <= STATE_WAIT_LOW;
          end
        end
        STATE_COEF_READ: begin
          if (coef_table_rvalid) begin
            core_acknowledge <= 1'b1;
            state <= STATE_WAIT_LOW;
          end
        end
        default: state <= STATE_WAIT_LOW;
      endcase
    end
  end

  // HELD ANSWER
  always_ff @(posedge clk) begin
    if (executing) begin
      if (address_bad) begin
        core_status <= STATUS_BAD_ADDRESS;
      end else if (refused) begin
        core_status <= STATUS_REFUSED;
      end else begin
        core_status <= STATUS_OK;
      end
      if (access_write || address_bad || refused) begin
        core_read_data <= 32'h0000_0000;
      end else begin
        core_read_data <= register_value;
      end
    end else if (state == STATE_MASK_READ && mask_table_rvalid) begin
      core_read_data <= mask_table_rdata;
    end else if (state == STATE_COEF_READ && coef_table_rvalid) begin
      core_read_data <= coef_table_rdata & COEF_BITS;
    end
  end

  // TABLE PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_table_valid <= 1'b0;
      coef_table_valid <= 1'b0;
    end else begin
      mask_table_valid <= performed && access_select[SELECT_MASK];
      coef_table_valid <= performed && access_select[SELECT_COEF];
    end
  end

  always_ff @(posedge clk) begin
    if (performed && access_select[SELECT_MASK]) begin
      mask_table_write <= access_write;
      mask_table_addr <= access_index[8:0];
      mask_table_wdata <= access_data;
    end
    if (performed && access_select[SELECT_COEF]) begin
      coef_table_write <= access_write;
      coef_table_addr <= access_index;
      coef_table_wdata <= access_data & COEF_BITS;
    end
  end

  // CONTROL AND SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      depth_m1 <= 8'd255;
      rolloff <= 8'd0;
      ramp_step <= 16'd0;
      notch_count_field <= 6'd0;
    end else if (register_write) begin
      if (access_select[SELECT_CTRL]) begin
        enable <= access_data[0];
      end
      if (access_select[SELECT_DEPTH]) begin
        depth_m1 <= access_data[7:0];
      end
      if (access_select[SELECT_ROLLOFF]) begin
        rolloff <= access_data[7:0];
      end
      if (access_select[SELECT_RAMP_STEP]) begin
        ramp_step <= access_data[15:0];
      end
      if (access_select[SELECT_NOTCH_COUNT]) begin
        notch_count_field <= access_data[5:0];
      end
    end
  end

  assign notch_count = notch_count_field > 6'd32 ? 6'd32 : notch_count_field;

  // STATUS FLAGS
  // An event in the cycle of a write 1 wins, so the flag stays set.
  logic clear_flags;
  logic refused_event;

  assign clear_flags = register_write && access_select[SELECT_STATUS];
  assign refused_event = executing && !address_bad && refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_framing <= 1'b0;
      flag_overrun <= 1'b0;
      flag_late <= 1'b0;
      flag_refused <= 1'b0;
    end else begin
      flag_framing <= framing_error || (flag_framing && !(clear_flags && access_data[1]));
      flag_overrun <= overrun || (flag_overrun && !(clear_flags && access_data[2]));
      flag_late <= late || (flag_late && !(clear_flags && access_data[3]));
      flag_refused <= refused_event || (flag_refused && !(clear_flags && access_data[4]));
    end
  end

  // FRAMES OUTSTANDING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else if (frame_sent && !frame_done && outstanding != 4'd15) begin
      outstanding <= outstanding + 4'd1;
    end else if (frame_done && !frame_sent && outstanding != 4'd0) begin
      outstanding <= outstanding - 4'd1;
    end
  end

  // GATED GAIN AND NOTCH LIST
  // The gate opens for the cycle after a performed write to either group, and
  // the selected register loads the data still held in the access registers.
  // It is also open while the sampled reset is asserted, so that these flops
  // see a clock edge under reset even in a simulation that starts with the
  // reset already low.
  logic gated_write;
  logic gate_open;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gated_write <= 1'b0;
    end else begin
      gated_write <= register_write && (access_select[SELECT_GAIN] || access_select[SELECT_NOTCH]);
    end
  end

  assign gate_open = gated_write || clear;

  ntx_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int step = 0; step < STEPS; step++) begin
        gain_table[step] <= 8'd64;
      end
    end else if (access_select[SELECT_GAIN]) begin
      gain_table[access_index[2:0]] <= access_data[7:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int notch = 0; notch < NOTCHES; notch++) begin
        lower_edge[notch] <= 12'd0;
        upper_edge[notch] <= 12'd0;
      end
    end else if (access_select[SELECT_NOTCH]) begin
      lower_edge[access_index[4:0]] <= access_data[11:0];
      upper_edge[access_index[4:0]] <= access_data[27:16];
    end
  end

  always_comb begin
    for (int step = 0; step < STEPS; step++) begin
      gain[8*step +: 8] = gain_table[step];
    end
    for (int notch = 0; notch < NOTCHES; notch++) begin
      notch_lower[12*notch +: 12] = lower_edge[notch];
      notch_upper[12*notch +: 12] = upper_edge[notch];
    end
  end

endmodule
