// Last eight CORDIC steps, where x no longer changes, and the removal of the found offset.
module gfsk_cordic_tail
  import gfsk_atan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] offset,         // 2 pi / 2^20
  input  logic        start,
  input  logic [23:0] x_in,
  input  logic [24:0] y_in,
  input  logic [23:0] angle_in,
  input  logic        zero_in,
  output logic        out_valid,
  output logic [20:0] out_angle       // 2 pi / 2^20
);

  localparam int FIRST_STEP = 12;
  localparam int LAST_CYCLE = 3;

  // STATE
  logic               busy;
  logic               settled;
  logic [1:0]         step;
  logic               zero;
  logic signed [24:0] x;
  logic signed [24:0] y;
  logic [23:0]        angle;
  logic [4:0]         index;

  assign index = 5'(FIRST_STEP) + {2'b00, step, 1'b0};

  // TWO STEPS A CYCLE
  logic               turn_first;
  logic signed [24:0] y_first;
  logic [23:0]        angle_first;
  logic               turn_second;
  logic signed [24:0] y_second;
  logic [23:0]        angle_second;

  assign turn_first = ~y[24];
  assign y_first = (turn_first ? y - x : y + x) <<< 1;
  assign angle_first = turn_first ? angle + ARCTANGENT[index] : angle - ARCTANGENT[index];
  assign turn_second = ~y_first[24];
  assign y_second = (turn_second ? y_first - x : y_first + x) <<< 1;
  assign angle_second = turn_second ? angle_first + ARCTANGENT[index+5'd1] : angle_first - ARCTANGENT[index+5'd1];

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      settled <= 1'b0;
      step <= '0;
    end else begin
      settled <= busy && step == 2'(LAST_CYCLE);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 2'(LAST_CYCLE);
        step <= step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      zero <= zero_in;
      x <= 25'(x_in);
      y <= $signed(y_in);
      angle <= angle_in;
    end else if (busy) begin
      y <= y_second;
      angle <= angle_second;
    end
  end

  // OFFSET REMOVAL
  // The angle came in with 8 added, so its top 20 bits are already rounded to the output unit.
  logic signed [20:0] angle_top;

  assign angle_top = zero ? 21'sd0 : 21'($signed(angle[23:4]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= settled;
    end
  end

  always_ff @(posedge clk) begin
    if (settled) begin
      out_angle <= angle_top - 21'($signed(offset));
    end
  end

endmodule
