// GFSK measurement path: filter, discriminator with offset removal, and the figures of one burst.
module gfsk
  import txa_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  trunk_t      trunk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] freq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pp,
  output logic        req_valid,
  output logic [11:0] req_first,
  output logic [11:0] req_count,
  output logic        done,
  output logic [31:0] f0,
  output logic [31:0] dev_run,
  output logic [31:0] dev_alt,
  output logic [31:0] dev_edge,
  output logic [31:0] drift,
  output logic [5:0]  sfield_errors
);

  // LOCAL RESET
  logic rst_n;

  txa_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Zeros shifted through both delay lines before the request, so the filter starts from rest.
  localparam int FLUSH_CYCLES = 17;

  assign req_first = 12'd0;
  assign req_count = 12'(GFSK_SPAN);

  // CLOCK GATE
  // busy and done stay on the free clock, so that start can wake the path and done can fall after it sleeps.
  logic busy;
  logic finish;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start || (busy && !finish);
      done <= busy && finish && !start;
    end
  end

  logic path_enable;

  assign path_enable = start || busy;

  txa_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (path_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // REQUEST
  logic [4:0]  flush_count;
  logic        flush;
  logic        receiving;
  logic [11:0] sample_count;
  logic        accept;

  assign flush = flush_count != 5'd0;
  assign accept = receiving && trunk.valid && trunk.dest == DEST_GFSK && !trunk.report;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      req_valid <= 1'b0;
      receiving <= 1'b0;
      sample_count <= '0;
    end else if (start) begin
      flush_count <= 5'(FLUSH_CYCLES);
      req_valid <= 1'b0;
      receiving <= 1'b1;
      sample_count <= '0;
    end else begin
      if (flush) begin
        flush_count <= flush_count - 5'd1;
      end
      req_valid <= flush_count == 5'd1;
      if (accept) begin
        sample_count <= sample_count + 12'd1;
        receiving <= sample_count != 12'(GFSK_SPAN - 1);
      end
    end
  end

  // BURST SETTINGS
  logic [19:0] offset;                // freq >>> 4, in 1/16 discriminator units
  logic        pp_held;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      offset <= freq[23:4];
      pp_held <= pp;
    end
  end

  // FILTER AND DISCRIMINATOR
  logic        filtered_valid;
  logic [1:0]  filtered_slot;
  logic [15:0] filtered_value;
  logic        frequency_valid;
  logic [20:0] frequency;

  gfsk_filter u_filter (
    .clk         (gated_clk),
    .free_clk    (clk),
    .path_enable (path_enable),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (start),
    .flush       (flush),
    .in_valid    (accept),
    .in_i        (trunk.i),
    .in_q        (trunk.q),
    .out_valid   (filtered_valid),
    .out_slot    (filtered_slot),
    .out_value   (filtered_value)
  );

  gfsk_discriminator u_discriminator (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .clear         (start),
    .offset        (offset),
    .in_valid      (filtered_valid),
    .in_slot       (filtered_slot),
    .in_value      (filtered_value),
    .out_valid     (frequency_valid),
    .out_frequency (frequency)
  );

  // SUMS AND FIGURES
  logic             sums_finished;
  logic [29:0]      sum_all;
  logic [29:0]      sum_b_field;
  logic [38:0]      sum_running;
  logic [2:0][29:0] class_sum;
  logic [2:0][8:0]  class_count;
  logic [2:0][9:0]  class_balance;
  logic [2:0][16:0] class_moment;
  logic [5:0]       error_count;
  logic [2:0][31:0] deviation;

  gfsk_stats u_stats (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .clear         (start),
    .pp            (pp_held),
    .in_valid      (frequency_valid),
    .in_frequency  (frequency),
    .finished      (sums_finished),
    .sum_all       (sum_all),
    .sum_b_field   (sum_b_field),
    .sum_running   (sum_running),
    .class_sum     (class_sum),
    .class_count   (class_count),
    .class_balance (class_balance),
    .class_moment  (class_moment),
    .sfield_errors (error_count)
  );

  gfsk_finisher u_finisher (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .clear         (start),
    .start         (sums_finished),
    .sum_all       (sum_all),
    .sum_b_field   (sum_b_field),
    .sum_running   (sum_running),
    .class_sum     (class_sum),
    .class_count   (class_count),
    .class_balance (class_balance),
    .class_moment  (class_moment),
    .finish        (finish),
    .f0            (f0),
    .deviation     (deviation),
    .drift         (drift)
  );

  assign dev_run = deviation[0];
  assign dev_alt = deviation[1];
  assign dev_edge = deviation[2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sfield_errors <= '0;
    end else if (finish) begin
      sfield_errors <= error_count;
    end
  end

endmodule
