// Rotates a complex sample by minus the angle of a 24-bit phase word.
module txa_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [23:0] phase,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // COARSE ANGLE AND RESIDUAL
  // The phase is rounded to 1,024 points a turn and looked up in one octant.
  // The residual of at most half a point is applied to first order in stage 2.
  logic [9:0]         coarse;
  logic [7:0]         index;
  logic signed [13:0] residual;
  logic signed [26:0] residual_scaled;
  logic [17:0]        table_cosine;
  logic [17:0]        table_sine;

  assign coarse = phase[23:14] + {9'd0, phase[13]};
  assign index = coarse[7] ? 8'd128 - {1'b0, coarse[6:0]} : {1'b0, coarse[6:0]};
  assign residual = $signed(phase[13:0]);

  // 6,434 / 2^16 is 2 pi / 64, so the residual comes out in units of 2^-18 rad
  assign residual_scaled = residual * 27'sd6434 + 27'sd32768;

  txa_sine_rom u_sine_rom (
    .index  (index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // STAGE 1
  logic                valid_1;
  logic signed [15:0]  sample_i_1;
  logic signed [15:0]  sample_q_1;
  logic [2:0]          octant_1;
  logic [17:0]         cosine_1;
  logic [17:0]         sine_1;
  logic signed [10:0]  delta_1;       // 2^-18 rad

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
    cosine_1 <= table_cosine;
    sine_1 <= table_sine;
    delta_1 <= 11'(residual_scaled >>> 16);
  end

  // UNFOLD TO THE FULL TURN
  logic [1:0]         quadrant;
  logic signed [18:0] octant_cosine;
  logic signed [18:0] octant_sine;
  logic signed [18:0] coarse_cosine;
  logic signed [18:0] coarse_sine;

  assign quadrant = octant_1[2:1] + {1'b0, octant_1[0]};
  assign octant_cosine = $signed({1'b0, cosine_1});
  assign octant_sine = octant_1[0] ? -$signed({1'b0, sine_1}) : $signed({1'b0, sine_1});

  always_comb begin
    case (quadrant)
      2'd0: begin
        coarse_cosine = octant_cosine;
        coarse_sine = octant_sine;
      end
      2'd1: begin
        coarse_cosine = -octant_sine;
        coarse_sine = octant_cosine;
      end
      2'd2: begin
        coarse_cosine = -octant_cosine;
        coarse_sine = -octant_sine;
      end
      default: begin
        coarse_cosine = octant_sine;
        coarse_sine = -octant_cosine;
      end
    endcase
  end

  // FIRST-ORDER CORRECTION
  logic signed [11:0] cosine_top;
  logic signed [11:0] sine_top;
  logic signed [22:0] cosine_shift;
  logic signed [22:0] sine_shift;
  logic signed [18:0] fine_cosine;
  logic signed [18:0] fine_sine;

  assign cosine_top = coarse_cosine[18:7];
  assign sine_top = coarse_sine[18:7];
  assign cosine_shift = cosine_top * delta_1 + 23'sd1024;
  assign sine_shift = sine_top * delta_1 + 23'sd1024;
  assign fine_cosine = coarse_cosine - 19'(sine_shift >>> 11);
  assign fine_sine = coarse_sine + 19'(cosine_shift >>> 11);

  // STAGE 2
  logic                valid_2;
  logic signed [15:0]  sample_i_2;
  logic signed [15:0]  sample_q_2;
  logic signed [18:0]  cosine_2;      // Q17
  logic signed [18:0]  sine_2;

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
    cosine_2 <= fine_cosine;
    sine_2 <= fine_sine;
  end

  // SPLIT PRODUCTS
  // Each coefficient is cut at bit 10 so that the products finish over two stages.
  logic signed [10:0] cosine_low;
  logic signed [10:0] sine_low;
  logic signed [8:0]  cosine_high;
  logic signed [8:0]  sine_high;

  assign cosine_low = $signed({1'b0, cosine_2[9:0]});
  assign sine_low = $signed({1'b0, sine_2[9:0]});
  assign cosine_high = cosine_2[18:10];
  assign sine_high = sine_2[18:10];

  // STAGE 3
  logic                valid_3;
  logic signed [27:0]  real_low_3;
  logic signed [25:0]  real_high_3;
  logic signed [27:0]  imag_low_3;
  logic signed [25:0]  imag_high_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    real_low_3 <= 28'(sample_i_2 * cosine_low) + 28'(sample_q_2 * sine_low);
    real_high_3 <= 26'(sample_i_2 * cosine_high) + 26'(sample_q_2 * sine_high);
    imag_low_3 <= 28'(sample_q_2 * cosine_low) - 28'(sample_i_2 * sine_low);
    imag_high_3 <= 26'(sample_q_2 * cosine_high) - 26'(sample_i_2 * sine_high);
  end

  // ROUND AND SATURATE
  logic signed [36:0] real_sum;
  logic signed [36:0] imag_sum;

  assign real_sum = $signed({real_high_3, 10'd0}) + 37'(real_low_3) + 37'sd65536;
  assign imag_sum = $signed({imag_high_3, 10'd0}) + 37'(imag_low_3) + 37'sd65536;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // STAGE 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= saturate(20'(real_sum >>> 17));
    out_q <= saturate(20'(imag_sum >>> 17));
  end

endmodule
