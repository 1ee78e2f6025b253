// Slot counter and writes of incoming samples into the capture bank.
module capture (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        fifo_valid,
  input  logic        fifo_slot,
  input  logic [31:0] fifo_data,
  output logic        fifo_pop,
  input  logic        analyzer_idle,
  output logic        wr_en,
  output logic        wr_bank,
  output logic [2:0]  wr_ram,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        swap,
  output logic        analysis_bank,
  output logic        skip,
  output logic        slot_mark
);

  // LOCAL RESET
  logic rst_n;

  txa_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  localparam logic [8:0] LAST_ADDRESS = 9'd479;

  logic       slot_open;      // a slot mark has been seen since reset
  logic       slot_full;      // 2,880 samples stored
  logic       capture_bank;
  logic [2:0] ram_index;
  logic [8:0] word_index;
  logic       mark;
  logic       store;
  logic       idle_seen;      // analyzer_idle, one cycle late
  logic       swap_pending;   // swapped, and idle_seen has not fallen since
  logic       swap_now;
  logic       target_bank;
  logic [2:0] target_ram;
  logic [8:0] target_word;

  // EVERY WORD IS TAKEN
  assign fifo_pop = fifo_valid;
  assign mark = fifo_valid && fifo_slot;
  assign swap_now = mark && slot_open && idle_seen && !swap_pending;
  assign store = mark || (fifo_valid && slot_open && !slot_full);

  // IDLE FLAG FROM THE SEQUENCER
  // Both ways between here and seq carry one register at each end, so the
  // idle flag seen here stays high for three cycles after a swap. Marks in
  // that time are skipped, as the analyzer is already busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      idle_seen <= analyzer_idle;
      if (swap_now) begin
        swap_pending <= 1'b1;
      end else if (!idle_seen) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // A mark stores sample 0 of the new slot, into the bank after the swap.
  assign target_bank = swap_now ? ~capture_bank : capture_bank;
  assign target_ram = mark ? 3'd0 : ram_index;
  assign target_word = mark ? 9'd0 : word_index;

  // SLOT AND POSITION COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      slot_full <= 1'b0;
      capture_bank <= 1'b0;
      ram_index <= '0;
      word_index <= '0;
    end else if (store) begin
      if (mark) begin
        slot_open <= 1'b1;
      end
      if (swap_now) begin
        capture_bank <= ~capture_bank;
      end
      if (target_ram == 3'd5) begin
        ram_index <= '0;
        word_index <= target_word + 9'd1;
        slot_full <= (target_word == LAST_ADDRESS);
      end else begin
        ram_index <= target_ram + 3'd1;
        word_index <= target_word;
        slot_full <= 1'b0;
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      wr_bank <= target_bank;
      wr_ram <= target_ram;
      wr_addr <= target_word;
      wr_data <= fifo_data;
    end
  end

  // SLOT EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap <= 1'b0;
      skip <= 1'b0;
      slot_mark <= 1'b0;
      analysis_bank <= 1'b1;
    end else begin
      swap <= swap_now;
      skip <= mark && slot_open && !swap_now;
      slot_mark <= mark;
      if (swap_now) begin
        analysis_bank <= capture_bank;
      end
    end
  end

endmodule
