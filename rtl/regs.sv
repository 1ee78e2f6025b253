// APB bridge halves and the register file.
module regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_in_reset,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_in_reset,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        slot_mark,
  input  logic        skip,
  input  logic        overflow_event,
  input  logic        busy,
  input  logic [11:0] last_timing,
  input  logic [23:0] last_freq,
  output logic        enable,
  output logic [1:0]  burst_type,
  output logic [3:0]  ofdm_symbols,
  output logic [11:0] win_start,
  output logic [9:0]  win_count
);

  logic        request;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  apb_pclk_half u_apb_pclk_half (
    .clk            (apb_clk),
    .rst_n          (apb_rst_n),
    .core_in_reset  (core_in_reset),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data)
  );

  apb_core_half u_apb_core_half (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_in_reset   (apb_in_reset),
    .request        (request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  reg_file u_reg_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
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

endmodule
