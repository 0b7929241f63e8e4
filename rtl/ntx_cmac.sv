// Complex multiply of a carrier by a coefficient, with products and sums registered.
module ntx_cmac (
  input  logic               clk,
  input  logic [15:0]        carrier,         // I [7:0], Q [15:8]
  input  logic [23:0]        coefficient,     // real [11:0], imaginary [23:12]
  output logic signed [20:0] product_real,
  output logic signed [20:0] product_imag
);

  logic signed [7:0]  carrier_i;
  logic signed [7:0]  carrier_q;
  logic signed [11:0] coefficient_real;
  logic signed [11:0] coefficient_imag;

  assign carrier_i = carrier[7:0];
  assign carrier_q = carrier[15:8];
  assign coefficient_real = coefficient[11:0];
  assign coefficient_imag = coefficient[23:12];

  // REAL PRODUCTS
  logic signed [19:0] i_real;
  logic signed [19:0] q_imag;
  logic signed [19:0] i_imag;
  logic signed [19:0] q_real;

  always_ff @(posedge clk) begin
    i_real <= carrier_i * coefficient_real;
    q_imag <= carrier_q * coefficient_imag;
    i_imag <= carrier_i * coefficient_imag;
    q_real <= carrier_q * coefficient_real;
  end

  // COMPLEX SUM
  always_ff @(posedge clk) begin
    product_real <= 21'(i_real) - 21'(q_imag);
    product_imag <= 21'(i_imag) + 21'(q_real);
  end

endmodule
