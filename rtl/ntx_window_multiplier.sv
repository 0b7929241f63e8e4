// One lane of the ramp multiply over three stages, rounded to 16 bits.
module ntx_window_multiplier (
  input  logic        gated_clk,
  input  logic        load_partial,
  input  logic        load_sum,
  input  logic        load_product,
  input  logic [15:0] sample,
  input  logic [10:0] weight,
  input  logic        direct,
  input  logic [15:0] delayed_sample,
  output logic [15:0] product
);

  logic signed [19:0] partial_low;
  logic signed [19:0] partial_middle;
  logic signed [18:0] partial_high;
  logic               partial_direct;
  logic signed [26:0] sum;
  logic signed [14:0] rounded;
  logic               halfway;
  logic               sum_direct;
  logic [15:0]        complement;

  // PARTIAL PRODUCTS
  always_ff @(posedge gated_clk) begin
    if (load_partial) begin
      partial_low <= $signed(sample) * $signed({1'b0, weight[3:0]});
      partial_middle <= $signed(sample) * $signed({1'b0, weight[7:4]});
      partial_high <= $signed(sample) * $signed({1'b0, weight[10:8]});
      partial_direct <= direct;
    end
  end

  // SUM AND ROUND
  assign sum = $signed({partial_high, 8'b0})
             + $signed({{3{partial_middle[19]}}, partial_middle, 4'b0})
             + $signed({{7{partial_low[19]}}, partial_low})
             + 27'sd2048;

  always_ff @(posedge gated_clk) begin
    if (load_sum) begin
      rounded <= sum[26:12];
      halfway <= sum[11:0] == 12'd0;
      sum_direct <= partial_direct;
    end
  end

  // WEIGHT ABOVE ONE HALF
  // With weight 4096 - e the result is x - round(x * e / 4096). The rounding
  // of the complement differs from the direct one by one count when x * e
  // lies exactly halfway, which the halfway flag restores.
  assign complement = delayed_sample - {rounded[14], rounded} + {15'd0, halfway};

  always_ff @(posedge gated_clk) begin
    if (load_product) begin
      product <= sum_direct ? {rounded[14], rounded} : complement;
    end
  end

endmodule
