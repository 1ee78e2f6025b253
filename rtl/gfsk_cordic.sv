// First twelve steps of the vectoring CORDIC that turns a discriminator product into an angle.
module gfsk_cordic
  import gfsk_atan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] x_in,           // right half-plane, x >= 0
  input  logic [24:0] y_in,
  input  logic [23:0] angle_in,       // 2 pi / 2^24
  input  logic        zero_in,
  output logic        out_valid,
  output logic [23:0] out_x,
  output logic [24:0] out_y,
  output logic [23:0] out_angle,
  output logic        out_zero
);

  localparam int LAST_CYCLE = 5;

  // STATE
  // y is kept as y * 2^i, which stays within twice x, so its update needs no shift. Only the x update
  // shifts, by 2i, and the tail drops it once 2i reaches the width.
  logic               busy;
  logic [2:0]         step;
  logic               zero;
  logic signed [23:0] x;
  logic signed [24:0] y;
  logic [23:0]        angle;

  // FIRST STEP OF THE CYCLE
  logic               turn_first;
  logic signed [23:0] y_shift_first;
  logic signed [23:0] x_first;
  logic signed [24:0] y_first;
  logic [23:0]        angle_first;

  assign turn_first = ~y[24];
  assign y_shift_first = 24'(y >>> {step, 2'b00});
  assign x_first = turn_first ? x + y_shift_first : x - y_shift_first;
  assign y_first = (turn_first ? y - 25'(x) : y + 25'(x)) <<< 1;
  assign angle_first = turn_first ? angle + ARCTANGENT[{1'b0, step, 1'b0}] : angle - ARCTANGENT[{1'b0, step, 1'b0}];

  // SECOND STEP OF THE CYCLE
  logic               turn_second;
  logic signed [23:0] y_shift_second;
  logic signed [23:0] x_second;
  logic signed [24:0] y_second;
  logic [23:0]        angle_second;

  assign turn_second = ~y_first[24];
  assign y_shift_second = 24'(y_first >>> {step, 2'b10});
  assign x_second = turn_second ? x_first + y_shift_second : x_first - y_shift_second;
  assign y_second = (turn_second ? y_first - 25'(x_first) : y_first + 25'(x_first)) <<< 1;
  assign angle_second = turn_second ? angle_first + ARCTANGENT[{1'b0, step, 1'b1}]
                                    : angle_first - ARCTANGENT[{1'b0, step, 1'b1}];

  // CONTROL
  // A new vector may start in the last cycle of the previous one, which then goes to the tail.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != 3'(LAST_CYCLE);
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      zero <= zero_in;
      x <= $signed(x_in);
      y <= $signed(y_in);
      angle <= angle_in;
    end else if (busy) begin
      x <= x_second;
      y <= y_second;
      angle <= angle_second;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(start && busy && step != 3'(LAST_CYCLE)));
  end

  assign out_valid = busy && step == 3'(LAST_CYCLE);
  assign out_x = x_second;
  assign out_y = y_second;
  assign out_angle = angle_second;
  assign out_zero = zero;

endmodule
