// IFFT sample port: pin registers, two-entry skid buffer and registered ready.
module ntx_window_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ifft_sample_valid,
  input  logic        ifft_sample_first,
  input  logic        ifft_sample_final,
  input  logic [11:0] ifft_sample_guard,
  input  logic [63:0] ifft_sample_data,
  output logic        ifft_sample_ready,

  input  logic        advance,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_final,
  output logic [11:0] beat_guard,
  output logic [63:0] beat_data,
  output logic        busy
);

  localparam int WIDTH = 78;

  logic             port_valid;
  logic [WIDTH-1:0] port_beat;
  logic [WIDTH-1:0] skid_head;
  logic [WIDTH-1:0] skid_tail;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             from_skid;
  logic             skid_push;
  logic             skid_pop;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ifft_sample_valid & ifft_sample_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ifft_sample_ready) begin
      port_beat <= {ifft_sample_first, ifft_sample_final, ifft_sample_guard, ifft_sample_data};
    end
  end

  // SKID BUFFER
  // The port register is emptied every cycle, into the pipeline when the skid
  // buffer is empty and the pipeline advances, else into the skid buffer.
  assign from_skid = skid_count != 2'd0;
  assign skid_pop = advance & from_skid;
  assign skid_push = port_valid & ~(advance & ~from_skid);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_head <= (skid_count == 2'd2) ? skid_tail : port_beat;
    end else if (skid_push && skid_count == 2'd0) begin
      skid_head <= port_beat;
    end
    if (skid_push && ((skid_pop && skid_count == 2'd2) || (!skid_pop && skid_count == 2'd1))) begin
      skid_tail <= port_beat;
    end
  end

  // READY
  // Computed as if a beat arrives in every cycle that ready is high, so the
  // buffer never overflows even though ready reaches the sender a cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      ifft_sample_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ifft_sample_ready <= (skid_count_next == 2'd0) || (skid_count_next == 2'd1 && !ifft_sample_ready);
    end
  end

  // BEAT TO THE PIPELINE
  assign beat_valid = from_skid | port_valid;
  assign {beat_first, beat_final, beat_guard, beat_data} = from_skid ? skid_head : port_beat;
  assign busy = beat_valid;

endmodule
