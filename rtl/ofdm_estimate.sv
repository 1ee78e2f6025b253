// Equalizer coefficients C = conj(H) / |H|^2 from the channel estimate, one subcarrier at a time.
module ofdm_estimate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        n128,
  input  logic        start,
  output logic        read_en,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic signed [15:0] product_a_re,   // shared multiplier, three cycles
  output logic signed [15:0] product_a_im,
  output logic signed [15:0] product_b_re,
  output logic signed [15:0] product_b_im,
  input  logic signed [33:0] product_re,
  output logic        done
);

  localparam int FETCH = 8;

  logic [6:0]  fetch_index;
  logic [6:0]  fetch_position;
  logic [6:0]  fetch_word;
  logic [6:0]  carriers;
  logic        fetch_more;
  logic        fetch;
  logic [FETCH-1:0] fetch_valid;
  logic [6:0]  fetch_words [FETCH];
  logic        divider_busy;
  logic        divider_start;
  logic        quotient_re_done;
  logic [6:0]  written;

  assign carriers = n128 ? 7'd112 : 7'd56;

  // The fetch at start takes subcarrier -K/2 itself, because the index still holds the last run's end.
  assign fetch_position = start ? 7'd0 : fetch_index;

  ofdm_carrier_word u_word (
    .n128,
    .index(fetch_position),
    .word(fetch_word)
  );

  // FETCH SEQUENCE
  // A fetch is issued with each divider start, and its operands are ready long before the divider is.
  assign fetch = start || (divider_start && fetch_more);
  assign read_en = fetch;
  assign read_addr = {1'b0, fetch_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_more <= 1'b0;
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[FETCH-2:0], fetch};
      if (start) begin
        fetch_index <= 7'd1;
        fetch_more <= 1'b1;
      end else if (fetch) begin
        fetch_index <= fetch_index + 7'd1;
        fetch_more <= fetch_index + 7'd1 < carriers;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_words[0] <= fetch_word;
    for (int stage = 1; stage < FETCH; stage++) begin
      fetch_words[stage] <= fetch_words[stage-1];
    end
  end

  // NORMALIZE
  // H is shifted left until its larger component reaches 2^14, and the shift is kept with C.
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic [14:0]        largest;
  logic [3:0]         shift;
  logic               zero;
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;
  logic [3:0]         scaled_shift [4];
  logic [3:0]         scaled_zero;
  logic               scaled_negative_re [3];
  logic               scaled_negative_im [3];
  logic [14:0]        scaled_magnitude_re [3];
  logic [14:0]        scaled_magnitude_im [3];

  function automatic logic [14:0] magnitude(input logic signed [15:0] value);
    magnitude = value[15] ? 15'(-value) : value[14:0];
  endfunction

  function automatic logic [3:0] leading_shift(input logic [14:0] value);
    leading_shift = 4'd14;
    for (int position = 0; position < 15; position++) begin
      if (value[position]) begin
        leading_shift = 4'(14 - position);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    h_re <= read_data[31:16];
    h_im <= read_data[15:0];
    largest <= magnitude(read_data[31:16]) > magnitude(read_data[15:0])
             ? magnitude(read_data[31:16]) : magnitude(read_data[15:0]);
  end

  always_ff @(posedge clk) begin
    shift <= leading_shift(largest);
    zero <= largest == '0;
    scaled_re <= h_re;
    scaled_im <= h_im;
  end

  // SQUARES
  // |H|^2 is the real part of H conj(H).
  logic signed [15:0] normal_re;
  logic signed [15:0] normal_im;

  always_ff @(posedge clk) begin
    normal_re <= scaled_re <<< shift;
    normal_im <= scaled_im <<< shift;
    scaled_shift[0] <= shift;
    scaled_zero[0] <= zero;
  end

  assign product_a_re = normal_re;
  assign product_a_im = normal_im;
  assign product_b_re = normal_re;
  assign product_b_im = -normal_im;

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 4; stage++) begin
      scaled_shift[stage] <= scaled_shift[stage-1];
      scaled_zero[stage] <= scaled_zero[stage-1];
    end
    scaled_negative_re[0] <= normal_re[15];
    scaled_negative_im[0] <= normal_im[15];
    scaled_magnitude_re[0] <= magnitude(normal_re);
    scaled_magnitude_im[0] <= magnitude(normal_im);
    for (int stage = 1; stage < 3; stage++) begin
      scaled_negative_re[stage] <= scaled_negative_re[stage-1];
      scaled_negative_im[stage] <= scaled_negative_im[stage-1];
      scaled_magnitude_re[stage] <= scaled_magnitude_re[stage-1];
      scaled_magnitude_im[stage] <= scaled_magnitude_im[stage-1];
    end
  end

  // OPERANDS READY
  logic [22:0] next_divisor;
  logic [14:0] next_magnitude_re;
  logic [14:0] next_magnitude_im;
  logic        next_negative_re;
  logic        next_negative_im;
  logic [3:0]  next_shift;
  logic        next_zero;
  logic [6:0]  next_word;
  logic        next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (fetch_valid[FETCH-1]) begin
      next_valid <= 1'b1;
    end else if (divider_start) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid[FETCH-1]) begin
      next_divisor <= product_re[30:8];
      next_magnitude_re <= scaled_magnitude_re[2];
      next_magnitude_im <= scaled_magnitude_im[2];
      next_negative_re <= scaled_negative_re[2];
      next_negative_im <= scaled_negative_im[2];
      next_shift <= scaled_shift[3];
      next_zero <= scaled_zero[3];
      next_word <= fetch_words[FETCH-1];
    end
  end

  // DIVIDE
  logic [13:0] quotient_re;
  logic [13:0] quotient_im;
  logic        active_negative_re;
  logic        active_negative_im;
  logic [3:0]  active_shift;
  logic        active_zero;
  logic [6:0]  active_word;

  assign divider_start = next_valid && !divider_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy <= 1'b0;
    end else if (divider_start) begin
      divider_busy <= 1'b1;
    end else if (quotient_re_done) begin
      divider_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (divider_start) begin
      active_negative_re <= next_negative_re;
      active_negative_im <= next_negative_im;
      active_shift <= next_shift;
      active_zero <= next_zero;
      active_word <= next_word;
    end
  end

  ofdm_divider u_divider_re (
    .clk,
    .rst_n,
    .start(divider_start),
    .numerator(next_magnitude_re),
    .divisor(next_divisor),
    .done(quotient_re_done),
    .quotient(quotient_re)
  );

  ofdm_divider u_divider_im (
    .clk,
    .rst_n,
    .start(divider_start),
    .numerator(next_magnitude_im),
    .divisor(next_divisor),
    .done(),
    .quotient(quotient_im)
  );

  // WRITE C
  // C is kept as {shift, re, im} with 14-bit parts in Q27 of the normalized H.
  function automatic logic [13:0] signed_part(input logic [13:0] value, input logic negative);
    logic [12:0] limited;
    limited = value[13] ? 13'h1fff : value[12:0];
    signed_part = negative ? -{1'b0, limited} : {1'b0, limited};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      written <= '0;
      done <= 1'b0;
    end else begin
      write_en <= quotient_re_done;
      done <= quotient_re_done && written + 7'd1 == carriers;
      if (start) begin
        written <= '0;
      end else if (quotient_re_done) begin
        written <= written + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {1'b1, active_word};
    write_data <= active_zero ? 32'd0
                : {active_shift, signed_part(quotient_re, active_negative_re),
                   signed_part(quotient_im, !active_negative_im)};
  end

endmodule
