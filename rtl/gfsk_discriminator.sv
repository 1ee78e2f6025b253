// Frequency of each bit centre, the angle of y[m] conj(y[m - 1]) less the found offset.
module gfsk_discriminator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [19:0] offset,         // 1/16 discriminator unit
  input  logic        in_valid,
  input  logic [1:0]  in_slot,        // 0 I[m - 1], 1 I[m], 2 Q[m - 1], 3 Q[m]
  input  logic [15:0] in_value,
  output logic        out_valid,
  output logic [20:0] out_frequency   // 1/16 discriminator unit
);

  // OPERANDS
  logic [15:0] i_previous;
  logic [15:0] i_current;
  logic [15:0] q_previous;
  logic [15:0] q_current;
  logic        pair_ready;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      case (in_slot)
        2'd0: i_previous <= in_value;
        2'd1: i_current <= in_value;
        2'd2: q_previous <= in_value;
        default: q_current <= in_value;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= in_valid && in_slot == 2'd3 && !clear;
    end
  end

  // NORMALIZE
  // Each sample is shifted left by the sign bits that its I and Q share, which changes no angle and
  // leaves the products at least 2^28, so no shifter is needed after the multiplier.
  function automatic logic [3:0] sign_bits(input logic [15:0] i, input logic [15:0] q);
    logic [15:0] magnitude;
    logic [3:0]  count;
    magnitude = (i ^ {16{i[15]}}) | (q ^ {16{q[15]}});
    count = 4'd15;
    for (int b = 0; b < 15; b++) begin
      if (magnitude[b]) begin
        count = 4'(14 - b);
      end
    end
    return count;
  endfunction

  logic [3:0] shift_previous_held;
  logic [3:0] shift_current_held;
  logic [3:0] shift_previous;
  logic [3:0] shift_current;

  assign shift_previous = pair_ready ? sign_bits(i_previous, q_previous) : shift_previous_held;
  assign shift_current = pair_ready ? sign_bits(i_current, q_current) : shift_current_held;

  always_ff @(posedge clk) begin
    if (pair_ready) begin
      shift_previous_held <= shift_previous;
      shift_current_held <= shift_current;
    end
  end

  // PRODUCT ISSUE
  // The products I[m-1] I[m], Q[m-1] Q[m], I[m-1] Q[m], Q[m-1] I[m] go out in four cycles from pair_ready.
  // I[m-1] is read last in the third and Q[m-1] in the fourth, before the next bit overwrites them.
  logic        issuing;
  logic [1:0]  issue_step;
  logic        issue_valid;
  logic [1:0]  issue_index;
  logic [15:0] issue_a;
  logic [15:0] issue_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_step <= '0;
      issue_valid <= 1'b0;
    end else if (clear) begin
      issuing <= 1'b0;
      issue_step <= '0;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pair_ready || issuing;
      if (pair_ready) begin
        issuing <= 1'b1;
        issue_step <= 2'd1;
      end else if (issuing) begin
        issuing <= issue_step != 2'd3;
        issue_step <= issue_step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_ready || issuing) begin
      issue_index <= issue_step;
      issue_a <= (issue_step[0] ? q_previous : i_previous) << shift_previous;
      issue_b <= (issue_step[0] ^ issue_step[1] ? q_current : i_current) << shift_current;
    end
  end

  // MULTIPLY
  // Two cycles: the halves of b are multiplied apart, and only the top 24 bits of the sum are kept.
  logic               half_valid;
  logic [1:0]         half_index;
  logic signed [24:0] low_half;
  logic signed [23:0] high_half;
  logic               product_valid;
  logic [1:0]         product_index;
  logic signed [23:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      half_valid <= issue_valid && !clear;
      product_valid <= half_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      half_index <= issue_index;
      low_half <= $signed(issue_a) * $signed({1'b0, issue_b[7:0]});
      high_half <= $signed(issue_a) * $signed(issue_b[15:8]);
    end
    if (half_valid) begin
      product_index <= half_index;
      product <= high_half + 24'(low_half >>> 8);
    end
  end

  // ACCUMULATE AND FOLD
  // A vector in the left half-plane is turned by pi, by the complement of both parts, because the steps
  // reach only 100 degrees. The angle starts at 8, which rounds the output to 1/16 unit.
  logic signed [24:0] real_part;
  logic signed [23:0] imag_first;
  logic signed [24:0] imag_part;
  logic               engine_start;
  logic signed [22:0] top_real;
  logic signed [22:0] top_imag;
  logic [23:0]        engine_x;
  logic [24:0]        engine_y;
  logic [23:0]        engine_angle;
  logic               engine_zero;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_index)
        2'd0: real_part <= 25'(product);
        2'd1: real_part <= real_part + 25'(product);
        2'd2: imag_first <= product;
        default: begin
        end
      endcase
    end
  end

  assign imag_part = 25'(imag_first) - 25'(product);
  assign engine_start = product_valid && product_index == 2'd3;
  assign top_real = 23'(real_part >>> 2);
  assign top_imag = 23'(imag_part >>> 2);
  assign engine_x = {2'b00, top_real[21:0] ^ {22{top_real[22]}}};
  assign engine_y = 25'($signed(top_imag ^ {23{top_real[22]}}));
  assign engine_angle = top_real[22] ? 24'h800008 : 24'h000008;
  assign engine_zero = real_part == '0 && imag_part == '0;

  // ANGLE
  logic        head_valid;
  logic [23:0] head_x;
  logic [24:0] head_y;
  logic [23:0] head_angle;
  logic        head_zero;

  gfsk_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .x_in      (engine_x),
    .y_in      (engine_y),
    .angle_in  (engine_angle),
    .zero_in   (engine_zero),
    .out_valid (head_valid),
    .out_x     (head_x),
    .out_y     (head_y),
    .out_angle (head_angle),
    .out_zero  (head_zero)
  );

  gfsk_cordic_tail u_cordic_tail (
    .clk       (clk),
    .rst_n     (rst_n),
    .offset    (offset),
    .start     (head_valid),
    .x_in      (head_x),
    .y_in      (head_y),
    .angle_in  (head_angle),
    .zero_in   (head_zero),
    .out_valid (out_valid),
    .out_angle (out_frequency)
  );

endmodule
