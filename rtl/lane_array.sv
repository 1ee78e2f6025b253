// Correlator lanes in trunk order, with a trunk stage before every fourth lane.
module lane_array
  import txa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic   clk,
  input  logic   core_rst_n,
  input  logic   test_mode,
  input  logic   scan_en,
  input  trunk_t trunk_in,
  input  logic   pass_short,  // the pass has lanes beyond hypothesis 15
  output trunk_t trunk_out,
  output chain_t chain_out
);

  localparam int GROUPS = (LANES + 3) / 4;

  // Lanes that hold a hypothesis on the last pass below 16 lanes and on
  // the fine pass above 16
  localparam int SHORT_LANES = (LANES > 16) ? 16 : 16 + LANES - (16 + LANES - 1) / LANES * LANES;

  // Each group of four lanes has its own reset synchronizer. It is named
  // under the group's first lane, so that it is placed in that lane's region.
  logic group_rst_n [GROUPS];

  // TRUNK
  trunk_t group_trunk [GROUPS + 1];

  trunk_stage u_stage_0 (
    .clk       (clk),
    .rst_n     (group_rst_n[0]),
    .trunk_in  (trunk_in),
    .trunk_out (group_trunk[0])
  );

  for (genvar g = 1; g <= GROUPS; g++) begin : g_stage
    trunk_stage u_stage (
      .clk       (clk),
      .rst_n     (group_rst_n[(g < GROUPS) ? g : GROUPS - 1]),
      .trunk_in  (group_trunk[g - 1]),
      .trunk_out (group_trunk[g])
    );
  end

  assign trunk_out = group_trunk[GROUPS];

  // LANES
  logic [23:0] lane_inc [LANES + 1];
  chain_t      lane_chain [LANES + 1];

  assign lane_inc[0] = group_trunk[0].inc_base;

  always_comb begin
    lane_chain[0] = '0;
    lane_chain[0].valid = group_trunk[0].report;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    if (k % 4 == 0) begin : g_group
      txa_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (group_rst_n[k / 4])
      );
    end

    corr_lane #(.LANE_INDEX(k)) u_lane (
      .clk       (clk),
      .rst_n     (group_rst_n[k / 4]),
      .scan_en   (scan_en),
      .trunk     (group_trunk[k / 4]),
      .inc_in    (lane_inc[k]),
      .inc_out   (lane_inc[k + 1]),
      .chain_in  (lane_chain[k]),
      .chain_out (lane_chain[k + 1])
    );
  end

  // A short pass takes the chain from the lane of hypothesis 15, so that
  // the lanes above it cannot win.
  assign chain_out = pass_short ? lane_chain[SHORT_LANES] : lane_chain[LANES];

endmodule
