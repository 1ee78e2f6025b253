// Twiddle multiplier between the stages of the OFDM FFT.
module ofdm_twiddle #(
  parameter int POINTS = 128,
  parameter bit PAIR = 1'b1,
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    scan_en,
  input  logic [6:0]              index,    // position of the input sample in its frame
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int TOP = $clog2(POINTS) - 1;
  localparam int TWIDDLE = 12;
  localparam int FRACTION = 10;

  logic                      gclk;
  logic [5:0]                exponent;
  logic signed [TWIDDLE-1:0] rom_re;
  logic signed [TWIDDLE-1:0] rom_difference;
  logic signed [TWIDDLE-1:0] rom_sum;
  logic signed [WIDTH-1:0]   product_re;
  logic signed [WIDTH-1:0]   product_im;

  txa_clock_gate u_gate (
    .clk,
    .enable,
    .scan_en,
    .gclk
  );

  // EXPONENT
  // After a radix-2^2 pair the exponent is r (b1 + 2 b2), else b r.
  if (PAIR) begin : g_pair
    logic [TOP-2:0] position;
    assign position = index[TOP-2:0];
    assign exponent = 6'((index[TOP] ? 6'(position) : 6'd0)
        + (index[TOP-1] ? 6'({position, 1'b0}) : 6'd0));
  end else begin : g_single
    assign exponent = index[TOP] ? 6'(index[TOP-1:0]) : 6'd0;
  end

  ofdm_twiddle_rom #(
    .POINTS(POINTS)
  ) u_rom (
    .exponent,
    .w_re(rom_re),
    .w_difference(rom_difference),
    .w_sum(rom_sum)
  );

  // MULTIPLY AND ROUND
  ofdm_cmul #(
    .A_WIDTH(WIDTH),
    .B_WIDTH(TWIDDLE),
    .FRACTION(FRACTION),
    .OUT_WIDTH(WIDTH)
  ) u_cmul (
    .clk(gclk),
    .a_re(in_re),
    .a_im(in_im),
    .b_re(rom_re),
    .b_difference((TWIDDLE+1)'(rom_difference)),
    .b_sum((TWIDDLE+1)'(rom_sum)),
    .out_re(product_re),
    .out_im(product_im)
  );

  always_ff @(posedge gclk) begin
    out_re <= product_re;
    out_im <= product_im;
  end

endmodule
