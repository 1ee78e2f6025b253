// End of the compare chain: keeps the coarse and fine winners of a slot.
module peak
  import txa_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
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

  // LOCAL RESET
  logic rst_n;

  txa_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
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

  // CHAIN INPUT
  // The chain arrives from the top lane row, so it is registered here before the multiplier.
  chain_t chain_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_held.valid <= 1'b0;
    end else begin
      chain_held.valid <= chain_in.valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_held.mag <= chain_in.mag;
    chain_held.offset <= chain_in.offset;
    chain_held.lane <= chain_in.lane;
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
      valid_1 <= chain_held.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_held.valid) begin
      mag_1 <= chain_held.mag;
      offset_1 <= chain_held.offset;
      lane_offset_1 <= 24'(step * 24'(chain_held.lane));
    end
  end

  // WINNERS
  logic        coarse_have;
  logic [31:0] coarse_mag;
  logic        take_coarse;
  logic        fine_have;
  logic        take_fine;

  // The first coarse pass and the first fine sub-pass of a slot clear their
  // winner, so later passes compare against the earlier ones.
  assign take_coarse = !fine && (!coarse_have || mag_1 > coarse_mag);
  assign take_fine = fine && (!fine_have || mag_1 > fine_mag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_have <= 1'b0;
      coarse_mag <= '0;
      coarse_offset <= '0;
      coarse_freq <= '0;
      fine_have <= 1'b0;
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
      if (pass_start && pass_fine && pass_index == 2'd0) begin
        fine_have <= 1'b0;
      end else if (valid_1 && take_fine) begin
        fine_have <= 1'b1;
        fine_offset <= offset_1;
        fine_freq <= base + lane_offset_1;
        fine_mag <= mag_1;
      end
    end
  end

endmodule
