// Second pass over a data symbol: common phase removal, errors, and the symbol and subcarrier EVM sums.
module ofdm_evm (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               n128,
  input  logic               start,
  input  logic               first,          // first data symbol, the sums start from zero
  input  logic               last,           // last data symbol, the sums are scaled as written
  input  logic [2:0]         symbol,         // data symbol index, 0 for symbol 1
  input  logic [9:0]         carrier_scale,  // 1 / (2 (S - 1)) as scale * 2^-carrier_shift
  input  logic [4:0]         carrier_shift,
  input  logic signed [15:0] rotation_re,
  input  logic signed [15:0] rotation_im,
  output logic signed [15:0] product_a_re,   // shared multiplier, three cycles
  output logic signed [15:0] product_a_im,
  output logic signed [15:0] product_b_re,
  output logic signed [15:0] product_b_im,
  input  logic signed [33:0] product_re,
  input  logic signed [33:0] product_im,
  output logic               z_read_en,
  output logic [7:0]         z_read_addr,
  input  logic [31:0]        z_data,
  output logic               sum_read_en,
  output logic [7:0]         sum_read_addr,
  input  logic [31:0]        sum_data,
  output logic               write_en,
  output logic [7:0]         write_addr,
  output logic [31:0]        write_data,
  output logic               done
);

  localparam int PIPE = 16;
  localparam logic [7:0] SYMBOL_BASE = 8'd64;

  logic [6:0]      index;
  logic [6:0]      word;
  logic [6:0]      carriers;
  logic            issuing;
  logic            odd_cycle;
  logic            issue;
  logic [PIPE-1:0] pipe_valid;
  logic [6:0]      pipe_word [PIPE];

  assign carriers = n128 ? 7'd112 : 7'd56;

  ofdm_carrier_word u_word (
    .n128,
    .index,
    .word
  );

  // ISSUE, ONE SUBCARRIER EVERY TWO CYCLES
  // Port 0 reads sums in the even cycles and writes in the odd ones.
  assign issue = issuing && !odd_cycle;
  assign z_read_en = issue;
  assign z_read_addr = {1'b1, word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      issuing <= 1'b0;
      odd_cycle <= 1'b0;
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE-2:0], issue};
      odd_cycle <= start ? 1'b0 : !odd_cycle;
      if (start) begin
        index <= '0;
        issuing <= 1'b1;
      end else if (issue) begin
        index <= index + 7'd1;
        issuing <= index + 7'd1 < carriers;
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_word[0] <= word;
    for (int stage = 1; stage < PIPE; stage++) begin
      pipe_word[stage] <= pipe_word[stage-1];
    end
  end

  // DE-ROTATE, Z' = Z exp(-j angle)
  // Z is registered beside the multiplier, because the EVM memory sits far from it. Z then
  // enters the multiplier three cycles after each issue and the error eight cycles after,
  // so the two never meet. The rotation works on the mantissas, and Z's exponent follows
  // them to the error and to its square.
  logic [31:0]        z_held;
  logic [3:0]         z_exponent [8];
  logic               square_turn;
  logic signed [16:0] rotated_re;
  logic signed [16:0] rotated_im;

  always_ff @(posedge clk) begin
    z_held <= z_data;
    z_exponent[0] <= z_held[31:28];
    for (int stage = 1; stage < 8; stage++) begin
      z_exponent[stage] <= z_exponent[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    rotated_re <= 17'(product_re[32:14] + 19'(product_re[13]));
    rotated_im <= 17'(product_im[32:14] + 19'(product_im[13]));
  end

  // ERROR TO THE QPSK DECISION
  // The rotated mantissas stay within +/-11,600, so the error fits 16 bits. The unit 4,096 is
  // scaled to the mantissas' exponent.
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  logic [12:0]        decision;

  assign decision = 13'd4096 >> z_exponent[3];

  always_ff @(posedge clk) begin
    error_re <= 16'(rotated_re) - (rotated_re[16] ? -16'(decision) : 16'(decision));
    error_im <= 16'(rotated_im) - (rotated_im[16] ? -16'(decision) : 16'(decision));
  end

  // |E|^2 is the real part of E conj(E).
  assign square_turn = pipe_valid[7];
  assign product_a_re = square_turn ? error_re : 16'($signed(z_held[27:14]));
  assign product_a_im = square_turn ? error_im : 16'($signed(z_held[13:0]));
  assign product_b_re = square_turn ? error_re : rotation_re;
  assign product_b_im = square_turn ? -error_im : rotation_im;

  // ERROR POWER
  // The square of the mantissas, below 2^29 in Q24, is scaled by 2^(2 exponent) to Q16. It
  // saturates at 2^40 - 1, which is enough to saturate either EVM word.
  logic [58:0] power_shifted;
  logic [39:0] error_power;                 // Q16

  assign power_shifted = 59'(product_re[28:0]) << {z_exponent[7], 1'b0};
  assign error_power = power_shifted[58:48] != '0 ? '1 : power_shifted[47:8];

  // SUBCARRIER SUMS
  // The old sum is read nine cycles after Z, so that it meets the error power. A sum saturates
  // at 2^37 - 1, above 16 times 2^32, and is stored as {0, sum} below 2^31 and as
  // {1, sum >> 6} above.
  logic [36:0] old_sum;
  logic [36:0] carrier_power;
  logic [37:0] carrier_next;
  logic [36:0] new_sum;

  assign sum_read_en = pipe_valid[8] && !first;
  assign sum_read_addr = {1'b0, pipe_word[8]};
  assign old_sum = first ? '0 : (sum_data[31] ? {sum_data[30:0], 6'b0} : 37'(sum_data[30:0]));
  assign carrier_power = error_power[39:37] != '0 ? '1 : error_power[36:0];

  ofdm_adder #(
    .WIDTH(38)
  ) u_carrier_sum (
    .a(38'(old_sum)),
    .b(38'(carrier_power)),
    .carry_in(1'b0),
    .sum(carrier_next)
  );

  assign new_sum = carrier_next[37] ? '1 : carrier_next[36:0];

  // SYMBOL SUM
  // The sum saturates at 2^40 - 1, above 224 times 2^32.
  logic [39:0] symbol_sum;
  logic [40:0] symbol_next;

  ofdm_adder #(
    .WIDTH(41)
  ) u_symbol_sum (
    .a(41'(symbol_sum)),
    .b(41'(error_power)),
    .carry_in(1'b0),
    .sum(symbol_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_sum <= '0;
    end else if (start) begin
      symbol_sum <= '0;
    end else if (pipe_valid[10]) begin
      symbol_sum <= symbol_next[40] ? '1 : symbol_next[39:0];
    end
  end

  // SCALING
  // One multiplier scales the subcarrier sums of the last symbol and then the symbol sum.
  // 585 * 2^-16 is 1 / 112 and 585 * 2^-17 is 1 / 224, both within 0.03%.
  logic [36:0] sum_register;
  logic        tail;
  logic        tail_valid;
  logic [2:0]  tail_delay;
  logic [49:0] scale_product;
  logic [4:0]  scale_shift;
  logic [39:0] scale_result;
  logic [31:0] scaled;

  always_ff @(posedge clk) begin
    scale_product <= (tail ? symbol_sum : 40'(sum_register)) * (tail ? 10'd585 : carrier_scale);
    scale_shift <= tail ? (n128 ? 5'd17 : 5'd16) : carrier_shift;
    scaled <= scale_result[39:32] != '0 ? '1 : scale_result[31:0];
  end

  assign scale_result = 40'(scale_product >> scale_shift);

  always_ff @(posedge clk) begin
    sum_register <= new_sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 1'b0;
      tail_valid <= 1'b0;
      tail_delay <= '0;
      done <= 1'b0;
    end else begin
      tail_valid <= pipe_valid[PIPE-1] && !issuing && pipe_valid[PIPE-2:0] == '0;
      tail_delay <= {tail_delay[1:0], tail_valid};
      tail <= tail ? !tail_delay[2] : tail_valid;
      done <= tail_delay[2];
    end
  end

  // WRITE
  always_comb begin
    write_en = 1'b0;
    write_addr = {1'b0, pipe_word[11]};
    write_data = sum_register[36:31] != '0 ? {1'b1, sum_register[36:6]} : {1'b0, sum_register[30:0]};
    if (tail_delay[2]) begin
      write_en = 1'b1;
      write_addr = SYMBOL_BASE + 8'(symbol);
      write_data = scaled;
    end else if (last) begin
      write_en = pipe_valid[13];
      write_addr = {1'b0, pipe_word[13]};
      write_data = scaled;
    end else begin
      write_en = pipe_valid[11];
    end
  end

endmodule
