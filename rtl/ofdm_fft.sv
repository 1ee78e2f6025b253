// Pipelined 64- or 128-point FFT, radix 2 and 2^2, single-path delay feedback.
module ofdm_fft #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    n128,
  input  logic                    clear,        // the next advance takes sample 0 of a frame
  input  logic                    advance,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_valid,
  output logic [6:0]              out_index,    // bit-reversed bin
  output logic                    out_last,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // Offsets of each block input from the FFT input, in advances, for N = 128.
  // At N = 64 the first stage and its twiddle (69 advances) are bypassed.
  localparam logic [8:0] OFFSET_TWIDDLE128 = 9'd65;
  localparam logic [8:0] OFFSET_STAGE32 = 9'd69;
  localparam logic [8:0] OFFSET_STAGE16 = 9'd102;
  localparam logic [8:0] OFFSET_TWIDDLE64 = 9'd119;
  localparam logic [8:0] OFFSET_STAGE8 = 9'd123;
  localparam logic [8:0] OFFSET_STAGE4 = 9'd132;
  localparam logic [8:0] OFFSET_TWIDDLE16 = 9'd137;
  localparam logic [8:0] OFFSET_STAGE2 = 9'd141;
  localparam logic [8:0] OFFSET_STAGE1 = 9'd144;
  localparam logic [8:0] LATENCY = 9'd145;
  localparam logic [8:0] BYPASS = 9'd69;

  typedef logic signed [WIDTH-1:0] sample_t;

  logic [8:0] count;
  logic [8:0] frame_count;
  logic [8:0] output_position;
  logic       enable_first;
  sample_t    stage64_re, stage64_im;
  sample_t    twiddle128_re, twiddle128_im;
  sample_t    stage32_in_re, stage32_in_im;
  sample_t    stage32_re, stage32_im;
  sample_t    stage16_re, stage16_im;
  sample_t    twiddle64_re, twiddle64_im;
  sample_t    stage8_re, stage8_im;
  sample_t    stage4_re, stage4_im;
  sample_t    twiddle16_re, twiddle16_im;
  sample_t    stage2_re, stage2_im;

  // ADVANCE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (advance) begin
      count <= count + 9'd1;
    end
  end

  assign frame_count = n128 ? count : count + BYPASS;

  function automatic logic [6:0] position(input logic [8:0] advances, input logic [8:0] offset);
    position = 7'(advances - offset);
  endfunction

  // FIRST STAGE, N = 128 ONLY
  assign enable_first = advance && n128;

  ofdm_fft_stage #(.DELAY(64), .WIDTH(WIDTH), .ROTATE(1'b0)) u_stage64 (
    .clk, .enable(enable_first), .scan_en, .index(7'(count)),
    .in_re, .in_im, .out_re(stage64_re), .out_im(stage64_im)
  );

  ofdm_twiddle #(.POINTS(128), .PAIR(1'b0), .WIDTH(WIDTH)) u_twiddle128 (
    .clk, .enable(enable_first), .scan_en, .index(position(frame_count, OFFSET_TWIDDLE128)),
    .in_re(stage64_re), .in_im(stage64_im), .out_re(twiddle128_re), .out_im(twiddle128_im)
  );

  assign stage32_in_re = n128 ? twiddle128_re : in_re;
  assign stage32_in_im = n128 ? twiddle128_im : in_im;

  // RADIX-2^2 PAIRS
  ofdm_fft_stage #(.DELAY(32), .WIDTH(WIDTH), .ROTATE(1'b1)) u_stage32 (
    .clk, .enable(advance), .scan_en, .index(position(frame_count, OFFSET_STAGE32)),
    .in_re(stage32_in_re), .in_im(stage32_in_im), .out_re(stage32_re), .out_im(stage32_im)
  );

  ofdm_fft_stage #(.DELAY(16), .WIDTH(WIDTH), .ROTATE(1'b0)) u_stage16 (
    .clk, .enable(advance), .scan_en, .index(position(frame_count, OFFSET_STAGE16)),
    .in_re(stage32_re), .in_im(stage32_im), .out_re(stage16_re), .out_im(stage16_im)
  );

  ofdm_twiddle #(.POINTS(64), .PAIR(1'b1), .WIDTH(WIDTH)) u_twiddle64 (
    .clk, .enable(advance), .scan_en, .index(position(frame_count, OFFSET_TWIDDLE64)),
    .in_re(stage16_re), .in_im(stage16_im), .out_re(twiddle64_re), .out_im(twiddle64_im)
  );

  ofdm_fft_stage #(.DELAY(8), .WIDTH(WIDTH), .ROTATE(1'b1)) u_stage8 (
    .clk, .enable(advance), .scan_en, .index(position(frame_count, OFFSET_STAGE8)),
    .in_re(twiddle64_re), .in_im(twiddle64_im), .out_re(stage8_re), .out_im(stage8_im)
  );

  ofdm_fft_stage #(.DELAY(4), .WIDTH(WIDTH), .ROTATE(1'b0)) u_stage4 (
    .clk, .enable(advance), .scan_en, .index(position(frame_count, OFFSET_STAGE4)),
    .in_re(stage8_re), .in_im(stage8_im), .out_re(stage4_re), .out_im(stage4_im)
  );

  ofdm_twiddle #(.POINTS(16), .PAIR(1'b1), .WIDTH(WIDTH)) u_twiddle16 (
    .clk, .enable(advance), .scan_en, .index(position(frame_count, OFFSET_TWIDDLE16)),
    .in_re(stage4_re), .in_im(stage4_im), .out_re(twiddle16_re), .out_im(twiddle16_im)
  );

  ofdm_fft_stage #(.DELAY(2), .WIDTH(WIDTH), .ROTATE(1'b1)) u_stage2 (
    .clk, .enable(advance), .scan_en, .index(position(frame_count, OFFSET_STAGE2)),
    .in_re(twiddle16_re), .in_im(twiddle16_im), .out_re(stage2_re), .out_im(stage2_im)
  );

  ofdm_fft_stage #(.DELAY(1), .WIDTH(WIDTH), .ROTATE(1'b0)) u_stage1 (
    .clk, .enable(advance), .scan_en, .index(position(frame_count, OFFSET_STAGE1)),
    .in_re(stage2_re), .in_im(stage2_im), .out_re, .out_im
  );

  // OUTPUT WINDOW
  assign output_position = frame_count - LATENCY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_index <= '0;
    end else begin
      out_valid <= advance && (n128 ? output_position < 9'd128 : output_position < 9'd64);
      out_last <= advance && output_position == (n128 ? 9'd127 : 9'd63);
      if (advance) begin
        out_index <= n128 ? {output_position[0], output_position[1], output_position[2], output_position[3],
                             output_position[4], output_position[5], output_position[6]}
                          : {1'b0, output_position[0], output_position[1], output_position[2],
                             output_position[3], output_position[4], output_position[5]};
      end
    end
  end

endmodule
