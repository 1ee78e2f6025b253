// Slot sequencer: search passes, path measurement and the result record.
module seq #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        region_rst_n,       // for res_port's synchronizer

  input  logic        swap,
  input  logic        analysis_bank,
  input  logic        slot_mark,
  input  logic        overflow_event,
  output logic        analyzer_idle,

  input  logic        enable,
  input  logic [1:0]  burst_type,
  input  logic [3:0]  ofdm_symbols,
  input  logic [11:0] win_start,
  input  logic [9:0]  win_count,
  output logic        busy,
  output logic [11:0] last_timing,
  output logic [23:0] last_freq,

  output logic        cmd_valid,
  output logic        cmd_bank,
  output logic [11:0] cmd_first,
  output logic [11:0] cmd_count,
  output logic [1:0]  cmd_decim,
  output logic [1:0]  cmd_dest,
  output logic [1:0]  cmd_tmpl,
  output logic [11:0] cmd_offset,
  output logic        cmd_pass_first,
  output logic        cmd_report,
  input  logic        cmd_ready,
  output logic [23:0] inc_base,
  output logic [23:0] inc_step,

  output logic        pass_start,
  output logic        pass_fine,
  output logic [1:0]  pass_index,
  output logic        pass_short,
  input  logic [11:0] coarse_offset,
  input  logic [23:0] coarse_freq,
  input  logic [11:0] fine_offset,
  input  logic [23:0] fine_freq,
  input  logic [31:0] fine_mag,
  input  logic        result_valid,

  output logic        gfsk_start,
  output logic        gfsk_pp,
  input  logic        gfsk_req_valid,
  input  logic [11:0] gfsk_req_first,
  input  logic [11:0] gfsk_req_count,
  input  logic        gfsk_done,
  input  logic [31:0] gfsk_f0,
  input  logic [31:0] gfsk_dev_run,
  input  logic [31:0] gfsk_dev_alt,
  input  logic [31:0] gfsk_dev_edge,
  input  logic [31:0] gfsk_drift,
  input  logic [5:0]  gfsk_sfield_errors,

  output logic        ofdm_start,
  output logic        ofdm_n128,
  output logic [3:0]  ofdm_symbol_count,
  input  logic        ofdm_req_valid,
  input  logic [11:0] ofdm_req_first,
  input  logic [11:0] ofdm_req_count,
  input  logic        ofdm_done,
  output logic        ofdm_res_sel,
  output logic [7:0]  ofdm_res_index,
  output logic        ofdm_res_rd,
  input  logic [31:0] ofdm_res_data,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  input  logic        word_ready
);

  import txa_pkg::*;

  // LOCAL RESET
  logic rst_n;

  txa_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  assign region_rst_n = rst_n;

  // SEARCH GRID
  localparam int PASSES = (LANES >= 16) ? 1 : (16 + LANES - 1) / LANES;
  localparam int COARSE_STEP_USED = (LANES > 16) ? COARSE_SPAN / (LANES - 1) : COARSE_STEP;
  localparam logic [23:0] COARSE_BASE = 24'(-(COARSE_SPAN / 2));
  localparam logic [23:0] COARSE_STRIDE = 24'(LANES * COARSE_STEP);
  localparam logic [23:0] FINE_STRIDE = 24'(LANES * FINE_STEP);
  localparam logic [23:0] FINE_ADDEND = 24'(FINE_STEP / 2 - 8 * FINE_STEP);

  // Inputs of the lanes settle through one registered adder per lane, so
  // the grid is held this long before the first command of a pass.
  localparam int SETUP_CYCLES = 40;

  // Cycles from cmd_ready to the last lane's best being final: the lane's
  // rotator, term, accumulator and magnitude stages with margin. The report
  // token follows the samples down the trunk, so trunk stages do not count.
  localparam int DRAIN_CYCLES = 24;

  localparam int FIFO_DEPTH = 8;

  typedef enum logic [3:0] {
    S_IDLE     = 4'd0,
    S_SETUP    = 4'd1,
    S_SUBPASS  = 4'd2,
    S_DRAIN    = 4'd3,
    S_REPORT   = 4'd4,
    S_RESULT   = 4'd5,
    S_SETTLE   = 4'd6,
    S_NEXT     = 4'd7,
    S_CHECK    = 4'd8,
    S_MEASURE  = 4'd9,
    S_HEADER   = 4'd10,
    S_READ     = 4'd11
  } state_t;

  state_t state;

  // Configuration of the slot under analysis
  logic        slot_bank;
  logic [1:0]  slot_type;
  logic [1:0]  slot_decim;
  logic [8:0]  slot_taps;
  logic [3:0]  slot_symbols;
  logic [11:0] slot_win_start;
  logic [9:0]  slot_count_field;
  logic [11:0] slot_win_last;
  logic [11:0] slot_fine_last;
  logic [8:0]  slot_subpasses;
  logic [11:0] slot_span;
  logic [11:0] slot_limit;
  logic [15:0] slot_number;
  logic        slot_overflow;

  logic [9:0]  count_field;
  logic [3:0]  symbols_field;
  logic [11:0] ofdm_span;

  // Configuration on its way to a swap
  typedef struct packed {
    logic [1:0]  burst;
    logic [3:0]  symbols;
    logic [11:0] start;
    logic [9:0]  count;
  } slot_config_t;

  localparam int CONFIG_STAGES = 4;   // analyzer_idle, idle_seen, swap, swap_seen
  slot_config_t config_stage [CONFIG_STAGES];
  slot_config_t swap_config;

  // Slot events during capture
  logic [15:0] slot_count;
  logic        capture_overflow;

  // Pass control
  logic [1:0]  pass_number;
  logic        fine_pass;
  logic [5:0]  wait_count;
  logic [8:0]  subpass_count;
  logic [11:0] subpass_offset;
  logic [11:0] coarse_before;
  logic        coarse_at_start;
  logic [11:0] fine_first;
  logic [12:0] fine_low;
  logic [11:0] fine_high;
  logic [23:0] fine_base;
  logic [12:0] stride_low;
  logic [11:0] stride_high;
  logic [23:0] pass_stride;
  logic [23:0] next_pass_base;
  logic        command_issue;

  // Result of the search
  logic        edge_first;
  logic        edge_last;
  logic        overrun;
  logic [12:0] span_end;

  // Path requests
  logic        request_pending;
  logic [11:0] request_count;
  logic [11:0] request_start;

  // Record
  logic [3:0]  word_index;
  logic [3:0]  header_last;
  logic [31:0] header_word;
  logic        header_push;
  logic [7:0]  read_remaining;
  logic [7:0]  read_index;
  logic        read_subcarriers;
  logic [7:0]  subcarrier_total;
  logic [7:0]  read_total;
  logic [7:0]  symbol_read_last;
  logic [2:0]  read_pending;
  logic [2:0]  read_last_pending;
  logic        read_issue;
  logic [2:0]  read_in_flight;

  // Result FIFO
  logic [32:0] fifo_entry [FIFO_DEPTH];
  logic [2:0]  fifo_write_pointer;
  logic [2:0]  fifo_read_pointer;
  logic [3:0]  fifo_count;
  logic        fifo_full;
  logic        fifo_push;
  logic        fifo_pop;
  logic [32:0] fifo_push_word;
  logic        record_done;

  // SLOT EVENTS FROM THE SOUTH EDGE
  // capture and the sample FIFO sit at the far end of the die, so their
  // events are registered here before any logic. Every event takes the same
  // delay, which keeps marks, swaps and overflows in order.
  logic swap_seen;
  logic bank_seen;
  logic mark_seen;
  logic overflow_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_seen <= 1'b0;
      mark_seen <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      swap_seen <= swap;
      mark_seen <= slot_mark;
      overflow_seen <= overflow_event;
    end
  end

  always_ff @(posedge clk) begin
    bank_seen <= analysis_bank;
  end

  // SLOT CONFIGURATION
  assign count_field = (win_count == '0) ? 10'd4 : win_count;

  always_comb begin
    if (ofdm_symbols < 4'd2) begin
      symbols_field = 4'd2;
    end else if (ofdm_symbols > 4'd9) begin
      symbols_field = 4'd9;
    end else begin
      symbols_field = ofdm_symbols;
    end
  end

  // The fields are sampled with the enable that goes into analyzer_idle and
  // follow it to capture and back, so a swap latches the fields of the cycle
  // whose enable allowed it.
  always_ff @(posedge clk) begin
    config_stage[0] <= {burst_type, symbols_field, win_start, count_field};
    for (int stage = 1; stage < CONFIG_STAGES; stage++) begin
      config_stage[stage] <= config_stage[stage - 1];
    end
  end

  assign swap_config = config_stage[CONFIG_STAGES - 1];

  // 72 S samples of symbols after the 112-sample STF at 64 points
  assign ofdm_span = 12'd112 + {5'd0, swap_config.symbols, 3'd0} +
                     {2'd0, swap_config.symbols, 6'd0};

  always_ff @(posedge clk) begin
    if (swap_seen) begin
      slot_bank <= bank_seen;
      slot_type <= swap_config.burst;
      slot_symbols <= swap_config.symbols;
      slot_win_start <= swap_config.start;
      slot_count_field <= swap_config.count;
      case (swap_config.burst)
        BURST_STF64: begin
          slot_decim <= 2'd2;
          slot_taps <= 9'(STF64_TAPS);
          slot_span <= ofdm_span;
          slot_limit <= 12'(SLOT_SAMPLES / 4);
        end
        BURST_STF128: begin
          slot_decim <= 2'd1;
          slot_taps <= 9'(STF128_TAPS);
          slot_span <= {ofdm_span[10:0], 1'b0};
          slot_limit <= 12'(SLOT_SAMPLES / 2);
        end
        default: begin
          slot_decim <= 2'd0;
          slot_taps <= 9'(SFIELD_TAPS);
          slot_span <= 12'(GFSK_SPAN);
          slot_limit <= 12'(SLOT_SAMPLES);
        end
      endcase
    end
  end

  // Window limits and read counts settle during the grid hold, long before their first use
  always_ff @(posedge clk) begin
    slot_win_last <= slot_win_start + {2'd0, slot_count_field} - 12'd1;
    slot_fine_last <= slot_win_start + {2'd0, slot_count_field} - 12'd4;
    slot_subpasses <= slot_count_field[9:2] + {7'd0, (slot_count_field[1:0] != 2'd0)};
    read_total <= {4'd0, slot_symbols} - 8'd1 + subcarrier_total;
    symbol_read_last <= {4'd0, slot_symbols} - 8'd2;
  end

  // SLOT NUMBER AND OVERFLOW
  // The slot that a swap hands over was opened by the previous mark, so it
  // takes the count and the overflow flag from before this mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      capture_overflow <= 1'b0;
      slot_number <= '0;
      slot_overflow <= 1'b0;
    end else begin
      if (mark_seen) begin
        slot_count <= slot_count + 16'd1;
        capture_overflow <= 1'b0;
      end else if (overflow_seen) begin
        capture_overflow <= 1'b1;
      end
      if (swap_seen) begin
        slot_number <= slot_count;
        slot_overflow <= capture_overflow || overflow_seen;
      end
    end
  end

  // NEXT GRID BASES
  // Both 24-bit sums are formed in two registered halves ahead of use, and
  // the sequencer waits in S_SETTLE until peak's new coarse result is through.
  assign pass_stride = fine_pass ? FINE_STRIDE : COARSE_STRIDE;

  always_ff @(posedge clk) begin
    fine_low <= {1'b0, coarse_freq[11:0]} + {1'b0, FINE_ADDEND[11:0]};
    fine_high <= coarse_freq[23:12];
    fine_base <= {fine_high + FINE_ADDEND[23:12] + {11'd0, fine_low[12]}, fine_low[11:0]};

    stride_low <= {1'b0, inc_base[11:0]} + {1'b0, pass_stride[11:0]};
    stride_high <= inc_base[23:12];
    next_pass_base <= {stride_high + pass_stride[23:12] + {11'd0, stride_low[12]}, stride_low[11:0]};
  end

  // LANES BEYOND THE GRID
  // The chain tap moves only at the end of the grid hold, when the report
  // token of the previous pass has left the top lane. Moved earlier, the
  // token would reach peak again as a result of the new pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_short <= 1'b0;
    end else if (state == S_SETUP && wait_count == 6'(SETUP_CYCLES - 1)) begin
      pass_short <= (LANES > 16) ? fine_pass : (pass_number == 2'(PASSES - 1));
    end
  end

  // FINE FIRST OFFSET
  // The coarse offset minus one, clamped into the window, also in two
  // registered steps. It is first used in S_SETUP.
  always_ff @(posedge clk) begin
    coarse_before <= coarse_offset - 12'd1;
    coarse_at_start <= (coarse_offset == slot_win_start);
    if (coarse_at_start) begin
      fine_first <= slot_win_start;
    end else if (coarse_before > slot_fine_last) begin
      fine_first <= slot_fine_last;
    end else begin
      fine_first <= coarse_before;
    end
  end

  // SEQUENCER
  assign command_issue = cmd_ready && !cmd_valid;
  assign span_end = {1'b0, fine_offset} + {1'b0, slot_span};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      pass_number <= '0;
      fine_pass <= 1'b0;
      wait_count <= '0;
      subpass_count <= '0;
      subpass_offset <= '0;
      inc_base <= '0;
      inc_step <= '0;
      pass_start <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_report <= 1'b0;
      cmd_pass_first <= 1'b0;
      cmd_first <= '0;
      cmd_count <= '0;
      cmd_dest <= '0;
      cmd_offset <= '0;
      gfsk_start <= 1'b0;
      ofdm_start <= 1'b0;
      edge_first <= 1'b0;
      edge_last <= 1'b0;
      overrun <= 1'b0;
      last_timing <= '0;
      last_freq <= '0;
      request_pending <= 1'b0;
      word_index <= '0;
    end else begin
      pass_start <= 1'b0;
      cmd_valid <= 1'b0;
      gfsk_start <= 1'b0;
      ofdm_start <= 1'b0;

      if (gfsk_req_valid || ofdm_req_valid) begin
        request_pending <= 1'b1;
      end else if (state == S_MEASURE && request_pending && command_issue) begin
        request_pending <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (swap_seen) begin
            pass_number <= '0;
            fine_pass <= 1'b0;
            inc_base <= COARSE_BASE;
            inc_step <= 24'(COARSE_STEP_USED);
            wait_count <= '0;
            pass_start <= 1'b1;
            state <= S_SETUP;
          end
        end

        S_SETUP: begin
          subpass_count <= '0;
          subpass_offset <= fine_pass ? fine_first : slot_win_start;
          wait_count <= wait_count + 6'd1;
          if (wait_count == 6'(SETUP_CYCLES - 1)) begin
            state <= S_SUBPASS;
          end
        end

        S_SUBPASS: begin
          if (command_issue) begin
            cmd_valid <= 1'b1;
            cmd_report <= 1'b0;
            cmd_pass_first <= (subpass_count == '0);
            cmd_first <= subpass_offset << slot_decim;
            cmd_count <= 12'(slot_taps) + 12'd3;
            cmd_dest <= DEST_SEARCH;
            cmd_offset <= subpass_offset;
            subpass_offset <= subpass_offset + 12'd4;
            subpass_count <= subpass_count + 9'd1;
            if (fine_pass || subpass_count == slot_subpasses - 9'd1) begin
              wait_count <= '0;
              state <= S_DRAIN;
            end
          end
        end

        S_DRAIN: begin
          if (cmd_ready && !cmd_valid) begin
            wait_count <= wait_count + 6'd1;
            if (wait_count == 6'(DRAIN_CYCLES - 1)) begin
              state <= S_REPORT;
            end
          end
        end

        S_REPORT: begin
          if (command_issue) begin
            cmd_valid <= 1'b1;
            cmd_report <= 1'b1;
            cmd_pass_first <= 1'b0;
            cmd_count <= '0;
            state <= S_RESULT;
          end
        end

        S_RESULT: begin
          if (result_valid) begin
            state <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          state <= S_NEXT;
        end

        // The fine hypotheses take as many sub-passes as the coarse ones take passes.
        S_NEXT: begin
          wait_count <= '0;
          if (fine_pass && pass_number == 2'(PASSES - 1)) begin
            state <= S_CHECK;
          end else if (pass_number == 2'(PASSES - 1)) begin
            pass_number <= '0;
            fine_pass <= 1'b1;
            inc_base <= fine_base;
            inc_step <= 24'(FINE_STEP);
            pass_start <= 1'b1;
            state <= S_SETUP;
          end else begin
            pass_number <= pass_number + 2'd1;
            inc_base <= next_pass_base;
            pass_start <= 1'b1;
            state <= S_SETUP;
          end
        end

        S_CHECK: begin
          edge_first <= (fine_offset == slot_win_start);
          edge_last <= (fine_offset == slot_win_last);
          overrun <= (span_end > {1'b0, slot_limit});
          last_timing <= fine_offset;
          last_freq <= fine_freq;
          if (span_end > {1'b0, slot_limit}) begin
            word_index <= '0;
            state <= S_HEADER;
          end else begin
            gfsk_start <= !slot_type[1];
            ofdm_start <= slot_type[1];
            state <= S_MEASURE;
          end
        end

        S_MEASURE: begin
          if (request_pending && command_issue) begin
            cmd_valid <= 1'b1;
            cmd_report <= 1'b0;
            cmd_pass_first <= 1'b0;
            cmd_first <= request_start << slot_decim;
            cmd_count <= request_count;
            cmd_dest <= slot_type[1] ? DEST_OFDM : DEST_GFSK;
            cmd_offset <= request_start;
          end
          if (gfsk_done || ofdm_done) begin
            word_index <= '0;
            state <= S_HEADER;
          end
        end

        S_HEADER: begin
          if (header_push) begin
            word_index <= word_index + 4'd1;
            if (word_index == header_last) begin
              state <= overrun || !slot_type[1] ? S_IDLE : S_READ;
            end
          end
        end

        S_READ: begin
          if (record_done) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Fields of a command that stay fixed for the slot
  assign cmd_bank = slot_bank;
  assign cmd_decim = slot_decim;
  assign cmd_tmpl = slot_type;

  // PATH REQUESTS
  always_ff @(posedge clk) begin
    if (gfsk_req_valid) begin
      request_start <= fine_offset + gfsk_req_first;
      request_count <= gfsk_req_count;
    end else if (ofdm_req_valid) begin
      request_start <= fine_offset + ofdm_req_first;
      request_count <= ofdm_req_count;
    end
  end

  // PEAK AND PATH CONTROLS
  assign pass_fine = fine_pass;
  assign pass_index = pass_number;
  assign gfsk_pp = (slot_type == BURST_PP);
  assign ofdm_n128 = (slot_type == BURST_STF128);
  assign ofdm_symbol_count = slot_symbols;

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analyzer_idle <= 1'b0;
      busy <= 1'b0;
    end else begin
      analyzer_idle <= enable && (state == S_IDLE) && !swap_seen;
      busy <= (state != S_IDLE) || swap_seen;
    end
  end

  // HEADER WORDS
  always_comb begin
    case (word_index)
      4'd0: header_word = {4'hA, slot_type, edge_first, edge_last, overrun, slot_overflow,
                           6'd0, slot_number};
      4'd1: header_word = {4'd0, coarse_offset, 4'd0, fine_offset};
      4'd2: header_word = {{8{fine_freq[23]}}, fine_freq};
      4'd3: header_word = fine_mag;
      4'd5: header_word = gfsk_dev_run;
      4'd6: header_word = gfsk_dev_alt;
      4'd7: header_word = gfsk_dev_edge;
      4'd8: header_word = gfsk_drift;
      4'd9: header_word = {26'd0, gfsk_sfield_errors};
      default: header_word = slot_type[1] ? {16'd0, subcarrier_total, 4'd0, slot_symbols} : gfsk_f0;
    endcase
  end

  assign subcarrier_total = slot_type[0] ? 8'd112 : 8'd56;
  assign header_last = overrun ? 4'd3 : (slot_type[1] ? 4'd4 : 4'd9);
  assign header_push = (state == S_HEADER) && !fifo_full;

  // OFDM RESULT READS
  // A read is issued only while the FIFO has room for it and for every read
  // still in flight, since the data arrives three cycles later and cannot wait.
  assign read_in_flight = 3'(ofdm_res_rd) + 3'(read_pending[0]) + 3'(read_pending[1]) +
                          3'(read_pending[2]);
  assign read_issue = (state == S_READ) && (read_remaining != '0) &&
                      ({1'b0, fifo_count} + {1'b0, read_in_flight} < 5'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ofdm_res_rd <= 1'b0;
      read_pending <= '0;
      read_last_pending <= '0;
      read_remaining <= '0;
      read_index <= '0;
      read_subcarriers <= 1'b0;
      ofdm_res_sel <= 1'b0;
      ofdm_res_index <= '0;
    end else begin
      ofdm_res_rd <= read_issue;
      read_pending <= {read_pending[1:0], ofdm_res_rd};
      read_last_pending <= {read_last_pending[1:0], ofdm_res_rd && read_remaining == '0};
      if (state == S_HEADER) begin
        read_remaining <= read_total;
        read_index <= '0;
        read_subcarriers <= 1'b0;
      end else if (read_issue) begin
        read_remaining <= read_remaining - 8'd1;
        ofdm_res_sel <= read_subcarriers;
        ofdm_res_index <= read_index;
        if (!read_subcarriers && read_index == symbol_read_last) begin
          read_subcarriers <= 1'b1;
          read_index <= '0;
        end else begin
          read_index <= read_index + 8'd1;
        end
      end
    end
  end

  assign record_done = fifo_push && fifo_push_word[32];

  // RESULT FIFO
  always_comb begin
    if (state == S_READ) begin
      fifo_push = read_pending[2];
      fifo_push_word = {read_last_pending[2], ofdm_res_data};
    end else begin
      fifo_push = header_push;
      fifo_push_word = {(word_index == header_last) && (overrun || !slot_type[1]), header_word};
    end
  end

  assign fifo_pop = word_valid && word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      fifo_full <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 4'd1;
        fifo_full <= (fifo_count == 4'(FIFO_DEPTH - 1));
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 4'd1;
        fifo_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write_pointer] <= fifo_push_word;
    end
  end

  assign word_valid = (fifo_count != '0);
  assign {word_last, word_data} = fifo_entry[fifo_read_pointer];

endmodule
