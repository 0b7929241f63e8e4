// Raised-cosine ramp generator: four lanes of table weights a cycle from the phase step.
module ntx_ramp (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic [15:0] ramp_step,

  input  logic        load,
  input  logic        first,
  input  logic        last,
  input  logic        head,
  output logic [43:0] weight,
  output logic [3:0]  direct
);

  logic [15:0] phase_init [4];
  logic [15:0] step4;

  // LANE OFFSETS
  // Sample t of a ramp has phase step/2 + t * step, and lane l of a beat holds t = 4j + l.
  always_ff @(posedge clk) begin
    step4 <= {ramp_step[13:0], 2'b00};
    phase_init[0] <= {1'b0, ramp_step[15:1]};
    phase_init[1] <= ramp_step + {1'b0, ramp_step[15:1]};
    phase_init[2] <= {ramp_step[14:0], 1'b0} + {1'b0, ramp_step[15:1]};
    phase_init[3] <= {ramp_step[14:0], 1'b0} + ramp_step + {1'b0, ramp_step[15:1]};
  end

  // PHASE ACCUMULATORS AND TABLE LOOKUP
  // Each accumulator holds the phase of the next ramp beat. It restarts on the
  // first beat of a symbol and after the last beat of every ramp.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [15:0] accumulator;
    logic [15:0] phase;
    logic        upper_half;
    logic [6:0]  table_index;
    logic [10:0] table_weight;
    logic [10:0] lane_weight;
    logic        lane_direct;

    assign phase = first ? phase_init[lane] : accumulator;
    assign upper_half = phase[15];
    assign table_index = phase[14:8] ^ {7{upper_half}};

    ntx_ramp_table u_table (
      .index  (table_index),
      .weight (table_weight)
    );

    // The table holds the rising half, so the multiplier gets the entry and a
    // flag that says whether the weight is the entry itself or 4096 minus it.
    always_ff @(posedge gated_clk) begin
      if (load) begin
        accumulator <= last ? phase_init[lane] : phase + step4;
        lane_weight <= table_weight;
        lane_direct <= head ^ upper_half;
      end
    end

    assign weight[11*lane +: 11] = lane_weight;
    assign direct[lane] = lane_direct;
  end

endmodule
