// Position of each sample beat in its extended symbol, and its role in the overlap-add.
module ntx_window_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  rolloff,

  input  logic        load,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_final,
  input  logic [11:0] beat_guard,

  output logic        beat_head,
  output logic        beat_ramp,
  output logic        beat_ramp_last,

  output logic        valid,
  output logic        ramp,
  output logic [7:0]  ramp_index,
  output logic        add_tail,
  output logic        store_tail,
  output logic        send,
  output logic        last,
  output logic        tail_waiting
);

  logic [12:0] next_index;
  logic [12:0] end_index;
  logic [12:0] tail_start;
  logic [7:0]  tail_count;
  logic        symbol_add;
  logic        symbol_final;
  logic        armed;

  logic [12:0] index;
  logic        is_head;
  logic        is_tail;
  logic        is_last;
  logic        adds;
  logic        final_symbol;
  logic        take;

  // CLASSIFY THE INCOMING BEAT
  // The end and tail start of the symbol are known only from its first beat,
  // which can never be a tail beat because the guard is at least the roll-off.
  assign take = load & beat_valid;
  assign index = beat_first ? 13'd0 : next_index;
  assign adds = beat_first ? armed : symbol_add;
  assign final_symbol = beat_first ? beat_final : symbol_final;
  assign is_head = index < {5'd0, rolloff};
  assign is_tail = !beat_first && index >= tail_start && index <= end_index;
  assign is_last = !beat_first && index == end_index && final_symbol;

  assign beat_head = is_head;
  assign beat_ramp = is_head | is_tail;
  assign beat_ramp_last = is_head ? index[7:0] == rolloff - 8'd1 : tail_count == rolloff - 8'd1;

  // SYMBOL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 13'd0;
      end_index <= 13'd0;
      tail_start <= 13'd0;
      tail_count <= 8'd0;
      symbol_add <= 1'b0;
      symbol_final <= 1'b0;
      armed <= 1'b0;
      tail_waiting <= 1'b0;
    end else if (take) begin
      next_index <= index + 13'd1;
      if (beat_first) begin
        end_index <= 13'd2047 + {1'b0, beat_guard};
        tail_start <= 13'd2048 + {1'b0, beat_guard} - {5'd0, rolloff};
        tail_count <= 8'd0;
        symbol_add <= armed;
        symbol_final <= beat_final;
        armed <= !beat_final;
      end else if (is_tail) begin
        tail_count <= tail_count + 8'd1;
      end
      if (is_tail && !final_symbol) begin
        tail_waiting <= 1'b1;
      end else if (is_head && adds && beat_ramp_last) begin
        tail_waiting <= 1'b0;
      end
    end
  end

  // BEAT ROLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      ramp <= 1'b0;
      ramp_index <= 8'd0;
      add_tail <= 1'b0;
      store_tail <= 1'b0;
      send <= 1'b0;
      last <= 1'b0;
    end else if (load) begin
      valid <= beat_valid;
      ramp <= is_head | is_tail;
      ramp_index <= is_head ? index[7:0] : tail_count;
      add_tail <= is_head & adds;
      store_tail <= is_tail & !final_symbol;
      send <= !(is_tail && !final_symbol);
      last <= is_last;
    end
  end

endmodule
