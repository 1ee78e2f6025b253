// First pass over the FFT output: channel estimate from the DRS, equalized symbols and their common phase.
module ofdm_equalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               n128,
  input  logic               drs,
  input  logic               clear,
  input  logic               fft_valid,
  input  logic [6:0]         fft_index,
  input  logic signed [15:0] fft_re,
  input  logic signed [15:0] fft_im,
  output logic               read_en,
  output logic [7:0]         read_addr,
  input  logic [1:0]         drs_data,          // DRS bits, read in symbol 0
  input  logic [31:0]        coefficient_data,  // C, read in the data symbols
  output logic               write_en,
  output logic [7:0]         write_addr,
  output logic [31:0]        write_data,
  output logic signed [15:0] product_a_re,   // shared multiplier, three cycles
  output logic signed [15:0] product_a_im,
  output logic signed [15:0] product_b_re,
  output logic signed [15:0] product_b_im,
  input  logic signed [33:0] product_re,
  input  logic signed [33:0] product_im,
  output logic signed [21:0] phase_re,         // P scaled to fit the CORDIC, whose angle alone counts
  output logic signed [21:0] phase_im
);

  logic [6:0]         word;
  logic [6:0]         half;
  logic               occupied;
  logic [1:0]         valid;         // read issued, data two cycles later
  logic [6:0]         word_delay [2];
  logic signed [15:0] y_re [2];
  logic signed [15:0] y_im [2];

  // BIN TO SUBCARRIER
  assign half = n128 ? 7'd56 : 7'd28;
  assign word = (!n128 && fft_index[5]) ? fft_index + 7'd64 : fft_index;
  assign occupied = word != 7'd0 && (word <= half || word >= 7'd0 - half);

  assign read_en = fft_valid && occupied;
  assign read_addr = {1'b1, word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[0], read_en};
    end
  end

  always_ff @(posedge clk) begin
    word_delay[0] <= word;
    word_delay[1] <= word_delay[0];
    y_re[0] <= fft_re;
    y_im[0] <= fft_im;
    y_re[1] <= y_re[0];
    y_im[1] <= y_im[0];
  end

  // CHANNEL ESTIMATE, H = Y conj(X) / 2
  // The DRS bits come from the far EVM memory, so Y re + Y im and Y re - Y im
  // are formed a cycle ahead and the bits only pick one of them and its sign.
  logic               flip_re;
  logic               flip_im;
  logic signed [16:0] pair_sum;
  logic signed [16:0] pair_difference;
  logic signed [16:0] estimate_re;
  logic signed [16:0] estimate_im;

  always_ff @(posedge clk) begin
    pair_sum <= 17'(y_re[0]) + 17'(y_im[0]);
    pair_difference <= 17'(y_re[0]) - 17'(y_im[0]);
  end

  assign flip_re = drs_data[1];
  assign flip_im = drs_data[0];

  always_comb begin
    case ({flip_re, flip_im})
      2'b00: begin
        estimate_re = pair_sum;
        estimate_im = -pair_difference;
      end
      2'b01: begin
        estimate_re = pair_difference;
        estimate_im = pair_sum;
      end
      2'b10: begin
        estimate_re = -pair_difference;
        estimate_im = -pair_sum;
      end
      default: begin
        estimate_re = -pair_sum;
        estimate_im = pair_difference;
      end
    endcase
  end

  // EQUALIZE, Z = Y C with C = {exponent, re, im}
  logic [3:0]         exponent [3];
  logic [3:0]         data_valid;
  logic [6:0]         data_word [4];
  logic signed [34:0] shifted_re;
  logic signed [34:0] shifted_im;
  logic signed [28:0] z_re;         // Q12
  logic signed [28:0] z_im;

  assign product_a_re = y_re[1];
  assign product_a_im = y_im[1];
  assign product_b_re = 16'($signed(coefficient_data[27:14]));
  assign product_b_im = 16'($signed(coefficient_data[13:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[2:0], valid[1] && !drs};
    end
  end

  always_ff @(posedge clk) begin
    exponent[0] <= coefficient_data[31:28];
    exponent[1] <= exponent[0];
    exponent[2] <= exponent[1];
    data_word[0] <= word_delay[1];
    data_word[1] <= data_word[0];
    data_word[2] <= data_word[1];
    data_word[3] <= data_word[2];
    shifted_re <= 35'(product_re) >>> (4'd14 - exponent[2]);
    shifted_im <= 35'(product_im) >>> (4'd14 - exponent[2]);
  end

  // The product is shifted to one bit below Q12 and rounded. |Y| < 46,341 and |C| <= 1 keep
  // |Z| below 2^28, so it needs no saturation.
  assign z_re = 29'((shifted_re + 35'sd1) >>> 1);
  assign z_im = 29'((shifted_im + 35'sd1) >>> 1);

  // BLOCK FLOATING POINT
  // Z is stored as {exponent, re, im}, 14-bit parts that are Z >>> exponent. The exponent is the
  // least that holds both parts, so Z within +/-2.0 keeps full Q12. The parts are cut, not
  // rounded, because a larger Z is at least a whole unit from its decision.
  logic [3:0]         z_exponent;
  logic signed [13:0] mantissa_re;
  logic signed [13:0] mantissa_im;

  function automatic logic fits(input logic signed [28:0] value, input int shift);
    logic signed [28:0] top;
    top = value >>> (13 + shift);
    return top == '0 || top == '1;
  endfunction

  always_comb begin
    z_exponent = 4'd15;
    for (int shift = 14; shift >= 0; shift--) begin
      if (fits(z_re, shift) && fits(z_im, shift)) begin
        z_exponent = 4'(shift);
      end
    end
  end

  assign mantissa_re = 14'(z_re >>> z_exponent);
  assign mantissa_im = 14'(z_im >>> z_exponent);

  // WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= drs ? valid[1] : data_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (drs) begin
      write_addr <= {1'b0, word_delay[1]};
      write_data <= {estimate_re[16:1], estimate_im[16:1]};
    end else begin
      write_addr <= {1'b1, data_word[3]};
      write_data <= {z_exponent, mantissa_re, mantissa_im};
    end
  end

  // COMMON PHASE, P = sum Z conj(Q(Z))
  // Each term is below 2^29 and K at most 112, so 37 bits hold the sums.
  logic signed [29:0] magnitude_re;
  logic signed [29:0] magnitude_im;
  logic signed [29:0] cross_term;
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;
  logic [3:0]         sum_shift;

  assign magnitude_re = z_re[28] ? -30'(z_re) : 30'(z_re);
  assign magnitude_im = z_im[28] ? -30'(z_im) : 30'(z_im);
  assign cross_term = (z_re[28] ? -30'(z_im) : 30'(z_im)) - (z_im[28] ? -30'(z_re) : 30'(z_re));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (clear) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (data_valid[3]) begin
      sum_re <= sum_re + 37'(magnitude_re) + 37'(magnitude_im);
      sum_im <= sum_im + 37'(cross_term);
    end
  end

  // SCALE FOR THE CORDIC
  // The real part is positive and at least |P im|. P is divided by 4 below 2^23, and by the
  // least larger power of two that brings the real part under 2^21 above it.
  always_comb begin
    sum_shift = 4'd15;
    for (int shift = 14; shift >= 2; shift--) begin
      if (sum_re < (37'sd1 <<< (21 + shift))) begin
        sum_shift = 4'(shift);
      end
    end
  end

  assign phase_re = 22'(sum_re >>> sum_shift);
  assign phase_im = 22'(sum_im >>> sum_shift);

endmodule
