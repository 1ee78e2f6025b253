// One carrier-offset hypothesis of the sync search, tested at four timing offsets.
module corr_lane
  import txa_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  trunk_t      trunk,
  input  logic [23:0] inc_in,
  output logic [23:0] inc_out,
  input  chain_t      chain_in,
  output chain_t      chain_out
);

  // Terms and sums are kept in units of 8 of the 16-bit sample, one bit
  // finer than the cut sample. A term is at most 8,192 units and a sub-pass
  // adds at most 224 terms, so 22 bits hold every sum, and acc >>> 7 (the
  // spec's acc >>> 10) stays below 2^14 in magnitude and never saturates.
  localparam int TERM_BITS = 15;
  localparam int ACC_BITS = 22;
  localparam int SIZE_BITS = 14;
  localparam int MAG_BITS = 2 * SIZE_BITS + 1;

  // HYPOTHESIS CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_out <= '0;
    end else begin
      inc_out <= inc_in + trunk.inc_step;
    end
  end

  // CLOCK GATE
  logic search_sample;
  logic pipeline_busy;
  logic gate_enable;
  logic lane_clk;

  assign search_sample = trunk.valid && (trunk.dest == DEST_SEARCH);
  assign gate_enable = search_sample || pipeline_busy || chain_in.valid || chain_out.valid;

  txa_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // NCO
  // The phase restarts at the first sample of every sub-pass and the
  // samples of a sub-pass come on consecutive cycles, so it may advance
  // freely in between. first and decim reach four lanes from one trunk
  // stage, so they only select at the end. The step is kept from the first
  // sample, and phase 0 has a table of its own.
  logic [23:0] phase_next;
  logic [23:0] first_step;
  logic [23:0] step;

  assign first_step = inc_in << trunk.decim;

  always_ff @(posedge lane_clk) begin
    if (trunk.first) begin
      step <= first_step;
      phase_next <= first_step;
    end else begin
      phase_next <= phase_next + step;
    end
  end

  // ROTATION TABLE
  // The phase is rounded to 1,024 points a turn. The table gives cos - sin
  // and cos + sin of the octant. The quadrant is applied later, as a swap
  // and a negation of the term sums.
  logic [9:0] coarse;
  logic [2:0] octant;
  logic [7:0] index;
  logic [9:0] table_difference;
  logic [9:0] table_sum;
  logic [9:0] zero_difference;
  logic [9:0] zero_sum;

  assign coarse = phase_next[23:14] + {9'd0, phase_next[13]};
  assign octant = coarse[9:7];
  assign index = octant[0] ? 8'd128 - {1'b0, coarse[6:0]} : {1'b0, coarse[6:0]};

  txa_lane_rom u_lane_rom (
    .index         (index),
    .cos_minus_sin (table_difference),
    .cos_plus_sin  (table_sum)
  );

  txa_lane_rom u_zero_rom (
    .index         (8'd0),
    .cos_minus_sin (zero_difference),
    .cos_plus_sin  (zero_sum)
  );

  // STAGE 1
  typedef struct packed {
    logic first;
    logic last;
    logic ti;
    logic tq;
  } tap_t;

  logic               valid_1;
  logic               tap_valid_1;
  tap_t               tap_1;
  logic signed [11:0] sample_i_1;
  logic signed [11:0] sample_q_1;
  logic [9:0]         factor_d_1;
  logic [9:0]         factor_u_1;
  logic [1:0]         quadrant_1;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      tap_valid_1 <= 1'b0;
    end else begin
      valid_1 <= search_sample;
      tap_valid_1 <= search_sample && trunk.tap_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    tap_1 <= '{first: trunk.tap_first, last: trunk.tap_last, ti: trunk.ti, tq: trunk.tq};
    sample_i_1 <= trunk.i[15:4];
    sample_q_1 <= trunk.q[15:4];
    if (trunk.first) begin
      factor_d_1 <= zero_difference;
      factor_u_1 <= zero_sum;
      quadrant_1 <= 2'd0;
    end else begin
      factor_d_1 <= octant[0] ? table_sum : table_difference;
      factor_u_1 <= octant[0] ? table_difference : table_sum;
      quadrant_1 <= octant[2:1] + {1'b0, octant[0]};
    end
  end

  // TERM SUMS
  // With y the sample rotated by the octant, plus = re(y) + im(y) and
  // minus = re(y) - im(y), rounded once to the term unit.
  logic signed [22:0] plus_product;
  logic signed [22:0] minus_product;

  assign plus_product = sample_i_1 * $signed({1'b0, factor_d_1}) + sample_q_1 * $signed({1'b0, factor_u_1})
                        + 23'sd128;
  assign minus_product = sample_i_1 * $signed({1'b0, factor_u_1}) - sample_q_1 * $signed({1'b0, factor_d_1})
                         + 23'sd128;

  // STAGE 2
  logic                        tap_valid_delay [4];
  tap_t                        tap_delay [4];  // tap of stream sample s - j beside sample s
  logic signed [TERM_BITS-1:0] term_plus;
  logic signed [TERM_BITS-1:0] term_minus;
  tap_t                        tap_next [4];  // tap_delay ahead of its edge
  logic [3:0]                  swap;
  logic [3:0]                  negate_re;
  logic [3:0]                  negate_im;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid_delay <= '{default: 1'b0};
    end else begin
      tap_valid_delay[0] <= tap_valid_1;
      for (int j = 1; j < 4; j++) begin
        tap_valid_delay[j] <= tap_valid_delay[j - 1];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    tap_delay[0] <= tap_1;
    for (int j = 1; j < 4; j++) begin
      tap_delay[j] <= tap_delay[j - 1];
    end
    term_plus <= TERM_BITS'(plus_product >>> 8);
    term_minus <= TERM_BITS'(minus_product >>> 8);
  end

  // Rotating by a quadrant turns (plus, minus) into (-minus, plus). Folded
  // with the tap, the real part takes minus when swap is set, else plus,
  // and the imaginary part the other one, each negated by its own bit.
  // They are registered beside the terms to keep them off the loop.
  always_ff @(posedge lane_clk) begin
    for (int j = 0; j < 4; j++) begin
      swap[j] <= quadrant_1[0] ^ tap_next[j].ti ^ tap_next[j].tq;
      negate_re[j] <= tap_next[j].ti ^ quadrant_1[1] ^ (quadrant_1[0] && (tap_next[j].ti == tap_next[j].tq));
      negate_im[j] <= !tap_next[j].tq ^ quadrant_1[1] ^ (quadrant_1[0] && (tap_next[j].ti != tap_next[j].tq));
    end
  end

  always_comb begin
    tap_next[0] = tap_1;
    for (int j = 1; j < 4; j++) begin
      tap_next[j] = tap_delay[j - 1];
    end
  end

  // ACCUMULATORS
  // A negation is an inverted operand with a carry in, so the loop stays
  // one add and select.
  // Packed, so that no tool reads the four accumulators on their four clocks as one memory.
  logic [3:0][ACC_BITS-1:0]   acc_re;
  logic [3:0][ACC_BITS-1:0]   acc_im;
  logic                       acc_done;  // accumulator 0 complete, the others follow a cycle apart

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= tap_valid_delay[0] && tap_delay[0].last;
    end
  end

  // Each pair holds through its own clock gate instead of a load enable
  // on every bit. The gate sits on the free clock with the lane gate's
  // enable and its own combined, so that no register is behind two gates:
  // both latches take their enables in the same low phase of clk, and
  // (gate_enable | scan_en) & (tap_valid_delay[j] | scan_en) equals
  // (gate_enable & tap_valid_delay[j]) | scan_en, so acc_clk rises on
  // exactly the edges of the gate inside lane_clk that it replaces.
  for (genvar j = 0; j < 4; j++) begin : g_acc
    logic acc_clk;

    txa_clock_gate u_acc_gate (
      .clk     (clk),
      .enable  (gate_enable && tap_valid_delay[j]),
      .scan_en (scan_en),
      .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_re[j] <= (tap_delay[j].first ? '0 : acc_re[j])
                   + (ACC_BITS'(swap[j] ? term_minus : term_plus) ^ {ACC_BITS{negate_re[j]}})
                   + ACC_BITS'(negate_re[j]);
      acc_im[j] <= (tap_delay[j].first ? '0 : acc_im[j])
                   + (ACC_BITS'(swap[j] ? term_plus : term_minus) ^ {ACC_BITS{negate_im[j]}})
                   + ACC_BITS'(negate_im[j]);
    end
  end

  // MAGNITUDE
  // One squarer takes the eight sums in turn, real then imaginary part of
  // accumulator 0 to 3, starting when accumulator 0 completes.
  logic [2:0]  read_slot;
  logic        read_valid;
  logic [2:0]  read_now;
  logic signed [ACC_BITS-1:0] read_sum;
  logic signed [SIZE_BITS:0]  read_scaled;

  assign read_valid = acc_done || (read_slot != 3'd0);
  assign read_now = acc_done ? 3'd0 : read_slot;
  assign read_sum = read_now[0] ? acc_im[read_now[2:1]] : acc_re[read_now[2:1]];
  assign read_scaled = (SIZE_BITS + 1)'(read_sum >>> 7);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (read_valid) begin
      read_slot <= read_now + 3'd1;
    end
  end

  // With G the cycles from the last sample of a sub-pass to the first of
  // the next, accumulator j restarts G + j + 2 cycles after accumulator 0
  // completes, and it is read 2 j and 2 j + 1 cycles after. The stream
  // source keeps G at 7 or more, and the lane needs 2.
  for (genvar j = 0; j < 4; j++) begin : g_read_order
    assert property (@(posedge lane_clk) disable iff (!rst_n)
                     !(tap_valid_delay[j] && tap_delay[j].first && read_valid && read_now <= 3'(2 * j)));
  end

  // The offset of a sub-pass is taken at its last sample, so that the
  // next sub-pass cannot replace it before its four magnitudes are kept.
  logic [11:0] subpass_offset;

  always_ff @(posedge lane_clk) begin
    if (search_sample && trunk.last) begin
      subpass_offset <= trunk.offset;
    end
  end

  logic                 size_valid;
  logic                 size_im;
  logic [1:0]           size_index;
  logic [SIZE_BITS-1:0] size;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= read_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    size_im <= read_now[0];
    size_index <= read_now[2:1];
    size <= SIZE_BITS'(read_scaled[SIZE_BITS] ? -read_scaled : read_scaled);
  end

  logic                   square_valid;
  logic                   square_im;
  logic [1:0]             square_index;
  logic [MAG_BITS-1:0]    square;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= size_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    square_im <= size_im;
    square_index <= size_index;
    square <= MAG_BITS'(size * size) + (size_im ? square : '0);
  end

  // BEST OF THE PASS
  logic                best_have;
  logic [MAG_BITS-1:0] best_mag;
  logic [11:0]         best_offset;
  logic                best_take;

  assign best_take = square_valid && square_im && (!best_have || square > best_mag);

  // A new pass clears only best_have, because the first magnitude is
  // always taken and every pass ends with magnitudes.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_have <= 1'b0;
      best_mag <= '0;
    end else if (search_sample && trunk.first && trunk.pass_first) begin
      best_have <= 1'b0;
    end else if (best_take) begin
      best_have <= 1'b1;
      best_mag <= square;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (best_take) begin
      best_offset <= subpass_offset + 12'(square_index);
    end
  end

  // COMPARE CHAIN
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out.valid <= 1'b0;
    end else begin
      chain_out.valid <= chain_in.valid;
    end
  end

  // Lane 0 takes its own best whatever the report token holds, so that a
  // pass of zero magnitudes still reports a tested offset.
  always_ff @(posedge lane_clk) begin
    if (chain_in.valid && (LANE_INDEX == 0 || 32'(best_mag) > chain_in.mag)) begin
      chain_out.mag <= 32'(best_mag);
      chain_out.offset <= best_offset;
      chain_out.lane <= 5'(LANE_INDEX);
    end else begin
      chain_out.mag <= chain_in.mag;
      chain_out.offset <= chain_in.offset;
      chain_out.lane <= chain_in.lane;
    end
  end

  assign pipeline_busy = valid_1 || tap_valid_delay[0] || tap_valid_delay[1] || tap_valid_delay[2]
                         || tap_valid_delay[3] || read_valid || size_valid || square_valid;

endmodule
