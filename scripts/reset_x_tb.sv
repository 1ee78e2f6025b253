`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 9.645;
  localparam real SMP_PERIOD = 144.67;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_TIME = 4 * SMP_PERIOD + PCLK_PERIOD;  // four cycles of the slowest clock
  localparam real RUN_TIME = 4000.0;
  localparam int ACCESS_CYCLES = 40;
  localparam logic [31:0] ID_VALUE = 32'h5458_4131;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        res_valid;
  logic        res_last;
  logic [31:0] res_data;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  hwange_txa dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0000_0000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_smp     (clk_smp),
    .smp_valid   (1'b0),
    .smp_slot    (1'b0),
    .smp_i       (16'h0000),
    .smp_q       (16'h0000),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_ready   (1'b1),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // MONITORS
  // Checks start one cycle into reset, once the asynchronous clears have acted.
  bit checking = 1'b0;
  int core_checks = 0;
  int apb_checks = 0;
  int core_unknown = 0;
  int apb_unknown = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({res_valid, res_last})) begin
        if (core_unknown < 4) $display("reset: at %0t res_valid = %b, res_last = %b", $time, res_valid, res_last);
        core_unknown++;
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        if (apb_unknown < 4) $display("reset: at %0t apb_pready = %b, apb_pslverr = %b", $time, apb_pready, apb_pslverr);
        apb_unknown++;
      end
    end
  end

  // STIMULUS
  bit served = 1'b0;

  // Both resets leave X for 0 after a nanosecond, so that their falling edges clear the registers.
  initial begin
    #1 rst_n = 1'b0;
    presetn = 1'b0;
    #(PCLK_PERIOD) checking = 1'b1;
    #(RESET_TIME) rst_n = 1'b1;
    presetn = 1'b1;
    #(RUN_TIME / 2);

    // One read of the ID register, which must end with a known response.
    @(posedge pclk);
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < ACCESS_CYCLES && !served; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        served = 1'b1;
        if (apb_pslverr !== 1'b0 || apb_prdata !== ID_VALUE) begin
          $error("reset: ID read ended with pslverr %b and data %h", apb_pslverr, apb_prdata);
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    #(RUN_TIME / 2);

    // VERDICT
    $display("reset: %0d of %0d clk_core edges with res_valid or res_last unknown", core_unknown, core_checks);
    $display("reset: %0d of %0d pclk edges with apb_pready or apb_pslverr unknown", apb_unknown, apb_checks);
    if (!served) $error("reset: the ID read got no apb_pready within %0d cycles", ACCESS_CYCLES);
    if (core_unknown + apb_unknown != 0) $error("reset: control outputs were unknown after reset");
    $finish;
  end

endmodule
