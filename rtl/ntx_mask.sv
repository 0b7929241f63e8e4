// Mask stage with symbol framing, tone-mask and power-step lookup and the gain multiply.
module ntx_mask (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  input  logic        enable,
  input  logic [7:0]  depth_m1,
  input  logic [63:0] gain,

  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [27:0] head_data,
  output logic        head_take,
  output logic        frame_boundary,
  output logic        start_allowed,
  output logic        hold_off,

  input  logic        mask_table_valid,
  input  logic        mask_table_write,
  input  logic [8:0]  mask_table_addr,
  input  logic [31:0] mask_table_wdata,
  output logic [31:0] mask_table_rdata,
  output logic        mask_table_rvalid,

  output logic        out_valid,
  output logic        out_drain,
  output logic        out_drain_last,
  output logic        out_frame_start,
  output logic [10:0] out_index,
  output logic [31:0] out_data,

  output logic        framing_error,
  output logic        idle
);

  typedef enum logic [2:0] {
    IDLE,
    STREAM,
    PAD,
    PAD_END,
    DRAIN
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;
  logic [10:0]  beat_count;
  logic [10:0]  beat_count_next;
  logic [7:0]   drain_count;
  logic [7:0]   drain_count_next;

  logic [31:0]  word_current;
  logic [1:0]   preload_step;

  // FRAMING
  logic push_valid;
  logic push_pad;
  logic push_drain;
  logic push_drain_last;
  logic push_frame_start;
  logic take;
  logic error;
  logic last_beat_of_symbol;

  assign last_beat_of_symbol = (beat_count == 11'd2047);
  assign start_allowed = enable && (preload_step == 2'd3);
  assign frame_boundary = (state == IDLE);

  always_comb begin
    state_next = state;
    beat_count_next = beat_count;
    drain_count_next = drain_count;
    push_valid = 1'b0;
    push_pad = 1'b0;
    push_drain = 1'b0;
    push_drain_last = 1'b0;
    push_frame_start = 1'b0;
    take = 1'b0;
    error = 1'b0;

    case (state)
      IDLE, STREAM: begin
        if (head_valid && (state == STREAM || start_allowed)) begin
          push_valid = 1'b1;
          beat_count_next = beat_count + 11'd1;
          if (head_first && beat_count != 11'd0) begin
            // The new beat waits in the port while the old symbol is padded.
            error = 1'b1;
            push_pad = 1'b1;
            if (!last_beat_of_symbol) begin
              state_next = PAD;
            end
          end else begin
            take = 1'b1;
            push_frame_start = (state == IDLE);
            state_next = STREAM;
            if (beat_count == 11'd0 && !head_first) begin
              error = 1'b1;
            end
            if (head_last) begin
              if (last_beat_of_symbol) begin
                state_next = DRAIN;
                drain_count_next = depth_m1;
              end else begin
                error = 1'b1;
                state_next = PAD_END;
              end
            end
          end
        end
      end

      PAD, PAD_END: begin
        push_valid = 1'b1;
        push_pad = 1'b1;
        beat_count_next = beat_count + 11'd1;
        if (last_beat_of_symbol) begin
          if (state == PAD_END) begin
            state_next = DRAIN;
            drain_count_next = depth_m1;
          end else begin
            state_next = STREAM;
          end
        end
      end

      DRAIN: begin
        push_valid = 1'b1;
        push_drain = 1'b1;
        push_drain_last = (drain_count == 8'd0);
        drain_count_next = drain_count - 8'd1;
        if (drain_count == 8'd0) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign head_take = advance && take;

  always_comb begin
    if (advance) begin
      hold_off = (state_next == PAD) || (state_next == PAD_END) || (state_next == DRAIN);
    end else begin
      hold_off = (state == PAD) || (state == PAD_END) || (state == DRAIN);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      beat_count <= 11'd0;
      drain_count <= 8'd0;
      framing_error <= 1'b0;
    end else begin
      if (advance) begin
        state <= state_next;
        beat_count <= beat_count_next;
        drain_count <= drain_count_next;
      end
      framing_error <= advance && error;
    end
  end

  // MASK WORD PREFETCH
  // Each word covers four beats. The word of the next group waits in the read
  // register of its bank while the read for the group after it is issued at
  // the group change. Between frames, with enable set, groups 0 and 1 are
  // loaded again because the table may have changed while disabled.
  logic        group_change;
  logic [8:0]  group_ahead;
  logic        preload_read;
  logic        read_enable0;
  logic        read_enable1;
  logic [7:0]  read_addr;
  logic        read_pending0;
  logic        read_pending1;
  logic        capture_select;
  logic [31:0] capture0;
  logic [31:0] capture1;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic [31:0] table_rdata0;
  logic [31:0] table_rdata1;

  assign group_change = advance && push_valid && !push_drain && (beat_count[1:0] == 2'd3);
  assign group_ahead = beat_count[10:2] + 9'd2;
  assign preload_read = (state == IDLE) && enable && !preload_step[1];

  assign read_enable0 = preload_read || (group_change && !group_ahead[8]);
  assign read_enable1 = group_change && group_ahead[8];
  assign read_addr = preload_read ? {7'd0, preload_step[0]} : group_ahead[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_step <= 2'd0;
      read_pending0 <= 1'b0;
      read_pending1 <= 1'b0;
    end else begin
      if (!enable) begin
        preload_step <= 2'd0;
      end else if (state == IDLE && preload_step != 2'd3) begin
        preload_step <= preload_step + 2'd1;
      end
      read_pending0 <= read_enable0;
      read_pending1 <= read_enable1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable0 || read_enable1) begin
      capture_select <= read_enable1;
    end
    if (read_pending0) begin
      capture0 <= read_data0;
    end
    if (read_pending1) begin
      capture1 <= read_data1;
    end
    if (group_change) begin
      word_current <= capture_select ? capture1 : capture0;
    end else if (state == IDLE && enable && preload_step == 2'd2) begin
      word_current <= capture0;
    end
  end

  // TABLE BANKS
  logic table_read_pending;
  logic table_bank;

  ntx_sram_256x32 mask_bank0 (
    .clk         (clk),
    .rw_enable   (mask_table_valid && !mask_table_addr[8]),
    .rw_write    (mask_table_write),
    .rw_mask     (4'hf),
    .rw_addr     (mask_table_addr[7:0]),
    .rw_wdata    (mask_table_wdata),
    .rw_rdata    (table_rdata0),
    .read_enable (read_enable0),
    .read_addr   (read_addr),
    .read_data   (read_data0)
  );

  ntx_sram_256x32 mask_bank1 (
    .clk         (clk),
    .rw_enable   (mask_table_valid && mask_table_addr[8]),
    .rw_write    (mask_table_write),
    .rw_mask     (4'hf),
    .rw_addr     (mask_table_addr[7:0]),
    .rw_wdata    (mask_table_wdata),
    .rw_rdata    (table_rdata1),
    .read_enable (read_enable1),
    .read_addr   (read_addr),
    .read_data   (read_data1)
  );

  // TABLE READ-BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_pending <= 1'b0;
      mask_table_rvalid <= 1'b0;
    end else begin
      table_read_pending <= mask_table_valid && !mask_table_write;
      mask_table_rvalid <= table_read_pending;
    end
  end

  // Each bank's read-back port faces away from the other bank's, so each has
  // its own capture register beside its pins and the select follows them.
  logic [31:0] table_capture0;
  logic [31:0] table_capture1;
  logic        capture_bank;

  always_ff @(posedge clk) begin
    table_bank <= mask_table_addr[8];
    if (table_read_pending) begin
      capture_bank <= table_bank;
    end
    if (table_read_pending && !table_bank) begin
      table_capture0 <= table_rdata0;
    end
    if (table_read_pending && table_bank) begin
      table_capture1 <= table_rdata1;
    end
  end

  assign mask_table_rdata = capture_bank ? table_capture1 : table_capture0;

  // GAIN LOOKUP
  logic [3:0] entry0;
  logic [3:0] entry1;
  logic [7:0] gain0;
  logic [7:0] gain1;

  assign entry0 = word_current[{beat_count[1:0], 3'b000} +: 4];
  assign entry1 = word_current[{beat_count[1:0], 3'b100} +: 4];
  assign gain0 = (entry0[3] && !push_pad) ? gain[{entry0[2:0], 3'b000} +: 8] : 8'd0;
  assign gain1 = (entry1[3] && !push_pad) ? gain[{entry1[2:0], 3'b000} +: 8] : 8'd0;

  // FRAMED BEAT REGISTER
  logic        framed_valid;
  logic        framed_drain;
  logic        framed_drain_last;
  logic        framed_frame_start;
  logic [10:0] framed_index;
  logic [27:0] framed_data;
  logic [7:0]  framed_gain0;
  logic [7:0]  framed_gain1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_valid <= 1'b0;
    end else if (advance) begin
      framed_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      framed_drain <= push_drain;
      framed_drain_last <= push_drain_last;
      framed_frame_start <= push_frame_start;
      framed_index <= beat_count;
      framed_data <= head_data;
      framed_gain0 <= gain0;
      framed_gain1 <= gain1;
    end
  end

  // PARTIAL PRODUCTS
  // The 7 x 8 product is split on the gain nibbles and summed in the next
  // cycle to keep each stage well inside the period.
  logic        product_valid;
  logic        product_drain;
  logic        product_drain_last;
  logic        product_frame_start;
  logic [10:0] product_index;
  logic [43:0] product_low;
  logic [43:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= framed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_drain <= framed_drain;
      product_drain_last <= framed_drain_last;
      product_frame_start <= framed_frame_start;
      product_index <= framed_index;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic signed [10:0] sample;
    logic signed [10:0] gain_low;
    logic signed [10:0] gain_high;
    logic signed [14:0] sum;
    logic signed [8:0]  scaled;

    assign sample = 11'(signed'(framed_data[7 * part +: 7]));
    assign gain_low = {7'd0, (part < 2) ? framed_gain0[3:0] : framed_gain1[3:0]};
    assign gain_high = {7'd0, (part < 2) ? framed_gain0[7:4] : framed_gain1[7:4]};

    always_ff @(posedge clk) begin
      if (advance) begin
        product_low[11 * part +: 11] <= sample * gain_low;
        product_high[11 * part +: 11] <= sample * gain_high;
      end
    end

    // ROUNDING AND SATURATION
    assign sum = 15'(signed'(product_low[11 * part +: 11]))
               + signed'({product_high[11 * part +: 11], 4'b0000})
               + 15'sd32;
    assign scaled = 9'(sum >>> 6);
    assign out_data[8 * part +: 8] = (scaled > 9'sd127) ? 8'h7f
                                   : (scaled < -9'sd128) ? 8'h80
                                   : scaled[7:0];
  end

  assign out_valid = product_valid;
  assign out_drain = product_drain;
  assign out_drain_last = product_drain_last;
  assign out_frame_start = product_frame_start;
  assign out_index = product_index;

  assign idle = (state == IDLE) && !framed_valid && !product_valid;

endmodule
