// Signed multiplier split over two pipeline stages.
module ofdm_mult #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 13
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int UPPER = A_WIDTH + HIGH;

  logic signed [A_WIDTH+LOW:0]   low_product;   // a times the unsigned low part of b
  logic signed [A_WIDTH+HIGH-1:0] high_product;
  logic [UPPER-1:0]              upper_sum;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    low_product <= a * $signed({1'b0, b[LOW-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW]);
  end

  // FINAL SUM
  ofdm_adder #(
    .WIDTH(UPPER)
  ) u_upper (
    .a(high_product),
    .b(UPPER'(low_product >>> LOW)),
    .carry_in(1'b0),
    .sum(upper_sum)
  );

  always_ff @(posedge clk) begin
    product <= {upper_sum, low_product[LOW-1:0]};
  end

endmodule
