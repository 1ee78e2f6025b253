// End of the compare chain: keeps the coarse and fine winners of a slot.
module peak
  import txa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  chain_t      chain_in,
  input  logic        pass_start,
  input  logic        pass_fine,
  input  logic [1:0]  pass_index,
  input  logic [23:0] inc_base,
  input  logic [23:0] inc_step,
  output logic [11:0] coarse_offset,
  output logic [23:0] coarse_freq,
  output logic [11:0] fine_offset,
  output logic [23:0] fine_freq,
  output logic [31:0] fine_mag,
  output logic        result_valid
);

  // PASS SETTINGS
  logic        fine;
  logic [23:0] base;
  logic [23:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine <= 1'b0;
      base <= '0;
      step <= '0;
    end else if (pass_start) begin
      fine <= pass_fine;
      base <= inc_base;
      step <= inc_step;
    end
  end

  // LANE FREQUENCY
  logic        valid_1;
  logic [31:0] mag_1;
  logic [11:0] offset_1;
  logic [23:0] lane_offset_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= chain_in.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_in.valid) begin
      mag_1 <= chain_in.mag;
      offset_1 <= chain_in.offset;
      lane_offset_1 <= 24'(step * 24'(chain_in.lane));
    end
  end

  // WINNERS
  logic        coarse_have;
  logic [31:0] coarse_mag;
  logic        take_coarse;

  // The first coarse pass of a slot clears the winner, so later passes
  // compare against the earlier ones.
  assign take_coarse = !fine && (!coarse_have || mag_1 > coarse_mag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_have <= 1'b0;
      coarse_mag <= '0;
      coarse_offset <= '0;
      coarse_freq <= '0;
      fine_offset <= '0;
      fine_freq <= '0;
      fine_mag <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_1;
      if (pass_start && !pass_fine && pass_index == 2'd0) begin
        coarse_have <= 1'b0;
      end else if (valid_1 && take_coarse) begin
        coarse_have <= 1'b1;
        coarse_mag <= mag_1;
        coarse_offset <= offset_1;
        coarse_freq <= base + lane_offset_1;
      end
      if (valid_1 && fine) begin
        fine_offset <= offset_1;
        fine_freq <= base + lane_offset_1;
        fine_mag <= mag_1;
      end
    end
  end

endmodule
