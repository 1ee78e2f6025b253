// Stream source: reads the analysis bank, decimates, adds template taps and drives the trunk.
module bcast
  import txa_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             cmd_valid,
  input  logic             cmd_bank,
  input  logic [11:0]      cmd_first,
  input  logic [11:0]      cmd_count,
  input  logic [1:0]       cmd_decim,
  input  logic [1:0]       cmd_dest,
  input  logic [1:0]       cmd_tmpl,
  input  logic [11:0]      cmd_offset,
  input  logic             cmd_pass_first,
  input  logic             cmd_report,
  output logic             cmd_ready,
  input  logic [23:0]      inc_base,
  input  logic [23:0]      inc_step,
  output logic             rd_en,
  output logic             rd_bank,
  output logic [0:5][8:0]  rd_addr,
  input  logic [0:5][31:0] rd_data,
  output trunk_t           trunk
);

  // LOCAL RESET
  logic rst_n;

  txa_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    STREAM
  } state_t;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       tap_valid;
    logic       tap_first;
    logic       tap_last;
    logic [7:0] tap;
    logic [5:0] ram_mask;   // SRAMs that hold the stored samples of this stream sample
  } slot_t;

  // COMMAND REGISTERS
  state_t      state;
  logic        pipe_busy;
  logic [11:0] first_sample;
  logic [11:0] count;
  logic [1:0]  decim;
  logic [1:0]  dest;
  logic [1:0]  tmpl;
  logic [11:0] offset;
  logic        pass_first;
  logic        report;
  logic [8:0]  tap_count;

  assign cmd_ready = (state == IDLE) && !pipe_busy;

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      rd_bank <= cmd_bank;
      first_sample <= cmd_first;
      count <= cmd_count;
      decim <= cmd_decim;
      dest <= cmd_dest;
      tmpl <= cmd_tmpl;
      offset <= cmd_offset;
      pass_first <= cmd_pass_first;
      report <= cmd_report;
    end
  end

  always_comb begin
    case (tmpl)
      BURST_STF64: tap_count = 9'(STF64_TAPS);
      BURST_STF128: tap_count = 9'(STF128_TAPS);
      default: tap_count = 9'(SFIELD_TAPS);
    endcase
  end

  // START ADDRESS
  // 2,731 / 2^14 is 1/6 within 0.02%, which gives the exact quotient for
  // every sample number below 4,096.
  logic [23:0] quotient_product;
  logic [8:0]  start_address;
  logic [2:0]  start_ram;

  assign quotient_product = 24'(first_sample) * 24'd2731;
  assign start_address = quotient_product[22:14];
  assign start_ram = 3'(first_sample - 12'(start_address) * 12'd6);

  // READ COUNTERS
  logic [8:0]  address;
  logic [8:0]  address_next;
  logic [2:0]  ram;
  logic [3:0]  ram_advanced;
  logic [11:0] sample;
  logic        sample_last;
  logic        issue;
  logic [5:0]  ram_mask;

  assign address_next = address + 9'd1;
  assign ram_advanced = {1'b0, ram} + (4'd1 << decim);
  assign sample_last = (sample == count - 12'd1) || report;
  assign issue = (state == STREAM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_valid && cmd_ready) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          state <= (count == 12'd0 && !report) ? IDLE : STREAM;
        end
        default: begin
          if (sample_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      address <= start_address;
      ram <= start_ram;
      sample <= '0;
    end else if (issue) begin
      sample <= sample + 12'd1;
      if (ram_advanced >= 4'd6) begin
        ram <= 3'(ram_advanced - 4'd6);
        address <= address_next;
      end else begin
        ram <= ram_advanced[2:0];
      end
    end
  end

  // An SRAM below the current one already holds the next row
  logic [2:0] ram_distance [6];

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      rd_addr[m] = (3'(m) < ram) ? address_next : address;
      ram_distance[m] = (3'(m) >= ram) ? 3'(m) - ram : 3'(m) + 3'd6 - ram;
      ram_mask[m] = {1'b0, ram_distance[m]} < (4'd1 << decim);
    end
  end

  assign rd_en = issue && !report;

  // READ PIPELINE
  // Read data comes three cycles after the request. Two more stages decimate
  // and form the trunk.
  logic [3:0] stage_valid;
  logic [3:0] stage_report;
  slot_t      stage_slot [4];
  slot_t      issue_slot;

  assign issue_slot.first = (sample == 12'd0);
  assign issue_slot.last = sample_last;
  assign issue_slot.tap_valid = (dest == DEST_SEARCH) && (sample < 12'(tap_count));
  assign issue_slot.tap_first = (sample == 12'd0);
  assign issue_slot.tap_last = (sample == 12'(tap_count) - 12'd1);
  assign issue_slot.tap = sample[7:0];
  assign issue_slot.ram_mask = ram_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_report <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue && !report};
      stage_report <= {stage_report[2:0], issue && report};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0] <= issue_slot;
    for (int k = 1; k < 4; k++) begin
      stage_slot[k] <= stage_slot[k - 1];
    end
  end

  assign pipe_busy = |stage_valid || |stage_report;

  // DECIMATOR
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic signed [18:0] total_i;
  logic signed [18:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int m = 0; m < 6; m++) begin
      if (stage_slot[2].ram_mask[m]) begin
        total_i = total_i + 19'($signed(rd_data[m][31:16]));
        total_q = total_q + 19'($signed(rd_data[m][15:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // TEMPLATE
  logic table_ti;
  logic table_tq;

  txa_template_rom u_template_rom (
    .burst_type (tmpl),
    .tap        (stage_slot[3].tap),
    .ti         (table_ti),
    .tq         (table_tq)
  );

  // TRUNK HEAD
  logic        head_valid;
  logic        head_report;
  logic        head_tap_valid;
  trunk_t      head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_report <= 1'b0;
      head_tap_valid <= 1'b0;
    end else begin
      head_valid <= stage_valid[3];
      head_report <= stage_report[3];
      head_tap_valid <= stage_valid[3] && stage_slot[3].tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    head <= '{
      valid:      stage_valid[3],
      first:      stage_slot[3].first,
      last:       stage_slot[3].last,
      dest:       dest,
      decim:      decim,
      i:          16'(sum_i >>> decim),
      q:          16'(sum_q >>> decim),
      tap_valid:  stage_slot[3].tap_valid,
      tap_first:  stage_slot[3].tap_valid && stage_slot[3].tap_first,
      tap_last:   stage_slot[3].tap_valid && stage_slot[3].tap_last,
      ti:         stage_slot[3].tap_valid && table_ti,
      tq:         stage_slot[3].tap_valid && table_tq,
      offset:     offset,
      pass_first: pass_first,
      report:     stage_report[3],
      inc_base:   inc_base,
      inc_step:   inc_step
    };
  end

  always_comb begin
    trunk = head;
    trunk.valid = head_valid;
    trunk.report = head_report;
    trunk.tap_valid = head_tap_valid;
  end

endmodule
