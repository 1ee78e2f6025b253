// Serial restoring divider, one quotient bit a cycle, for the equalizer coefficients.
module ofdm_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [14:0] numerator,
  input  logic [22:0] divisor,     // at least 2^20, above numerator * 32
  output logic        done,
  output logic [13:0] quotient     // floor(numerator * 2^19 / divisor)
);

  logic [23:0] remainder;
  logic [22:0] held_divisor;
  logic [3:0]  steps;
  logic [24:0] difference;

  ofdm_adder #(
    .WIDTH(25)
  ) u_subtract (
    .a({remainder, 1'b0}),
    .b(~{2'b0, held_divisor}),
    .carry_in(1'b1),
    .sum(difference)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= '0;
      done <= 1'b0;
    end else begin
      done <= steps == 4'd1;
      if (start) begin
        steps <= 4'd14;
      end else if (steps != 4'd0) begin
        steps <= steps - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {4'b0, numerator, 5'b0};
      held_divisor <= divisor;
      quotient <= '0;
    end else if (steps != 4'd0) begin
      remainder <= difference[24] ? {remainder[22:0], 1'b0} : difference[23:0];
      quotient <= {quotient[12:0], !difference[24]};
    end
  end

endmodule
