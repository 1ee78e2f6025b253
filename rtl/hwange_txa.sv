// Transmitter analyzer of the DECT and DECT-2020 tester.
module hwange_txa #(
  parameter int LANES = 16
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_smp,
  input  logic        smp_valid,
  input  logic        smp_slot,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  output logic        res_valid,
  output logic        res_last,
  output logic [31:0] res_data,
  input  logic        res_ready,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  import txa_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk;
  logic smp_clk;
  logic apb_clk;
  logic core_rst_n;
  logic seq_rst_n;                 // sequencer region, after its synchronizer
  logic smp_rst_n;
  logic apb_rst_n;
  logic core_reset_seen_pclk;
  logic apb_reset_seen_core;

  // SAMPLE PATH
  logic        fifo_valid;
  logic        fifo_slot;
  logic [31:0] fifo_data;
  logic        fifo_pop;
  logic        overflow_event;
  logic        wr_en;
  logic        wr_bank;
  logic [2:0]  wr_ram;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        swap;
  logic        analysis_bank;
  logic        skip;
  logic        slot_mark;
  logic        analyzer_idle;
  logic             rd_en;
  logic             rd_bank;
  logic [0:5][8:0]  rd_addr;
  logic [0:5][31:0] rd_data;

  // SEARCH
  logic        cmd_valid;
  logic        cmd_bank;
  logic [11:0] cmd_first;
  logic [11:0] cmd_count;
  logic [1:0]  cmd_decim;
  logic [1:0]  cmd_dest;
  logic [1:0]  cmd_tmpl;
  logic [11:0] cmd_offset;
  logic        cmd_pass_first;
  logic        cmd_report;
  logic        cmd_ready;
  logic [23:0] inc_base;
  logic [23:0] inc_step;
  trunk_t      trunk_head;
  trunk_t      trunk_tail;
  chain_t      chain_tail;
  logic        pass_start;
  logic        pass_fine;
  logic [1:0]  pass_index;
  logic        pass_short;
  logic [11:0] coarse_offset;
  logic [23:0] coarse_freq;
  logic [11:0] fine_offset;
  logic [23:0] fine_freq;
  logic [31:0] fine_mag;
  logic        result_valid;

  // MEASUREMENT PATHS
  logic        gfsk_start;
  logic        gfsk_pp;
  logic        gfsk_req_valid;
  logic [11:0] gfsk_req_first;
  logic [11:0] gfsk_req_count;
  logic        gfsk_done;
  logic [31:0] gfsk_f0;
  logic [31:0] gfsk_dev_run;
  logic [31:0] gfsk_dev_alt;
  logic [31:0] gfsk_dev_edge;
  logic [31:0] gfsk_drift;
  logic [5:0]  gfsk_sfield_errors;
  logic        ofdm_start;
  logic        ofdm_n128;
  logic [3:0]  ofdm_symbol_count;
  logic        ofdm_req_valid;
  logic [11:0] ofdm_req_first;
  logic [11:0] ofdm_req_count;
  logic        ofdm_done;
  logic        ofdm_res_sel;
  logic [7:0]  ofdm_res_index;
  logic        ofdm_res_rd;
  logic [31:0] ofdm_res_data;

  // REGISTERS AND RESULTS
  logic        enable;
  logic [1:0]  burst_type;
  logic [3:0]  ofdm_symbols;
  logic [11:0] win_start;
  logic [9:0]  win_count;
  logic        busy;
  logic [11:0] last_timing;
  logic [23:0] last_freq;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_ready;

  clkrst u_clkrst (
    .clk_core             (clk_core),
    .clk_smp              (clk_smp),
    .pclk                 (pclk),
    .scan_clk             (scan_clk),
    .test_mode            (test_mode),
    .rst_n                (rst_n),
    .presetn              (presetn),
    .core_clk             (core_clk),
    .smp_clk              (smp_clk),
    .apb_clk              (apb_clk),
    .core_rst_n           (core_rst_n),
    .smp_rst_n            (smp_rst_n),
    .apb_rst_n            (apb_rst_n),
    .core_reset_seen_pclk (core_reset_seen_pclk),
    .apb_reset_seen_core  (apb_reset_seen_core)
  );

  smp_if u_smp_if (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .smp_valid      (smp_valid),
    .smp_slot       (smp_slot),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fifo_valid     (fifo_valid),
    .fifo_slot      (fifo_slot),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .overflow_event (overflow_event)
  );

  capture u_capture (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .fifo_valid    (fifo_valid),
    .fifo_slot     (fifo_slot),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .analyzer_idle (analyzer_idle),
    .wr_en         (wr_en),
    .wr_bank       (wr_bank),
    .wr_ram        (wr_ram),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .swap          (swap),
    .analysis_bank (analysis_bank),
    .skip          (skip),
    .slot_mark     (slot_mark)
  );

  slot_buffer u_slot_buffer (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .wr_en      (wr_en),
    .wr_bank    (wr_bank),
    .wr_ram     (wr_ram),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  bcast u_bcast (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_bank       (cmd_bank),
    .cmd_first      (cmd_first),
    .cmd_count      (cmd_count),
    .cmd_decim      (cmd_decim),
    .cmd_dest       (cmd_dest),
    .cmd_tmpl       (cmd_tmpl),
    .cmd_offset     (cmd_offset),
    .cmd_pass_first (cmd_pass_first),
    .cmd_report     (cmd_report),
    .cmd_ready      (cmd_ready),
    .inc_base       (inc_base),
    .inc_step       (inc_step),
    .rd_en          (rd_en),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .trunk          (trunk_head)
  );

  lane_array #(.LANES(LANES)) u_lane_array (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .trunk_in   (trunk_head),
    .pass_short (pass_short),
    .trunk_out  (trunk_tail),
    .chain_out  (chain_tail)
  );

  peak u_peak (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .chain_in      (chain_tail),
    .pass_start    (pass_start),
    .pass_fine     (pass_fine),
    .pass_index    (pass_index),
    .inc_base      (inc_base),
    .inc_step      (inc_step),
    .coarse_offset (coarse_offset),
    .coarse_freq   (coarse_freq),
    .fine_offset   (fine_offset),
    .fine_freq     (fine_freq),
    .fine_mag      (fine_mag),
    .result_valid  (result_valid)
  );

  gfsk u_gfsk (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .trunk         (trunk_tail),
    .start         (gfsk_start),
    .freq          (fine_freq),
    .pp            (gfsk_pp),
    .req_valid     (gfsk_req_valid),
    .req_first     (gfsk_req_first),
    .req_count     (gfsk_req_count),
    .done          (gfsk_done),
    .f0            (gfsk_f0),
    .dev_run       (gfsk_dev_run),
    .dev_alt       (gfsk_dev_alt),
    .dev_edge      (gfsk_dev_edge),
    .drift         (gfsk_drift),
    .sfield_errors (gfsk_sfield_errors)
  );

  ofdm u_ofdm (
    .clk       (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trunk     (trunk_tail),
    .start     (ofdm_start),
    .freq      (fine_freq),
    .n128      (ofdm_n128),
    .symbols   (ofdm_symbol_count),
    .req_valid (ofdm_req_valid),
    .req_first (ofdm_req_first),
    .req_count (ofdm_req_count),
    .done      (ofdm_done),
    .res_sel   (ofdm_res_sel),
    .res_index (ofdm_res_index),
    .res_rd    (ofdm_res_rd),
    .res_data  (ofdm_res_data)
  );

  seq #(.LANES(LANES)) u_seq (
    .clk                (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .region_rst_n       (seq_rst_n),
    .swap               (swap),
    .analysis_bank      (analysis_bank),
    .slot_mark          (slot_mark),
    .overflow_event     (overflow_event),
    .analyzer_idle      (analyzer_idle),
    .enable             (enable),
    .burst_type         (burst_type),
    .ofdm_symbols       (ofdm_symbols),
    .win_start          (win_start),
    .win_count          (win_count),
    .busy               (busy),
    .last_timing        (last_timing),
    .last_freq          (last_freq),
    .cmd_valid          (cmd_valid),
    .cmd_bank           (cmd_bank),
    .cmd_first          (cmd_first),
    .cmd_count          (cmd_count),
    .cmd_decim          (cmd_decim),
    .cmd_dest           (cmd_dest),
    .cmd_tmpl           (cmd_tmpl),
    .cmd_offset         (cmd_offset),
    .cmd_pass_first     (cmd_pass_first),
    .cmd_report         (cmd_report),
    .cmd_ready          (cmd_ready),
    .inc_base           (inc_base),
    .inc_step           (inc_step),
    .pass_start         (pass_start),
    .pass_fine          (pass_fine),
    .pass_index         (pass_index),
    .pass_short         (pass_short),
    .coarse_offset      (coarse_offset),
    .coarse_freq        (coarse_freq),
    .fine_offset        (fine_offset),
    .fine_freq          (fine_freq),
    .fine_mag           (fine_mag),
    .result_valid       (result_valid),
    .gfsk_start         (gfsk_start),
    .gfsk_pp            (gfsk_pp),
    .gfsk_req_valid     (gfsk_req_valid),
    .gfsk_req_first     (gfsk_req_first),
    .gfsk_req_count     (gfsk_req_count),
    .gfsk_done          (gfsk_done),
    .gfsk_f0            (gfsk_f0),
    .gfsk_dev_run       (gfsk_dev_run),
    .gfsk_dev_alt       (gfsk_dev_alt),
    .gfsk_dev_edge      (gfsk_dev_edge),
    .gfsk_drift         (gfsk_drift),
    .gfsk_sfield_errors (gfsk_sfield_errors),
    .ofdm_start         (ofdm_start),
    .ofdm_n128          (ofdm_n128),
    .ofdm_symbol_count  (ofdm_symbol_count),
    .ofdm_req_valid     (ofdm_req_valid),
    .ofdm_req_first     (ofdm_req_first),
    .ofdm_req_count     (ofdm_req_count),
    .ofdm_done          (ofdm_done),
    .ofdm_res_sel       (ofdm_res_sel),
    .ofdm_res_index     (ofdm_res_index),
    .ofdm_res_rd        (ofdm_res_rd),
    .ofdm_res_data      (ofdm_res_data),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last),
    .word_ready         (word_ready)
  );

  regs u_regs (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .core_in_reset  (core_reset_seen_pclk),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .apb_in_reset   (apb_reset_seen_core),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .slot_mark      (slot_mark),
    .skip           (skip),
    .overflow_event (overflow_event),
    .busy           (busy),
    .last_timing    (last_timing),
    .last_freq      (last_freq),
    .enable         (enable),
    .burst_type     (burst_type),
    .ofdm_symbols   (ofdm_symbols),
    .win_start      (win_start),
    .win_count      (win_count)
  );

  // The result port lies at the north edge, far from the core's synchronizer,
  // so its own synchronizer takes the reset from the sequencer's beside it.
  res_port u_res_port (
    .clk        (core_clk),
    .core_rst_n (seq_rst_n),
    .test_mode  (test_mode),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_ready (word_ready),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_data   (res_data),
    .res_ready  (res_ready)
  );

  // SCAN PORTS
  // The chains are stitched in the layout. apb_penable is not read because
  // every access is taken at its setup phase.
  assign scan_out = '0;

endmodule
