// Complex multiplier with three pipeline stages.
module ofdm_cmul #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 13
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a_re,
  input  logic signed [A_WIDTH-1:0]         a_im,
  input  logic signed [B_WIDTH-1:0]         b_re,
  input  logic signed [B_WIDTH-1:0]         b_im,
  output logic signed [A_WIDTH+B_WIDTH:0]   out_re,
  output logic signed [A_WIDTH+B_WIDTH:0]   out_im
);

  localparam int PRODUCT = A_WIDTH + B_WIDTH;
  localparam int SUM = PRODUCT + 1;

  logic signed [PRODUCT-1:0] re_re;
  logic signed [PRODUCT-1:0] im_im;
  logic signed [PRODUCT-1:0] re_im;
  logic signed [PRODUCT-1:0] im_re;
  logic [SUM-1:0]            sum_re;
  logic [SUM-1:0]            sum_im;

  // PRODUCTS
  ofdm_mult #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH)) u_re_re (.clk, .a(a_re), .b(b_re), .product(re_re));
  ofdm_mult #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH)) u_im_im (.clk, .a(a_im), .b(b_im), .product(im_im));
  ofdm_mult #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH)) u_re_im (.clk, .a(a_re), .b(b_im), .product(re_im));
  ofdm_mult #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH)) u_im_re (.clk, .a(a_im), .b(b_re), .product(im_re));

  // COMBINE
  ofdm_adder #(
    .WIDTH(SUM)
  ) u_sum_re (
    .a(SUM'(re_re)),
    .b(~SUM'(im_im)),
    .carry_in(1'b1),
    .sum(sum_re)
  );

  ofdm_adder #(
    .WIDTH(SUM)
  ) u_sum_im (
    .a(SUM'(re_im)),
    .b(SUM'(im_re)),
    .carry_in(1'b0),
    .sum(sum_im)
  );

  always_ff @(posedge clk) begin
    out_re <= sum_re;
    out_im <= sum_im;
  end

endmodule
