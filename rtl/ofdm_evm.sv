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
  // so the two never meet.
  logic [31:0]        z_held;
  logic               square_turn;
  logic signed [16:0] rotated_re;
  logic signed [16:0] rotated_im;

  always_ff @(posedge clk) begin
    z_held <= z_data;
  end

  always_ff @(posedge clk) begin
    rotated_re <= 17'(product_re[32:14] + 19'(product_re[13]));
    rotated_im <= 17'(product_im[32:14] + 19'(product_im[13]));
  end

  // ERROR TO THE QPSK DECISION
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  logic [22:0]        error_power;          // Q16

  function automatic logic signed [15:0] decision_error(input logic signed [16:0] value);
    logic signed [17:0] error;
    error = 18'(value) - (value[16] ? -18'sd4096 : 18'sd4096);
    if (error > 18'sd32767) begin
      decision_error = 16'sd32767;
    end else if (error < -18'sd32767) begin
      decision_error = -16'sd32767;
    end else begin
      decision_error = 16'(error);
    end
  endfunction

  always_ff @(posedge clk) begin
    error_re <= decision_error(rotated_re);
    error_im <= decision_error(rotated_im);
  end

  // |E|^2 is the real part of E conj(E).
  assign square_turn = pipe_valid[7];
  assign product_a_re = square_turn ? error_re : $signed(z_held[31:16]);
  assign product_a_im = square_turn ? error_im : $signed(z_held[15:0]);
  assign product_b_re = square_turn ? error_re : rotation_re;
  assign product_b_im = square_turn ? -error_im : rotation_im;
  assign error_power = product_re[30:8];

  // SUBCARRIER SUMS
  // The old sum is read nine cycles after Z, so that it meets the error power.
  logic [26:0] old_sum;
  logic [26:0] new_sum;

  assign sum_read_en = pipe_valid[8] && !first;
  assign sum_read_addr = {1'b0, pipe_word[8]};
  assign old_sum = first ? '0 : sum_data[26:0];

  ofdm_adder #(
    .WIDTH(27)
  ) u_carrier_sum (
    .a(old_sum),
    .b(27'(error_power)),
    .carry_in(1'b0),
    .sum(new_sum)
  );

  // SYMBOL SUM
  logic [29:0] symbol_sum;
  logic [29:0] symbol_next;

  ofdm_adder #(
    .WIDTH(30)
  ) u_symbol_sum (
    .a(symbol_sum),
    .b(30'(error_power)),
    .carry_in(1'b0),
    .sum(symbol_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_sum <= '0;
    end else if (start) begin
      symbol_sum <= '0;
    end else if (pipe_valid[10]) begin
      symbol_sum <= symbol_next;
    end
  end

  // SCALING
  // One multiplier scales the subcarrier sums of the last symbol and then the symbol sum.
  // 585 * 2^-16 is 1 / 112 and 585 * 2^-17 is 1 / 224, both within 0.03%.
  logic [26:0] sum_register;
  logic        tail;
  logic        tail_valid;
  logic [2:0]  tail_delay;
  logic [39:0] scale_product;
  logic [4:0]  scale_shift;
  logic [31:0] scaled;

  always_ff @(posedge clk) begin
    scale_product <= (tail ? 30'(symbol_sum) : 30'(sum_register)) * (tail ? 10'd585 : carrier_scale);
    scale_shift <= tail ? (n128 ? 5'd17 : 5'd16) : carrier_shift;
    scaled <= 32'(scale_product >> scale_shift);
  end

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
    write_data = {5'b0, sum_register};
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
