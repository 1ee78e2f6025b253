// CORDIC vectoring of the common phase sum: its angle, and exp(-j angle) replayed on a unit vector.
module ofdm_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [21:0] in_re,       // positive, angle within +/-45 degrees
  input  logic signed [21:0] in_im,
  output logic               done,
  output logic signed [15:0] rotation_re,  // Q14
  output logic signed [15:0] rotation_im,
  output logic signed [22:0] angle         // turns * 2^24
);

  localparam logic signed [17:0] INVERSE_GAIN = 18'sd9949;   // 0.607253 in Q14

  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [17:0] unit_re;
  logic signed [17:0] unit_im;
  logic [3:0]         step;
  logic               running;
  logic               toward;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic signed [17:0] re_shifted;
  logic signed [17:0] im_shifted;
  logic [21:0]        step_angle;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= running && step == 4'd15;
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        running <= step != 4'd15;
        step <= step + 4'd1;
      end
    end
  end

  // STEP ANGLES, atan(2^-step) in turns * 2^24
  always_comb begin
    case (step)
      4'd0: step_angle = 22'd2097152;
      4'd1: step_angle = 22'd1238021;
      4'd2: step_angle = 22'd654136;
      4'd3: step_angle = 22'd332050;
      4'd4: step_angle = 22'd166669;
      4'd5: step_angle = 22'd83416;
      4'd6: step_angle = 22'd41718;
      4'd7: step_angle = 22'd20860;
      4'd8: step_angle = 22'd10430;
      4'd9: step_angle = 22'd5215;
      4'd10: step_angle = 22'd2608;
      4'd11: step_angle = 22'd1304;
      4'd12: step_angle = 22'd652;
      4'd13: step_angle = 22'd326;
      4'd14: step_angle = 22'd163;
      default: step_angle = 22'd81;
    endcase
  end

  // MICRO-ROTATIONS
  // Each vectoring step turns both vectors the same way, so the unit vector ends at -angle.
  assign toward = !y[23];
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign re_shifted = unit_re >>> step;
  assign im_shifted = unit_im >>> step;

  always_ff @(posedge clk) begin
    if (start) begin
      x <= 24'(in_re);
      y <= 24'(in_im);
      unit_re <= INVERSE_GAIN;
      unit_im <= '0;
      angle <= '0;
    end else if (running) begin
      angle <= toward ? angle + 23'(step_angle) : angle - 23'(step_angle);
      x <= toward ? x + y_shifted : x - y_shifted;
      y <= toward ? y - x_shifted : y + x_shifted;
      unit_re <= toward ? unit_re + im_shifted : unit_re - im_shifted;
      unit_im <= toward ? unit_im - re_shifted : unit_im + re_shifted;
    end
  end

  assign rotation_re = 16'(unit_re);
  assign rotation_im = 16'(unit_im);

endmodule
