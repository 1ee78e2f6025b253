// Twiddle multiplier between the stages of the OFDM FFT.
module ofdm_twiddle #(
  parameter int POINTS = 128,
  parameter bit PAIR = 1'b1,
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    scan_en,
  input  logic [6:0]              next_index,   // position of the next input sample in its frame
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int TOP = $clog2(POINTS) - 1;
  localparam int TWIDDLE = 13;
  localparam int FRACTION = 11;
  localparam int PRODUCT = WIDTH + TWIDDLE + 1;

  logic                      gclk;
  logic [5:0]                exponent;
  logic signed [TWIDDLE-1:0] rom_re;
  logic signed [TWIDDLE-1:0] rom_im;
  logic signed [TWIDDLE-1:0] twiddle_re;
  logic signed [TWIDDLE-1:0] twiddle_im;
  logic signed [PRODUCT-1:0] product_re;
  logic signed [PRODUCT-1:0] product_im;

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
    assign position = next_index[TOP-2:0];
    assign exponent = 6'((next_index[TOP] ? 6'(position) : 6'd0)
        + (next_index[TOP-1] ? 6'({position, 1'b0}) : 6'd0));
  end else begin : g_single
    assign exponent = next_index[TOP] ? 6'(next_index[TOP-1:0]) : 6'd0;
  end

  ofdm_twiddle_rom #(
    .POINTS(POINTS)
  ) u_rom (
    .exponent,
    .w_re(rom_re),
    .w_im(rom_im)
  );

  always_ff @(posedge gclk) begin
    twiddle_re <= rom_re;
    twiddle_im <= rom_im;
  end

  // MULTIPLY
  ofdm_cmul #(
    .A_WIDTH(WIDTH),
    .B_WIDTH(TWIDDLE)
  ) u_cmul (
    .clk(gclk),
    .a_re(in_re),
    .a_im(in_im),
    .b_re(twiddle_re),
    .b_im(twiddle_im),
    .out_re(product_re),
    .out_im(product_im)
  );

  // ROUND
  always_ff @(posedge gclk) begin
    out_re <= WIDTH'(product_re[PRODUCT-1:FRACTION] + {{(PRODUCT-FRACTION-1){1'b0}}, product_re[FRACTION-1]});
    out_im <= WIDTH'(product_im[PRODUCT-1:FRACTION] + {{(PRODUCT-FRACTION-1){1'b0}}, product_im[FRACTION-1]});
  end

endmodule
