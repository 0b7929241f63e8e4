// Insert stage that scales data carriers to 12 bits and places the cancellation carriers at notch edges.
module ntx_insert (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic [5:0]   notch_count,
  input  logic [383:0] notch_lower,
  input  logic [383:0] notch_upper,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [31:0]  in_data,

  input  logic [23:0]  lower_value,
  input  logic         lower_ready,
  input  logic [23:0]  upper_value,
  input  logic         upper_ready,
  output logic [4:0]   lower_notch,
  output logic [4:0]   upper_notch,
  output logic         result_parity,
  output logic         release_valid,
  output logic [4:0]   release_notch,
  output logic         late,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [47:0]  out_data,

  output logic         idle
);

  logic [10:0] beat_index;
  logic        parity;
  logic [5:0]  lower_pointer;
  logic [5:0]  upper_pointer;
  logic        upper_zero;

  // EDGE MATCH
  logic [11:0] lower_list[32];
  logic [11:0] upper_list[32];
  logic [11:0] lower_edge;
  logic [11:0] upper_edge;
  logic [5:0]  notch_limit;
  logic        lower_hit;
  logic        upper_hit;
  logic        lower_late;
  logic        upper_blank;

  for (genvar k = 0; k < 32; k++) begin : g_list
    assign lower_list[k] = notch_lower[12 * k +: 12];
    assign upper_list[k] = notch_upper[12 * k +: 12];
  end

  assign lower_edge = lower_list[lower_pointer[4:0]];
  assign upper_edge = upper_list[upper_pointer[4:0]];
  assign notch_limit = notch_count[5] ? 6'd32 : notch_count;
  assign lower_hit = (lower_pointer < notch_limit) && (beat_index == lower_edge[11:1]);
  assign upper_hit = (upper_pointer < notch_limit) && (beat_index == upper_edge[11:1]);
  assign lower_late = lower_hit && !lower_ready;

  // A late lower edge blanks the upper edge of the same notch, which may sit
  // in this beat or in a later one.
  assign upper_blank = upper_zero || !upper_ready
                    || (lower_late && lower_pointer == upper_pointer);

  // CARRIER SELECT
  logic [47:0] carriers;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_comb begin
      if (upper_hit && upper_edge[0] == 1'(lane)) begin
        carriers[24 * lane +: 24] = upper_blank ? 24'd0 : upper_value;
      end else if (lower_hit && lower_edge[0] == 1'(lane)) begin
        carriers[24 * lane +: 24] = lower_late ? 24'd0 : lower_value;
      end else begin
        carriers[24 * lane +: 24] = {in_data[16 * lane + 8 +: 8], 4'd0, in_data[16 * lane +: 8], 4'd0};
      end
    end
  end

  // SYMBOL POSITION AND NOTCH POINTERS
  logic push;
  logic symbol_end;

  assign push = advance && in_valid;
  assign symbol_end = in_last || (beat_index == 11'd2047);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 11'd0;
      parity <= 1'b0;
      lower_pointer <= 6'd0;
      upper_pointer <= 6'd0;
      upper_zero <= 1'b0;
    end else begin
      if (push) begin
        beat_index <= symbol_end ? 11'd0 : beat_index + 11'd1;
        parity <= !in_last && (parity ^ symbol_end);
      end
      if (push && symbol_end) begin
        lower_pointer <= 6'd0;
        upper_pointer <= 6'd0;
        upper_zero <= 1'b0;
      end else if (push) begin
        if (lower_hit) begin
          lower_pointer <= lower_pointer + 6'd1;
        end
        if (upper_hit) begin
          upper_pointer <= upper_pointer + 6'd1;
        end
        if (lower_late && !(upper_hit && lower_pointer == upper_pointer)) begin
          upper_zero <= 1'b1;
        end else if (upper_hit) begin
          upper_zero <= 1'b0;
        end
      end
    end
  end

  assign lower_notch = lower_pointer[4:0];
  assign upper_notch = upper_pointer[4:0];
  assign result_parity = parity;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      late <= 1'b0;
    end else begin
      release_valid <= push && upper_hit;
      late <= push && lower_late;
    end
  end

  always_ff @(posedge clk) begin
    if (push && upper_hit) begin
      release_notch <= upper_pointer[4:0];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_first <= in_valid && beat_index == 11'd0;
      out_last <= in_valid && in_last;
      out_data <= carriers;
    end
  end

  assign idle = !out_valid;

endmodule
