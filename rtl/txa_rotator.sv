// Rotates a complex sample by minus the angle of a 24-bit phase word.
module txa_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [23:0] phase,
  output logic        out_valid,
  output logic [16:0] out_i,
  output logic [16:0] out_q
);

  // TABLE LOOKUP
  // The phase is rounded to 1,024 points a turn and looked up in one octant, with 14-bit entries.
  // A plain lookup leaves spurs near -55 dB that can land on one subcarrier, so the residual
  // of at most half a point is applied to first order.
  logic [9:0]         coarse;
  logic [7:0]         index;
  logic [17:0]        table_cosine;
  logic [17:0]        table_sine;
  logic signed [7:0]  residual;
  logic signed [15:0] residual_scaled;

  assign coarse = phase[23:14] + {9'd0, phase[13]};
  assign index = coarse[7] ? 8'd128 - {1'b0, coarse[6:0]} : {1'b0, coarse[6:0]};
  assign residual = 8'((15'($signed(phase[13:0])) + 15'sd64) >>> 7);

  // 201 / 128 is 2 pi / 4, so the residual comes out in units of 2^-15 rad
  assign residual_scaled = residual * 16'sd201 + 16'sd64;

  txa_sine_rom u_sine_rom (
    .index,
    .cosine(table_cosine),
    .sine(table_sine)
  );

  // STAGE 1
  logic               valid_1;
  logic signed [15:0] sample_i_1;
  logic signed [15:0] sample_q_1;
  logic [2:0]         octant_1;
  logic [13:0]        cosine_1;      // Q13
  logic [13:0]        sine_1;
  logic signed [7:0]  delta_1;       // 2^-15 rad

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_i_1 <= in_i;
    sample_q_1 <= in_q;
    octant_1 <= coarse[9:7];
    cosine_1 <= table_cosine[17:4];
    sine_1 <= table_sine[17:4];
    delta_1 <= 8'(residual_scaled >>> 7);
  end

  // UNFOLD TO THE FULL TURN
  logic [1:0]         quadrant;
  logic signed [14:0] octant_cosine;
  logic signed [14:0] octant_sine;
  logic signed [14:0] cosine;
  logic signed [14:0] sine;

  assign quadrant = octant_1[2:1] + {1'b0, octant_1[0]};
  assign octant_cosine = $signed({1'b0, cosine_1});
  assign octant_sine = octant_1[0] ? -$signed({1'b0, sine_1}) : $signed({1'b0, sine_1});

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = octant_cosine;
        sine = octant_sine;
      end
      2'd1: begin
        cosine = -octant_sine;
        sine = octant_cosine;
      end
      2'd2: begin
        cosine = -octant_cosine;
        sine = -octant_sine;
      end
      default: begin
        cosine = octant_sine;
        sine = -octant_cosine;
      end
    endcase
  end

  // FIRST-ORDER CORRECTION
  logic signed [22:0] cosine_shift;
  logic signed [22:0] sine_shift;

  assign cosine_shift = cosine * delta_1 + 23'sd16384;
  assign sine_shift = sine * delta_1 + 23'sd16384;

  // STAGE 2
  logic               valid_2;
  logic signed [15:0] sample_i_2;
  logic signed [15:0] sample_q_2;
  logic signed [15:0] cosine_2;      // Q13
  logic signed [15:0] sine_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    sample_i_2 <= sample_i_1;
    sample_q_2 <= sample_q_1;
    cosine_2 <= 16'(cosine) - 16'(sine_shift >>> 15);
    sine_2 <= 16'(sine) + 16'(cosine_shift >>> 15);
  end

  // STAGE 3
  // The products are registered apart and cut to bit 8, so that each stage holds one operation.
  logic               valid_3;
  logic signed [22:0] i_cosine_3;
  logic signed [22:0] q_sine_3;
  logic signed [22:0] q_cosine_3;
  logic signed [22:0] i_sine_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    i_cosine_3 <= 23'(32'(sample_i_2 * cosine_2) >>> 8);
    q_sine_3 <= 23'(32'(sample_q_2 * sine_2) >>> 8);
    q_cosine_3 <= 23'(32'(sample_q_2 * cosine_2) >>> 8);
    i_sine_3 <= 23'(32'(sample_i_2 * sine_2) >>> 8);
  end

  // ROUND
  // A 16-bit sample turned by any angle stays within +/-46,341, so 17 bits hold it unsaturated.
  logic signed [24:0] real_sum;
  logic signed [24:0] imag_sum;

  assign real_sum = 25'(i_cosine_3) + 25'(q_sine_3) + 25'sd16;
  assign imag_sum = 25'(q_cosine_3) - 25'(i_sine_3) + 25'sd16;

  // STAGE 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= 17'(real_sum >>> 5);
    out_q <= 17'(imag_sum >>> 5);
  end

endmodule
