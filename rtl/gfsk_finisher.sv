// Sequential finisher that turns the GFSK sums into the figures with a serial multiplier and divider.
module gfsk_finisher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             start,
  input  logic [29:0]      sum_all,
  input  logic [29:0]      sum_b_field,
  input  logic [38:0]      sum_running,
  input  logic [2:0][29:0] class_sum,
  input  logic [2:0][8:0]  class_count,
  input  logic [2:0][9:0]  class_balance,
  input  logic [2:0][16:0] class_moment,
  output logic             finish,
  output logic [31:0]      f0,
  output logic [2:0][31:0] deviation,       // run, alternation, edge
  output logic [31:0]      drift
);

  localparam int ACC_WIDTH = 42;
  localparam int FACTOR_WIDTH = 18;
  localparam int DIVISOR_WIDTH = 15;
  localparam int RESULT_WIDTH = 25;
  localparam int BITS = 416;
  localparam int B_FIELD_SPAN = 319;
  // 319 / (sum of (2i - 511)^2 / 2 over bits 96 to 415), so drift = sum (2i - 511) g[i] / 17,120
  localparam int DRIFT_DIVISOR = 17120;

  typedef enum logic [3:0] {
    A_SUM_ALL,
    A_CLASS_SUM,
    A_F0,
    A_SUM_B_FIELD,
    A_SUM_RUNNING,
    A_DEVIATION
  } operand_t;

  typedef enum logic [2:0] {
    B_ONE,
    B_BALANCE,
    B_SPAN,
    B_TWO,
    B_MOMENT
  } factor_t;

  typedef enum logic [1:0] {
    D_BITS,
    D_COUNT,
    D_DRIFT
  } divisor_t;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    MULTIPLY,
    ABSOLUTE,
    DIVIDE,
    SIGN,
    STORE
  } phase_t;

  // PROGRAM
  // F0 = sum f / 416, D_c = (S_c - F0 T_c) / N_c, drift = (319 F_B - 2 R - sum D_c M_c) / 17,120
  localparam int LAST_STEP = 16;

  logic [4:0] step;
  logic       step_divide;
  logic       step_clear;
  logic       step_subtract;
  operand_t   step_operand;
  factor_t    step_factor;
  divisor_t   step_divisor;
  logic [1:0] step_class;

  always_comb begin
    step_divide = 1'b0;
    step_clear = 1'b0;
    step_subtract = 1'b0;
    step_operand = A_SUM_ALL;
    step_factor = B_ONE;
    step_divisor = D_BITS;
    step_class = 2'd0;
    case (step)
      5'd0: step_clear = 1'b1;
      5'd1: step_divide = 1'b1;
      5'd2, 5'd5, 5'd8: begin
        step_clear = 1'b1;
        step_operand = A_CLASS_SUM;
        step_class = 2'((step - 5'd2) / 5'd3);
      end
      5'd3, 5'd6, 5'd9: begin
        step_subtract = 1'b1;
        step_operand = A_F0;
        step_factor = B_BALANCE;
        step_class = 2'((step - 5'd3) / 5'd3);
      end
      5'd4, 5'd7, 5'd10: begin
        step_divide = 1'b1;
        step_divisor = D_COUNT;
        step_class = 2'((step - 5'd4) / 5'd3);
      end
      5'd11: begin
        step_clear = 1'b1;
        step_operand = A_SUM_B_FIELD;
        step_factor = B_SPAN;
      end
      5'd12: begin
        step_subtract = 1'b1;
        step_operand = A_SUM_RUNNING;
        step_factor = B_TWO;
      end
      5'd13, 5'd14, 5'd15: begin
        step_subtract = 1'b1;
        step_operand = A_DEVIATION;
        step_factor = B_MOMENT;
        step_class = 2'(step - 5'd13);
      end
      default: begin
        step_divide = 1'b1;
        step_divisor = D_DRIFT;
      end
    endcase
  end

  // RESULTS
  // The figures fit in 25 bits (drift is below 2^24), and the ports carry them sign-extended.
  logic [RESULT_WIDTH-1:0]        f0_held;
  logic [2:0][RESULT_WIDTH-1:0]   deviation_held;
  logic [RESULT_WIDTH-1:0]        drift_held;

  assign f0 = 32'($signed(f0_held));
  assign drift = 32'($signed(drift_held));
  for (genvar c = 0; c < 3; c++) begin : g_deviation
    assign deviation[c] = 32'($signed(deviation_held[c]));
  end

  // OPERANDS
  logic [29:0]              class_sum_selected;
  logic [RESULT_WIDTH-1:0]  deviation_selected;
  logic [9:0]               balance_selected;
  logic [16:0]              moment_selected;
  logic [8:0]               count_selected;
  logic [ACC_WIDTH-1:0]     operand;
  logic [FACTOR_WIDTH-1:0]  factor;
  logic [DIVISOR_WIDTH-1:0] divisor;

  always_comb begin
    case (step_class)
      2'd0: begin
        class_sum_selected = class_sum[0];
        deviation_selected = deviation_held[0];
        balance_selected = class_balance[0];
        moment_selected = class_moment[0];
        count_selected = class_count[0];
      end
      2'd1: begin
        class_sum_selected = class_sum[1];
        deviation_selected = deviation_held[1];
        balance_selected = class_balance[1];
        moment_selected = class_moment[1];
        count_selected = class_count[1];
      end
      default: begin
        class_sum_selected = class_sum[2];
        deviation_selected = deviation_held[2];
        balance_selected = class_balance[2];
        moment_selected = class_moment[2];
        count_selected = class_count[2];
      end
    endcase
  end

  always_comb begin
    case (step_operand)
      A_CLASS_SUM: operand = ACC_WIDTH'($signed(class_sum_selected));
      A_F0: operand = ACC_WIDTH'($signed(f0_held));
      A_SUM_B_FIELD: operand = ACC_WIDTH'($signed(sum_b_field));
      A_SUM_RUNNING: operand = ACC_WIDTH'($signed(sum_running));
      A_DEVIATION: operand = ACC_WIDTH'($signed(deviation_selected));
      default: operand = ACC_WIDTH'($signed(sum_all));
    endcase
  end

  always_comb begin
    case (step_factor)
      B_BALANCE: factor = FACTOR_WIDTH'($signed(balance_selected));
      B_SPAN: factor = FACTOR_WIDTH'(B_FIELD_SPAN);
      B_TWO: factor = FACTOR_WIDTH'(2);
      B_MOMENT: factor = FACTOR_WIDTH'($signed(moment_selected));
      default: factor = FACTOR_WIDTH'(1);
    endcase
  end

  always_comb begin
    case (step_divisor)
      D_COUNT: divisor = DIVISOR_WIDTH'(count_selected);
      D_DRIFT: divisor = DIVISOR_WIDTH'(DRIFT_DIVISOR);
      default: divisor = DIVISOR_WIDTH'(BITS);
    endcase
  end

  // DATAPATH
  phase_t                    phase;
  logic [5:0]                count;
  logic [ACC_WIDTH-1:0]      accumulator;
  logic [ACC_WIDTH-1:0]      multiplicand;
  logic [FACTOR_WIDTH-1:0]   multiplier;
  logic [DIVISOR_WIDTH:0]    remainder;
  logic                      negative;

  // The factor's top bit weighs -2^17, so the last partial product is taken with the other sign.
  logic                      partial_subtract;
  logic                      negate;
  logic [ACC_WIDTH-1:0]      adder_a;
  logic [ACC_WIDTH-1:0]      adder_b;
  logic                      adder_carry;
  logic [ACC_WIDTH-1:0]      adder_sum;
  logic [DIVISOR_WIDTH+1:0]  trial;

  assign partial_subtract = step_subtract ^ (count == 6'(FACTOR_WIDTH - 1));
  assign negate = phase == ABSOLUTE || phase == SIGN;
  assign adder_a = negate ? '0 : accumulator;
  assign adder_b = negate ? ~accumulator : (partial_subtract ? ~multiplicand : multiplicand);
  assign adder_carry = negate || partial_subtract;

  assign adder_sum = adder_a + adder_b + ACC_WIDTH'(adder_carry);

  assign trial = {remainder, accumulator[ACC_WIDTH-1]} - {2'b00, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      count <= '0;
    end else if (clear) begin
      phase <= IDLE;
      step <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= LOAD;
            step <= '0;
          end
        end
        LOAD: begin
          count <= '0;
          phase <= step_divide ? ABSOLUTE : MULTIPLY;
        end
        MULTIPLY: begin
          count <= count + 6'd1;
          if (count == 6'(FACTOR_WIDTH - 1)) begin
            phase <= STORE;
          end
        end
        ABSOLUTE: begin
          phase <= DIVIDE;
        end
        DIVIDE: begin
          count <= count + 6'd1;
          if (count == 6'(ACC_WIDTH - 1)) begin
            phase <= SIGN;
          end
        end
        SIGN: begin
          phase <= STORE;
        end
        default: begin
          step <= step + 5'd1;
          phase <= (step == 5'(LAST_STEP)) ? IDLE : LOAD;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      LOAD: begin
        multiplicand <= operand;
        multiplier <= factor;
        remainder <= '0;
        if (step_clear) begin
          accumulator <= '0;
        end
      end
      MULTIPLY: begin
        if (multiplier[0]) begin
          accumulator <= adder_sum;
        end
        multiplicand <= multiplicand << 1;
        multiplier <= multiplier >> 1;
      end
      ABSOLUTE: begin
        negative <= accumulator[ACC_WIDTH-1];
        if (accumulator[ACC_WIDTH-1]) begin
          accumulator <= adder_sum;
        end
      end
      DIVIDE: begin
        if (!trial[DIVISOR_WIDTH+1]) begin
          remainder <= trial[DIVISOR_WIDTH:0];
          accumulator <= {accumulator[ACC_WIDTH-2:0], 1'b1};
        end else begin
          remainder <= {remainder[DIVISOR_WIDTH-1:0], accumulator[ACC_WIDTH-1]};
          accumulator <= {accumulator[ACC_WIDTH-2:0], 1'b0};
        end
      end
      SIGN: begin
        if (negative) begin
          accumulator <= adder_sum;
        end
      end
      default: begin
      end
    endcase
  end

  // STORE
  // A class with no bits has no deviation, and its divide is skipped by writing 0.
  logic store_result;

  assign store_result = phase == STORE && step_divide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f0_held <= '0;
      deviation_held <= '0;
      drift_held <= '0;
    end else if (store_result) begin
      case (step_divisor)
        D_BITS: f0_held <= accumulator[RESULT_WIDTH-1:0];
        D_COUNT: begin
          for (int c = 0; c < 3; c++) begin
            if (step_class == 2'(c)) begin
              deviation_held[c] <= (divisor == '0) ? '0 : accumulator[RESULT_WIDTH-1:0];
            end
          end
        end
        default: drift_held <= accumulator[RESULT_WIDTH-1:0];
      endcase
    end
  end

  assign finish = phase == STORE && step == 5'(LAST_STEP);

endmodule
