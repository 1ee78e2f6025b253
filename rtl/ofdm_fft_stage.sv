// One radix-2 single-path delay feedback stage of the OFDM FFT.
module ofdm_fft_stage #(
  parameter int DELAY = 64,
  parameter int WIDTH = 18,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    scan_en,
  input  logic [6:0]              index,     // position of the input sample in its frame
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int HALF_BIT = $clog2(DELAY);

  logic                    gclk;
  logic signed [WIDTH-1:0] line_re [DELAY];
  logic signed [WIDTH-1:0] line_im [DELAY];
  logic signed [WIDTH-1:0] sum_re;
  logic signed [WIDTH-1:0] sum_im;
  logic signed [WIDTH-1:0] difference_re;
  logic signed [WIDTH-1:0] difference_im;
  logic                    second_half;
  logic                    rotate_now;

  txa_clock_gate u_gate (
    .clk,
    .enable,
    .scan_en,
    .gclk
  );

  // CONTROL
  assign second_half = index[HALF_BIT];

  if (ROTATE) begin : g_rotate
    assign rotate_now = !second_half && index[HALF_BIT-1];
  end else begin : g_plain
    assign rotate_now = 1'b0;
  end

  // BUTTERFLY
  ofdm_butterfly #(
    .WIDTH(WIDTH)
  ) u_butterfly (
    .a_re(line_re[DELAY-1]),
    .a_im(line_im[DELAY-1]),
    .b_re(in_re),
    .b_im(in_im),
    .sum_re,
    .sum_im,
    .difference_re,
    .difference_im
  );

  // DELAY LINE
  always_ff @(posedge gclk) begin
    line_re[0] <= second_half ? difference_re : in_re;
    line_im[0] <= second_half ? difference_im : in_im;
    for (int position = 1; position < DELAY; position++) begin
      line_re[position] <= line_re[position-1];
      line_im[position] <= line_im[position-1];
    end
  end

  // OUTPUT
  // The lower half leaves from the delay line, with the trivial -j twiddle of a radix-2^2 pair.
  always_ff @(posedge gclk) begin
    if (second_half) begin
      out_re <= sum_re;
      out_im <= sum_im;
    end else if (rotate_now) begin
      out_re <= line_im[DELAY-1];
      out_im <= -line_re[DELAY-1];
    end else begin
      out_re <= line_re[DELAY-1];
      out_im <= line_im[DELAY-1];
    end
  end

endmodule
