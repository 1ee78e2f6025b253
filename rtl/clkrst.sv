// Clock selection and reset synchronization for the three functional domains.
module clkrst (
  input  logic clk_core,
  input  logic clk_smp,
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic presetn,
  output logic core_clk,
  output logic smp_clk,
  output logic apb_clk,
  output logic core_rst_n,
  output logic smp_rst_n,
  output logic apb_rst_n,
  output logic core_reset_seen_pclk,  // core in reset, pclk domain
  output logic apb_reset_seen_core    // pclk half in reset, clk_core domain
);

  logic core_in_reset;
  logic apb_in_reset;

  // CLOCK MUXES
  txa_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  txa_clock_mux u_smp_clock_mux (
    .clk_func  (clk_smp),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clk)
  );

  txa_clock_mux u_apb_clock_mux (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // RESET SYNCHRONIZERS
  txa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The sample domain is released from the core's synchronized reset, so
  // the FIFO writer never runs while its reader is still held.
  txa_reset_sync u_smp_reset_sync (
    .clk       (smp_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  txa_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // CROSS-DOMAIN RESET VIEWS
  // Each view resets to "other side running". After its own reset it shows
  // the true state two edges later, and an access that meets a core still in
  // reset then fails as a waiting access would.
  assign core_in_reset = ~core_rst_n;
  assign apb_in_reset = ~apb_rst_n;

  txa_sync #(.WIDTH(1)) u_core_reset_to_pclk (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen_pclk)
  );

  txa_sync #(.WIDTH(1)) u_apb_reset_to_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_in_reset),
    .q     (apb_reset_seen_core)
  );

endmodule
