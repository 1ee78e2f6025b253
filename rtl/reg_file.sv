// Register file of the analyzer, written and read by the APB bridge.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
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

  localparam logic [31:0] ID_VALUE = 32'h5458_4131;

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_CTRL = 3'd1;
  localparam logic [2:0] ADDR_WINDOW = 3'd2;
  localparam logic [2:0] ADDR_STATUS = 3'd3;
  localparam logic [2:0] ADDR_SLOTS = 3'd4;
  localparam logic [2:0] ADDR_SKIPPED = 3'd5;
  localparam logic [2:0] ADDR_LAST_TIME = 3'd6;
  localparam logic [2:0] ADDR_LAST_FREQ = 3'd7;

  logic        overflow;
  logic [31:0] slots;
  logic [31:0] skipped;
  logic [2:0]  index;
  logic        mapped;
  logic        read_only;
  logic        skipped_clear;

  // DECODE
  assign index = reg_addr[4:2];
  assign mapped = (reg_addr[11:5] == '0);
  assign read_only = (index == ADDR_ID) || (index == ADDR_SLOTS) ||
                     (index == ADDR_LAST_TIME) || (index == ADDR_LAST_FREQ);
  assign reg_error = !mapped || (reg_write && read_only);

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      burst_type <= '0;
      ofdm_symbols <= '0;
      win_start <= '0;
      win_count <= 10'h178;
    end else if (reg_write && mapped) begin
      if (index == ADDR_CTRL) begin
        enable <= reg_wdata[0];
        burst_type <= reg_wdata[2:1];
        ofdm_symbols <= reg_wdata[7:4];
      end
      if (index == ADDR_WINDOW) begin
        win_start <= reg_wdata[11:0];
        win_count <= reg_wdata[25:16];
      end
    end
  end

  // STATUS AND COUNTERS
  // A set in the same cycle as a clear wins, for overflow and for SKIPPED.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (overflow_event) begin
      overflow <= 1'b1;
    end else if (reg_write && mapped && index == ADDR_STATUS && reg_wdata[0]) begin
      overflow <= 1'b0;
    end
  end

  assign skipped_clear = reg_write && mapped && (index == ADDR_SKIPPED);

  event_counter u_slots_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .count (slot_mark),
    .value (slots)
  );

  event_counter u_skipped_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (skipped_clear),
    .count (skip),
    .value (skipped)
  );

  // READ MUX
  always_comb begin
    reg_rdata = '0;
    case (index)
      ADDR_ID:        reg_rdata = ID_VALUE;
      ADDR_CTRL:      reg_rdata = {24'd0, ofdm_symbols, 1'b0, burst_type, enable};
      ADDR_WINDOW:    reg_rdata = {6'd0, win_count, 4'd0, win_start};
      ADDR_STATUS:    reg_rdata = {29'd0, 1'b0, busy, overflow};
      ADDR_SLOTS:     reg_rdata = slots;
      ADDR_SKIPPED:   reg_rdata = skipped;
      ADDR_LAST_TIME: reg_rdata = {20'd0, last_timing};
      default:        reg_rdata = {8'd0, last_freq};
    endcase
  end

endmodule
