// Window stage: raised-cosine roll-off, overlap-add of the stored tail, AFE port.
module ntx_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic [7:0]  rolloff,
  input  logic [15:0] ramp_step,

  input  logic        ifft_sample_valid,
  input  logic        ifft_sample_first,
  input  logic        ifft_sample_final,
  input  logic [11:0] ifft_sample_guard,
  input  logic [63:0] ifft_sample_data,
  output logic        ifft_sample_ready,

  output logic        afe_valid,
  output logic        afe_last,
  output logic [47:0] afe_data,
  input  logic        afe_ready,

  output logic        frame_done,
  output logic        idle
);

  // Every stage from the sample port's skid buffer to the AFE port moves on
  // advance, which depends on registered state only.
  logic        advance;
  logic        output_full;
  logic        output_busy;
  logic        input_busy;
  logic        gated_clk;
  logic        ramp_active;

  logic        beat_valid;
  logic        beat_first;
  logic        beat_final;
  logic [11:0] beat_guard;
  logic [63:0] beat_data;

  logic        beat_head;
  logic        beat_ramp;
  logic        beat_ramp_last;
  logic        ramp_load;

  logic        s1_valid;
  logic        s1_ramp;
  logic [7:0]  s1_index;
  logic        s1_add_tail;
  logic        s1_store_tail;
  logic        s1_send;
  logic        s1_last;
  logic [63:0] s1_sample;
  logic [43:0] s1_weight;
  logic [3:0]  s1_direct;
  logic        tail_waiting;

  logic        s2_valid;
  logic        s2_ramp;
  logic [7:0]  s2_index;
  logic        s2_add_tail;
  logic        s2_store_tail;
  logic        s2_send;
  logic        s2_last;
  logic [63:0] s2_sample;

  logic        s3_valid;
  logic        s3_ramp;
  logic [7:0]  s3_index;
  logic        s3_add_tail;
  logic        s3_store_tail;
  logic        s3_send;
  logic        s3_last;
  logic [63:0] s3_sample;

  logic        s4_valid;
  logic        s4_ramp;
  logic [7:0]  s4_index;
  logic        s4_add_tail;
  logic        s4_store_tail;
  logic        s4_send;
  logic        s4_last;
  logic [63:0] s4_sample;
  logic [63:0] s4_product;

  logic        s5_valid;
  logic        s5_add_tail;
  logic        s5_send;
  logic        s5_last;
  logic [63:0] s5_value;
  logic [63:0] tail_data;

  logic        tail_write;
  logic        tail_read;
  logic        tail_forward;
  logic        read_pending;
  logic [63:0] read_data;
  logic [63:0] tail_hold;
  logic [47:0] result;
  logic [63:0] unused_rw_data;

  assign advance = ~output_full;

  // SAMPLE PORT
  ntx_window_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .ifft_sample_valid (ifft_sample_valid),
    .ifft_sample_first (ifft_sample_first),
    .ifft_sample_final (ifft_sample_final),
    .ifft_sample_guard (ifft_sample_guard),
    .ifft_sample_data  (ifft_sample_data),
    .ifft_sample_ready (ifft_sample_ready),
    .advance           (advance),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_final        (beat_final),
    .beat_guard        (beat_guard),
    .beat_data         (beat_data),
    .busy              (input_busy)
  );

  // STAGE 1: POSITION IN THE SYMBOL
  ntx_window_position u_position (
    .clk            (clk),
    .rst_n          (rst_n),
    .rolloff        (rolloff),
    .load           (advance),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_final     (beat_final),
    .beat_guard     (beat_guard),
    .beat_head      (beat_head),
    .beat_ramp      (beat_ramp),
    .beat_ramp_last (beat_ramp_last),
    .valid          (s1_valid),
    .ramp           (s1_ramp),
    .ramp_index     (s1_index),
    .add_tail       (s1_add_tail),
    .store_tail     (s1_store_tail),
    .send           (s1_send),
    .last           (s1_last),
    .tail_waiting   (tail_waiting)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_sample <= beat_data;
    end
  end

  // MULTIPLIER CLOCK GATE
  // Heads and tails never overlap, so the ramp generator, the multipliers and
  // their registers are clocked only while a ramp beat enters or is in stages 1 to 4.
  assign ramp_load = advance & beat_valid & beat_ramp;
  assign ramp_active = ramp_load | (s1_valid & s1_ramp) | (s2_valid & s2_ramp) | (s3_valid & s3_ramp) | (s4_valid & s4_ramp);

  ntx_clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (ramp_active),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // STAGE 1: RAMP WEIGHTS
  ntx_ramp u_ramp (
    .clk       (clk),
    .gated_clk (gated_clk),
    .ramp_step (ramp_step),
    .load      (ramp_load),
    .first     (beat_first),
    .last      (beat_ramp_last),
    .head      (beat_head),
    .weight    (s1_weight),
    .direct    (s1_direct)
  );

  // STAGES 2 TO 4: RAMP MULTIPLY
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ntx_window_multiplier u_multiplier (
      .gated_clk      (gated_clk),
      .load_partial   (advance & s1_valid & s1_ramp),
      .load_sum       (advance & s2_valid & s2_ramp),
      .load_product   (advance & s3_valid & s3_ramp),
      .sample         (s1_sample[16*lane +: 16]),
      .weight         (s1_weight[11*lane +: 11]),
      .direct         (s1_direct[lane]),
      .delayed_sample (s3_sample[16*lane +: 16]),
      .product        (s4_product[16*lane +: 16])
    );
  end

  // STAGE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_ramp <= 1'b0;
      s2_index <= 8'd0;
      s2_add_tail <= 1'b0;
      s2_store_tail <= 1'b0;
      s2_send <= 1'b0;
      s2_last <= 1'b0;
      s3_valid <= 1'b0;
      s3_ramp <= 1'b0;
      s3_index <= 8'd0;
      s3_add_tail <= 1'b0;
      s3_store_tail <= 1'b0;
      s3_send <= 1'b0;
      s3_last <= 1'b0;
      s4_valid <= 1'b0;
      s4_ramp <= 1'b0;
      s4_index <= 8'd0;
      s4_add_tail <= 1'b0;
      s4_store_tail <= 1'b0;
      s4_send <= 1'b0;
      s4_last <= 1'b0;
      s5_valid <= 1'b0;
      s5_add_tail <= 1'b0;
      s5_send <= 1'b0;
      s5_last <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (advance) begin
        s2_valid <= s1_valid;
        s2_ramp <= s1_ramp;
        s2_index <= s1_index;
        s2_add_tail <= s1_add_tail;
        s2_store_tail <= s1_store_tail;
        s2_send <= s1_send;
        s2_last <= s1_last;
        s3_valid <= s2_valid;
        s3_ramp <= s2_ramp;
        s3_index <= s2_index;
        s3_add_tail <= s2_add_tail;
        s3_store_tail <= s2_store_tail;
        s3_send <= s2_send;
        s3_last <= s2_last;
        s4_valid <= s3_valid;
        s4_ramp <= s3_ramp;
        s4_index <= s3_index;
        s4_add_tail <= s3_add_tail;
        s4_store_tail <= s3_store_tail;
        s4_send <= s3_send;
        s4_last <= s3_last;
        s5_valid <= s4_valid;
        s5_add_tail <= s4_add_tail;
        s5_send <= s4_send;
        s5_last <= s4_last;
      end
      read_pending <= tail_read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_sample <= s1_sample;
      s3_sample <= s2_sample;
      s4_sample <= s3_sample;
      s5_value <= s4_ramp ? s4_product : s4_sample;
    end
  end

  // TAIL BANKS
  // A tail beat is written as it leaves stage 4, and a head beat reads its
  // tail word as it leaves stage 3. When the head directly follows its own
  // tail (R = 1) both fall on one cycle, so the read is dropped and the
  // product being written is forwarded into the hold register instead.
  assign tail_write = advance & s4_valid & s4_store_tail;
  assign tail_forward = s3_valid & s3_add_tail & s4_valid & s4_store_tail & (s4_index == s3_index);
  assign tail_read = advance & s3_valid & s3_add_tail & ~tail_forward;

  ntx_sram_256x32 tail_bank0 (
    .clk         (clk),
    .rw_enable   (tail_write),
    .rw_write    (1'b1),
    .rw_mask     (4'b1111),
    .rw_addr     (s4_index),
    .rw_wdata    (s4_product[31:0]),
    .rw_rdata    (unused_rw_data[31:0]),
    .read_enable (tail_read),
    .read_addr   (s3_index),
    .read_data   (read_data[31:0])
  );

  ntx_sram_256x32 tail_bank1 (
    .clk         (clk),
    .rw_enable   (tail_write),
    .rw_write    (1'b1),
    .rw_mask     (4'b1111),
    .rw_addr     (s4_index),
    .rw_wdata    (s4_product[63:32]),
    .rw_rdata    (unused_rw_data[63:32]),
    .read_enable (tail_read),
    .read_addr   (s3_index),
    .read_data   (read_data[63:32])
  );

  // TAIL READ REGISTERS
  // Read data must be taken at the edge after the read. If the pipeline
  // holds at that edge, the hold register keeps it until the head moves on.
  always_ff @(posedge gated_clk) begin
    if (read_pending && !advance) begin
      tail_hold <= read_data;
    end else if (advance && tail_forward) begin
      tail_hold <= s4_product;
    end
    if (advance && s4_valid && s4_add_tail) begin
      tail_data <= read_pending ? read_data : tail_hold;
    end
  end

  // STAGE 5: OVERLAP-ADD, ROUND AND SATURATE
  for (genvar lane = 0; lane < 4; lane++) begin : g_round
    logic [15:0]        value;
    logic [15:0]        tail;
    logic signed [16:0] sum;
    logic signed [16:0] scaled;

    assign value = s5_value[16*lane +: 16];
    assign tail = s5_add_tail ? tail_data[16*lane +: 16] : 16'd0;
    assign sum = $signed({value[15], value}) + $signed({tail[15], tail}) + 17'sd8;
    assign scaled = sum >>> 4;
    assign result[12*lane +: 12] = (scaled > 17'sd2047) ? 12'h7ff
                                 : (scaled < -17'sd2048) ? 12'h800
                                 : 12'(scaled);
  end

  // AFE PORT
  ntx_window_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (advance & s5_valid & s5_send),
    .push_last  (s5_last),
    .push_data  (result),
    .full       (output_full),
    .busy       (output_busy),
    .afe_valid  (afe_valid),
    .afe_last   (afe_last),
    .afe_data   (afe_data),
    .afe_ready  (afe_ready),
    .frame_done (frame_done)
  );

  assign idle = ~(input_busy | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | output_busy | tail_waiting);

endmodule
