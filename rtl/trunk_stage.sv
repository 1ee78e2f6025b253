// Register stage of the trunk between groups of lanes.
module trunk_stage
  import txa_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  trunk_t trunk_in,
  output trunk_t trunk_out
);

  logic   valid;
  logic   tap_valid;
  logic   report;
  trunk_t held;

  // Only the strobes are reset, because they qualify the rest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      tap_valid <= 1'b0;
      report <= 1'b0;
    end else begin
      valid <= trunk_in.valid;
      tap_valid <= trunk_in.tap_valid;
      report <= trunk_in.report;
    end
  end

  always_ff @(posedge clk) begin
    held <= trunk_in;
  end

  always_comb begin
    trunk_out = held;
    trunk_out.valid = valid;
    trunk_out.tap_valid = tap_valid;
    trunk_out.report = report;
  end

endmodule
