// Slicer, bit classes and the running sums of the GFSK figures.
module gfsk_stats (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               pp,
  input  logic               in_valid,
  input  logic [20:0]        in_frequency,
  output logic               finished,
  output logic [29:0]        sum_all,        // every bit
  output logic [29:0]        sum_b_field,    // bits 96 to 415
  output logic [38:0]        sum_running,    // partial B-field sums before each bit
  output logic [2:0][29:0]   class_sum,      // s f, by class: run, alternation, edge
  output logic [2:0][8:0]    class_count,
  output logic [2:0][9:0]    class_balance,  // sum of s
  output logic [2:0][16:0]   class_moment,   // sum of s (2i - 511), B-field only
  output logic [5:0]         sfield_errors
);

  localparam logic [31:0] SFIELD_RFP = 32'hAAAA_E98A;
  localparam int LAST_BIT = 415;
  localparam int B_FIELD = 96;
  localparam int SFIELD_BITS = 32;

  // BIT HISTORY
  logic [8:0]  bit_count;
  logic [20:0] frequency_previous;
  logic        sign_previous;
  logic        sign_before;
  logic        sign_current;

  assign sign_current = ~in_frequency[20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      finished <= 1'b0;
    end else if (clear) begin
      bit_count <= '0;
      finished <= 1'b0;
    end else begin
      finished <= in_valid && bit_count == 9'(LAST_BIT);
      if (in_valid) begin
        bit_count <= bit_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      frequency_previous <= in_frequency;
      sign_previous <= sign_current;
      sign_before <= sign_previous;
    end
  end

  // OFFSET AND B-FIELD SUMS
  // Each bit adds the B-field sum before it, which gives sum (415 - i) f[i] without a multiplier.
  logic in_b_field;

  assign in_b_field = bit_count >= 9'(B_FIELD);

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_all <= '0;
      sum_b_field <= '0;
      sum_running <= '0;
    end else if (in_valid) begin
      sum_all <= sum_all + 30'($signed(in_frequency));
      if (in_b_field) begin
        sum_b_field <= sum_b_field + 30'($signed(in_frequency));
        sum_running <= sum_running + 39'($signed(sum_b_field));
      end
    end
  end

  // CLASSES
  // Bit i is classed when bit i + 1 arrives, so bits 1 to 414 are classed at arrivals 2 to 415.
  logic        classify;
  logic [1:0]  class_index;
  logic [29:0] class_sum_next;
  logic [10:0] centre;

  assign classify = in_valid && bit_count >= 9'd2;
  assign centre = 11'({bit_count, 1'b0}) - 11'd513;

  always_comb begin
    if (sign_before == sign_previous && sign_previous == sign_current) begin
      class_index = 2'd0;
    end else if (sign_before == sign_current) begin
      class_index = 2'd1;
    end else begin
      class_index = 2'd2;
    end
  end

  logic [29:0] sum_selected;
  logic [8:0]  count_selected;
  logic [9:0]  balance_selected;
  logic [16:0] moment_selected;
  logic [16:0] moment_step;

  always_comb begin
    case (class_index)
      2'd0: begin
        sum_selected = class_sum[0];
        count_selected = class_count[0];
        balance_selected = class_balance[0];
        moment_selected = class_moment[0];
      end
      2'd1: begin
        sum_selected = class_sum[1];
        count_selected = class_count[1];
        balance_selected = class_balance[1];
        moment_selected = class_moment[1];
      end
      default: begin
        sum_selected = class_sum[2];
        count_selected = class_count[2];
        balance_selected = class_balance[2];
        moment_selected = class_moment[2];
      end
    endcase
  end

  assign class_sum_next = sign_previous ? sum_selected + 30'($signed(frequency_previous))
                                        : sum_selected - 30'($signed(frequency_previous));

  // The moment only counts in the B-field.
  always_comb begin
    if (bit_count <= 9'(B_FIELD)) begin
      moment_step = '0;
    end else if (sign_previous) begin
      moment_step = 17'($signed(centre));
    end else begin
      moment_step = -17'($signed(centre));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      class_sum <= '0;
      class_count <= '0;
      class_balance <= '0;
      class_moment <= '0;
    end else if (classify) begin
      for (int c = 0; c < 3; c++) begin
        if (class_index == 2'(c)) begin
          class_sum[c] <= class_sum_next;
          class_count[c] <= count_selected + 9'd1;
          class_balance[c] <= sign_previous ? balance_selected + 10'd1 : balance_selected - 10'd1;
          class_moment[c] <= moment_selected + moment_step;
        end
      end
    end
  end

  // S-FIELD ERRORS
  // Decisions are taken as for an RFP burst, so a PP burst is compared with the inverted word.
  logic expected_bit;

  assign expected_bit = SFIELD_RFP[5'(SFIELD_BITS - 1) - bit_count[4:0]] ^ pp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfield_errors <= '0;
    end else if (clear) begin
      sfield_errors <= '0;
    end else if (in_valid && bit_count < 9'(SFIELD_BITS) && sign_current != expected_bit) begin
      sfield_errors <= sfield_errors + 6'd1;
    end
  end

endmodule
