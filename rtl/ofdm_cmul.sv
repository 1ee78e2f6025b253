// Complex multiplier of three real products, with three pipeline stages.
module ofdm_cmul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int FRACTION = 0,                       // result bits dropped, rounded half up
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH + 2
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH:0]     b_difference,  // b_im - b_re
  input  logic signed [B_WIDTH:0]     b_sum,         // b_re + b_im
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int PRODUCT = A_WIDTH + B_WIDTH + 2;
  localparam logic signed [PRODUCT-1:0] HALF = FRACTION > 0 ? PRODUCT'(1) <<< (FRACTION - 1) : '0;

  // OPERANDS
  logic signed [A_WIDTH-1:0] held_re;
  logic signed [A_WIDTH-1:0] held_im;
  logic signed [A_WIDTH:0]   held_sum;
  logic signed [B_WIDTH-1:0] coefficient_re;
  logic signed [B_WIDTH:0]   coefficient_difference;
  logic signed [B_WIDTH:0]   coefficient_sum;

  always_ff @(posedge clk) begin
    held_re <= a_re;
    held_im <= a_im;
    held_sum <= (A_WIDTH+1)'(a_re) + (A_WIDTH+1)'(a_im);
    coefficient_re <= b_re;
    coefficient_difference <= b_difference;
    coefficient_sum <= b_sum;
  end

  // PRODUCTS
  // (a + jb)(c + jd) is c (a + b) - b (c + d) + j (c (a + b) + a (d - c)).
  logic signed [PRODUCT-1:0] common;
  logic signed [PRODUCT-1:0] real_part;
  logic signed [PRODUCT-1:0] imag_part;

  always_ff @(posedge clk) begin
    common <= PRODUCT'(held_sum * coefficient_re);
    real_part <= PRODUCT'(held_im * coefficient_sum);
    imag_part <= PRODUCT'(held_re * coefficient_difference);
  end

  // COMBINE
  logic signed [PRODUCT-1:0] sum_re;
  logic signed [PRODUCT-1:0] sum_im;

  assign sum_re = common - real_part + HALF;
  assign sum_im = common + imag_part + HALF;

  always_ff @(posedge clk) begin
    out_re <= OUT_WIDTH'(sum_re >>> FRACTION);
    out_im <= OUT_WIDTH'(sum_im >>> FRACTION);
  end

endmodule
