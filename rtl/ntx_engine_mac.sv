// Multiply-accumulate array: coefficient select, complex products, adder tree and edge accumulators.
module ntx_engine_mac #(
  parameter int UNITS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        mac_clk,
  input  logic                        flush,

  input  logic [UNITS-1:0]            slot_valid,
  input  logic [UNITS-1:0][15:0]      slot_neighbor,
  input  logic [UNITS-1:0]            slot_second,
  input  logic [1:0]                  slot_bank,
  input  logic                        edge_start,
  input  logic                        edge_end,
  input  logic                        edge_split,
  input  logic [4:0]                  edge_notch,
  input  logic                        edge_upper,
  input  logic                        edge_parity,

  input  logic [3:0][23:0]            read_coefficient,   // registered beside the banks
  input  logic [3:0][23:0]            rw_coefficient,

  output logic                        result_valid,
  output logic [4:0]                  result_notch,
  output logic                        result_upper,
  output logic                        result_parity,
  output logic signed [24:0]          result_real,        // rounding offset included
  output logic signed [24:0]          result_imag,
  output logic                        busy
);

  localparam bit SELECT = (UNITS != 4);
  localparam bit ALIGNED = (32 % UNITS) == 0;

  typedef struct packed {
    logic [UNITS-1:0] second;
    logic [1:0]       bank;
    logic             start;
    logic             finish;
    logic             split;
    logic [4:0]       notch;
    logic             upper;
    logic             parity;
  } tag_t;

  tag_t tag1;

  assign tag1 = {slot_second, slot_bank, edge_start, edge_end, edge_split, edge_notch, edge_upper, edge_parity};

  // COEFFICIENT READ STAGES
  // The banks take the address in the cycle after issue and their read data is
  // registered one cycle later, so carriers and tags wait two cycles.
  logic [UNITS-1:0]       valid2;
  logic [UNITS-1:0]       valid3;
  logic [UNITS-1:0][15:0] neighbor2;
  logic [UNITS-1:0][15:0] neighbor3;
  tag_t                   tag2;
  tag_t                   tag3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= '0;
      valid3 <= '0;
    end else if (flush) begin
      valid2 <= '0;
      valid3 <= '0;
    end else begin
      valid2 <= slot_valid;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge mac_clk) begin
    neighbor2 <= slot_neighbor;
    neighbor3 <= neighbor2;
    tag2 <= tag1;
    tag3 <= tag2;
  end

  // COEFFICIENT SELECT
  logic [UNITS-1:0]       valid4;
  logic [UNITS-1:0][15:0] neighbor4;
  logic [UNITS-1:0][23:0] coefficient4;
  tag_t                   tag4;

  if (SELECT) begin : g_select
    logic [UNITS-1:0][23:0] selected;

    always_comb begin
      for (int u = 0; u < UNITS; u++) begin
        logic [1:0] bank;
        bank = tag3.bank + 2'(u);
        selected[u] = (u < 4) ? read_coefficient[bank] : rw_coefficient[bank];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid4 <= '0;
      end else if (flush) begin
        valid4 <= '0;
      end else begin
        valid4 <= valid3;
      end
    end

    always_ff @(posedge mac_clk) begin
      neighbor4 <= neighbor3;
      coefficient4 <= selected;
      tag4 <= tag3;
    end
  end else begin : g_direct
    assign valid4 = valid3;
    assign neighbor4 = neighbor3;
    assign tag4 = tag3;
    for (genvar u = 0; u < UNITS; u++) begin : g_unit
      assign coefficient4[u] = read_coefficient[u];
    end
  end

  // COMPLEX MULTIPLIERS
  logic [UNITS-1:0]               valid5;
  logic [UNITS-1:0]               valid6;
  tag_t                           tag5;
  tag_t                           tag6;
  logic signed [UNITS-1:0][20:0]  product_real;
  logic signed [UNITS-1:0][20:0]  product_imag;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    ntx_cmac unit (
      .clk          (mac_clk),
      .carrier      (neighbor4[u]),
      .coefficient  (coefficient4[u]),
      .product_real (product_real[u]),
      .product_imag (product_imag[u])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= '0;
      valid6 <= '0;
    end else if (flush) begin
      valid5 <= '0;
      valid6 <= '0;
    end else begin
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  always_ff @(posedge mac_clk) begin
    tag5 <= tag4;
    tag6 <= tag5;
  end

  // ADDER TREE
  // Part A belongs to the edge that was running at the start of the cycle and
  // part B to the edge that begins within it.
  logic signed [23:0] sum_a_real;
  logic signed [23:0] sum_a_imag;
  logic signed [23:0] sum_b_real;
  logic signed [23:0] sum_b_imag;
  logic               tree_valid;
  logic               tree_first;
  logic signed [23:0] part_a_real;
  logic signed [23:0] part_a_imag;
  logic signed [23:0] part_b_real;
  logic signed [23:0] part_b_imag;
  tag_t               tag7;

  function automatic logic signed [23:0] tree_sum(input logic signed [UNITS-1:0][20:0] term,
                                                   input logic [UNITS-1:0] keep);
    logic signed [23:0] level [UNITS];
    int count;
    for (int u = 0; u < UNITS; u++) begin
      level[u] = keep[u] ? 24'($signed(term[u])) : 24'sd0;
    end
    count = UNITS;
    while (count > 1) begin
      for (int u = 0; u < count / 2; u++) begin
        level[u] = level[2 * u] + level[2 * u + 1];
      end
      if (count % 2 == 1) begin
        level[count / 2] = level[count - 1];
      end
      count = (count + 1) / 2;
    end
    return level[0];
  endfunction

  assign sum_a_real = tree_sum(product_real, valid6 & ~tag6.second);
  assign sum_a_imag = tree_sum(product_imag, valid6 & ~tag6.second);

  if (ALIGNED) begin : g_single
    assign sum_b_real = '0;
    assign sum_b_imag = '0;
  end else begin : g_split
    assign sum_b_real = tree_sum(product_real, valid6 & tag6.second);
    assign sum_b_imag = tree_sum(product_imag, valid6 & tag6.second);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
    end else if (flush) begin
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
    end else begin
      tree_valid <= |valid6;
      tree_first <= valid6[0];
    end
  end

  always_ff @(posedge mac_clk) begin
    part_a_real <= sum_a_real;
    part_a_imag <= sum_a_imag;
    part_b_real <= sum_b_real;
    part_b_imag <= sum_b_imag;
    tag7 <= tag6;
  end

  // EDGE ACCUMULATORS
  // The rounding offset of 64 is loaded at the start of every edge.
  logic signed [24:0] accumulator_real;
  logic signed [24:0] accumulator_imag;
  logic signed [24:0] total_real;
  logic signed [24:0] total_imag;

  assign total_real = (tag7.start ? 25'sd64 : accumulator_real) + 25'(part_a_real);
  assign total_imag = (tag7.start ? 25'sd64 : accumulator_imag) + 25'(part_a_imag);

  always_ff @(posedge mac_clk) begin
    if (tree_valid) begin
      accumulator_real <= tag7.split ? 25'sd64 + 25'(part_b_real) : total_real;
      accumulator_imag <= tag7.split ? 25'sd64 + 25'(part_b_imag) : total_imag;
      result_real <= total_real;
      result_imag <= total_imag;
      result_notch <= tag7.notch;
      result_upper <= tag7.upper;
      result_parity <= tag7.parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= tree_first && tag7.finish;
    end
  end

  assign busy = (|valid2) || (|valid3) || (|valid4) || (|valid5) || (|valid6) || tree_valid;

endmodule
