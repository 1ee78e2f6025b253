// Radix-2 butterfly with the sum and difference halved and rounded.
module ofdm_butterfly #(
  parameter int WIDTH = 18
) (
  input  logic signed [WIDTH-1:0] a_re,
  input  logic signed [WIDTH-1:0] a_im,
  input  logic signed [WIDTH-1:0] b_re,
  input  logic signed [WIDTH-1:0] b_im,
  output logic signed [WIDTH-1:0] sum_re,
  output logic signed [WIDTH-1:0] sum_im,
  output logic signed [WIDTH-1:0] difference_re,
  output logic signed [WIDTH-1:0] difference_im
);

  logic signed [WIDTH:0] full_sum_re;
  logic signed [WIDTH:0] full_sum_im;
  logic signed [WIDTH:0] full_difference_re;
  logic signed [WIDTH:0] full_difference_im;

  assign full_sum_re = (WIDTH+1)'(a_re) + (WIDTH+1)'(b_re) + (WIDTH+1)'(1);
  assign full_sum_im = (WIDTH+1)'(a_im) + (WIDTH+1)'(b_im) + (WIDTH+1)'(1);
  assign full_difference_re = (WIDTH+1)'(a_re) - (WIDTH+1)'(b_re) + (WIDTH+1)'(1);
  assign full_difference_im = (WIDTH+1)'(a_im) - (WIDTH+1)'(b_im) + (WIDTH+1)'(1);

  // HALVE AND ROUND
  assign sum_re = full_sum_re[WIDTH:1];
  assign sum_im = full_sum_im[WIDTH:1];
  assign difference_re = full_difference_re[WIDTH:1];
  assign difference_im = full_difference_im[WIDTH:1];

endmodule
