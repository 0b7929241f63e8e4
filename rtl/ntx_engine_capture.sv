// Notch scan and neighbor capture buffers of the cancellation engine.
module ntx_engine_capture #(
  parameter int BUFFERS = 3,
  parameter int SPACING = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [5:0]                        notch_count,
  input  logic [383:0]                      notch_lower,
  input  logic [383:0]                      notch_upper,

  input  logic                              tap_valid,
  input  logic [10:0]                       tap_index,
  input  logic                              tap_frame_start,
  input  logic [31:0]                       tap_data,

  input  logic                              retire,          // head buffer fully issued
  output logic [$clog2(BUFFERS)-1:0]        head,
  output logic [BUFFERS-1:0]                started,
  output logic [BUFFERS-1:0][4:0]           buffer_notch,
  output logic [BUFFERS-1:0]                buffer_parity,
  output logic [BUFFERS-1:0][255:0]         buffer_data,     // neighbor j in [16j +: 16]

  output logic                              zero_valid,      // overrun notch start
  output logic [4:0]                        zero_notch,
  output logic                              zero_parity
);

  localparam int PTR = $clog2(BUFFERS);

  function automatic logic [11:0] notch_field(input logic [383:0] list, input logic [4:0] index);
    return list[12 * index +: 12];
  endfunction

  function automatic logic [PTR-1:0] next_buffer(input logic [PTR-1:0] buffer);
    return (buffer == PTR'(BUFFERS - 1)) ? '0 : buffer + 1'b1;
  endfunction

  // Spacing check on carrier positions: the start of a notch is H + 8, so
  // comparing upper edges is the same as comparing starts.
  function automatic logic too_close(input logic [11:0] upper, input logic [11:0] previous);
    return {1'b0, upper} < {1'b0, previous} + 13'(SPACING);
  endfunction

  // SYMBOL POSITION
  logic [5:0]  count;
  logic        symbol_start;
  logic        frame_flush;
  logic        symbol_parity;
  logic [11:0] last_upper;                    // H of the last notch of the previous symbol
  logic        wrap_close;

  assign count = (notch_count > 6'd32) ? 6'd32 : notch_count;
  assign symbol_start = tap_valid && (tap_index == 11'd0);
  assign frame_flush = tap_valid && tap_frame_start;

  // The last start of a symbol lies 4096 carriers before its image in the next one.
  assign wrap_close = {2'b01, notch_field(notch_upper, 5'd0)} < {2'b00, last_upper} + 14'(SPACING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_parity <= 1'b0;
    end else if (symbol_start) begin
      symbol_parity <= tap_frame_start ? 1'b0 : !symbol_parity;
    end
  end

  // NEIGHBOR WINDOW
  // Carrier c of the window (1 to 9) lies in [16(c-1) +: 16]. Carriers 8 and
  // 9 are the beat on the tap now.
  logic [31:0]  window1;
  logic [31:0]  window2;
  logic [31:0]  window3;
  logic [15:0]  window4;
  logic [143:0] window;
  logic [127:0] lower_snapshot;
  logic [127:0] upper_snapshot;

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      window1 <= tap_data;
      window2 <= window1;
      window3 <= window2;
      window4 <= window3[31:16];
    end
  end

  assign window = {tap_data, window1, window2, window3, window4};

  // LOWER EDGE SCAN
  // The scans keep the beat of their event ready in a register, so that the
  // compare with tap_index is the only logic in front of the buffer enables.
  function automatic logic [11:0] lower_beat(input logic [11:0] edge_carrier);
    logic [11:0] carrier;
    carrier = edge_carrier - 12'd1;
    return {carrier[11:1], edge_carrier[0]};
  endfunction

  logic [5:0]  lower_index;
  logic        lower_valid;
  logic [11:0] lower_target;                  // beat of carrier L - 1, parity of L
  logic [11:0] lower_upper;
  logic        lower_close;
  logic        lower_next_valid;
  logic [11:0] lower_next_target;
  logic [11:0] lower_next_upper;
  logic        lower_event;
  logic [5:0]  lower_fetch;

  assign lower_event = tap_valid && !symbol_start && lower_valid && (tap_index == lower_target[11:1]);
  assign lower_fetch = lower_index + 6'd2;
  assign lower_snapshot = lower_target[0] ? window[127:0] : window[143:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_index <= '0;
      lower_valid <= 1'b0;
      lower_close <= 1'b0;
      lower_next_valid <= 1'b0;
      last_upper <= '0;
    end else if (symbol_start) begin
      lower_index <= '0;
      lower_valid <= (count != 6'd0);
      lower_close <= !tap_frame_start && wrap_close;
      lower_next_valid <= (count > 6'd1);
    end else if (lower_event) begin
      lower_index <= lower_index + 6'd1;
      lower_valid <= lower_next_valid;
      lower_close <= too_close(lower_next_upper, lower_upper);
      lower_next_valid <= (lower_fetch < count);
      last_upper <= lower_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      lower_target <= lower_beat(notch_field(notch_lower, 5'd0));
      lower_upper <= notch_field(notch_upper, 5'd0);
      lower_next_target <= lower_beat(notch_field(notch_lower, 5'd1));
      lower_next_upper <= notch_field(notch_upper, 5'd1);
    end else if (lower_event) begin
      lower_target <= lower_next_target;
      lower_upper <= lower_next_upper;
      lower_next_target <= lower_beat(notch_field(notch_lower, lower_fetch[4:0]));
      lower_next_upper <= notch_field(notch_upper, lower_fetch[4:0]);
    end
  end

  // UPPER EDGE SCAN
  function automatic logic [10:0] upper_beat(input logic [11:0] edge_carrier);
    return edge_carrier[11:1] + 11'd4;
  endfunction

  logic [5:0]  upper_index;
  logic        upper_valid;
  logic [11:0] upper_edge;
  logic [10:0] upper_target;                  // beat of carrier H + 8
  logic        upper_close;
  logic        upper_next_valid;
  logic [11:0] upper_next_edge;
  logic        upper_event;
  logic [5:0]  upper_fetch;

  assign upper_event = tap_valid && !symbol_start && upper_valid && (tap_index == upper_target);
  assign upper_fetch = upper_index + 6'd2;
  assign upper_snapshot = upper_edge[0] ? window[143:16] : window[127:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_index <= '0;
      upper_valid <= 1'b0;
      upper_close <= 1'b0;
      upper_next_valid <= 1'b0;
    end else if (symbol_start) begin
      upper_index <= '0;
      upper_valid <= (count != 6'd0);
      upper_close <= !tap_frame_start && wrap_close;
      upper_next_valid <= (count > 6'd1);
    end else if (upper_event) begin
      upper_index <= upper_index + 6'd1;
      upper_valid <= upper_next_valid;
      upper_close <= too_close(upper_next_edge, upper_edge);
      upper_next_valid <= (upper_fetch < count);
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      upper_edge <= notch_field(notch_upper, 5'd0);
      upper_target <= upper_beat(notch_field(notch_upper, 5'd0));
      upper_next_edge <= notch_field(notch_upper, 5'd1);
    end else if (upper_event) begin
      upper_edge <= upper_next_edge;
      upper_target <= upper_beat(upper_next_edge);
      upper_next_edge <= notch_field(notch_upper, upper_fetch[4:0]);
    end
  end

  // BUFFER RING
  // Buffers are taken in notch order at the lower snapshot and started in the
  // same order, so the buffers from head to start_pointer are started and
  // those from start_pointer to allocate_pointer hold only lower neighbors.
  logic [BUFFERS-1:0] busy;
  logic [PTR-1:0]     allocate_pointer;
  logic [PTR-1:0]     start_pointer;
  logic               allocate;
  logic               start;
  logic               overrun_start;

  assign allocate = lower_event && !lower_close && !busy[allocate_pointer];
  assign overrun_start = upper_event && upper_close;
  assign start = upper_event && !upper_close && busy[start_pointer] && !started[start_pointer]
                 && (buffer_notch[start_pointer] == upper_index[4:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      started <= '0;
      head <= '0;
      allocate_pointer <= '0;
      start_pointer <= '0;
    end else if (frame_flush) begin
      busy <= '0;
      started <= '0;
      head <= '0;
      allocate_pointer <= '0;
      start_pointer <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        // A notch still waiting for its upper neighbors at a symbol start
        // belongs to a broken list, so its buffer is dropped.
        if (symbol_start && !started[b]) begin
          busy[b] <= 1'b0;
        end else if (retire && (head == PTR'(b))) begin
          busy[b] <= 1'b0;
        end else if (allocate && (allocate_pointer == PTR'(b))) begin
          busy[b] <= 1'b1;
        end

        if (retire && (head == PTR'(b))) begin
          started[b] <= 1'b0;
        end else if (start && (start_pointer == PTR'(b))) begin
          started[b] <= 1'b1;
        end
      end

      if (retire) begin
        head <= next_buffer(head);
      end

      if (symbol_start) begin
        allocate_pointer <= start_pointer;
      end else if (allocate) begin
        allocate_pointer <= next_buffer(allocate_pointer);
      end

      if (start) begin
        start_pointer <= next_buffer(start_pointer);
      end
    end
  end

  // BUFFER CONTENTS
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (allocate && (allocate_pointer == PTR'(b))) begin
        buffer_data[b][127:0] <= lower_snapshot;
        buffer_notch[b] <= lower_index[4:0];
      end
      if (start && (start_pointer == PTR'(b))) begin
        buffer_data[b][255:128] <= upper_snapshot;
        buffer_parity[b] <= symbol_parity;
      end
    end
  end

  // OVERRUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_valid <= 1'b0;
    end else begin
      zero_valid <= overrun_start;
    end
  end

  always_ff @(posedge clk) begin
    if (overrun_start) begin
      zero_notch <= upper_index[4:0];
      zero_parity <= symbol_parity;
    end
  end

endmodule
