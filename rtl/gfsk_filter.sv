// Measurement filter of the GFSK path, evaluated only where the discriminator reads it.
module gfsk_filter
  import gfsk_filter_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,       // clk ahead of the path gate, for the line gate
  input  logic        path_enable,    // the path gate's enable
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [1:0]  out_slot,       // 0 I[m - 1], 1 I[m], 2 Q[m - 1], 3 Q[m]
  output logic [15:0] out_value      // combinational, valid with out_valid
);

  localparam int LAST_SAMPLE = 2501;
  localparam int FIRST_OUTPUT = 9;
  localparam int TREE_WIDTH = 29;

  // SCHEDULE
  // Bit i needs y[m - 1] and y[m] at m = 6i + 10. The I window is evaluated on arrivals m - 1 and m, and
  // the Q window, which runs two samples later, on arrivals m + 1 and m + 2, so one datapath serves both.
  // A zero is shifted in after the last sample to give bit 415 its arrival m + 2.
  logic        trailing;
  logic        counted;
  logic        shift;
  logic [11:0] arrival_count;
  logic [2:0]  slot;
  logic        evaluate;
  logic [1:0]  evaluate_slot;

  assign counted = in_valid | trailing;
  assign shift = counted | flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailing <= 1'b0;
      arrival_count <= '0;
      slot <= '0;
      evaluate <= 1'b0;
      evaluate_slot <= '0;
    end else if (clear) begin
      trailing <= 1'b0;
      arrival_count <= '0;
      slot <= '0;
      evaluate <= 1'b0;
    end else begin
      trailing <= in_valid && arrival_count == 12'(LAST_SAMPLE);
      evaluate <= 1'b0;
      if (counted) begin
        arrival_count <= arrival_count + 12'd1;
        if (arrival_count >= 12'(FIRST_OUTPUT)) begin
          slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
          evaluate <= slot < 3'd4;
          evaluate_slot <= slot[1:0];
        end
      end
    end
  end

  // DELAY LINES
  // The lines have a clock gate of their own, so that their 512 registers need no enable.
  // The gate sits on the free clock with the path gate's enable and shift combined, so that no
  // register is behind two gates. Both latches take their enables in the same low phase of
  // free_clk, and (path_enable | scan_en) & (shift | scan_en) equals (path_enable & shift) |
  // scan_en, so line_clk rises on exactly the edges of the gate inside clk that it replaces.
  logic        line_clk;
  logic [15:0] line_i [15];
  logic [15:0] line_q [17];

  txa_clock_gate u_line_gate (
    .clk     (free_clk),
    .enable  (path_enable && shift),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_i[0] <= in_valid ? in_i : 16'd0;
    line_q[0] <= in_valid ? in_q : 16'd0;
    for (int k = 1; k < 15; k++) begin
      line_i[k] <= line_i[k-1];
    end
    for (int k = 1; k < 17; k++) begin
      line_q[k] <= line_q[k-1];
    end
  end

  // WINDOW AND PRE-ADD
  logic [15:0]             window [15];
  logic [UNIQUE-1:0][16:0] pair_next;
  logic [UNIQUE-1:0][16:0] pair;
  logic                    paired;
  logic [1:0]              paired_slot;

  for (genvar k = 0; k < 15; k++) begin : g_window
    assign window[k] = evaluate_slot[1] ? line_q[k+2] : line_i[k];
  end

  for (genvar k = 0; k < UNIQUE - 1; k++) begin : g_pair
    assign pair_next[k] = 17'($signed(window[k])) + 17'($signed(window[14-k]));
  end
  assign pair_next[UNIQUE-1] = 17'($signed(window[UNIQUE-1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired <= 1'b0;
    end else begin
      paired <= evaluate;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      pair <= pair_next;
      paired_slot <= evaluate_slot;
    end
  end

  // TERMS
  // Every signed digit of every tap is one shifted pair. A negative term enters as its complement, and the
  // missing ones are added back as one constant operand.
  function automatic int term_index(input int tap, input int digit);
    int index = 0;
    for (int k = 0; k < UNIQUE; k++) begin
      for (int d = 0; d < DIGITS; d++) begin
        if (k * DIGITS + d < tap * DIGITS + digit && DIGIT_USED[k][d]) begin
          index++;
        end
      end
    end
    return index;
  endfunction

  function automatic int negative_total();
    int total = 0;
    for (int k = 0; k < UNIQUE; k++) begin
      for (int d = 0; d < DIGITS; d++) begin
        if (DIGIT_USED[k][d] && (NEGATIVE[k] != DIGIT_MINUS[k][d])) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  localparam int TERMS = term_index(UNIQUE, 0);
  localparam int OPERANDS = TERMS + 1;

  logic [OPERANDS-1:0][TREE_WIDTH-1:0] operand;

  for (genvar k = 0; k < UNIQUE; k++) begin : g_tap
    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
      if (DIGIT_USED[k][d]) begin : g_term
        logic [TREE_WIDTH-1:0] shifted;
        assign shifted = TREE_WIDTH'($signed(pair[k])) << DIGIT_SHIFT[k][d];
        if (NEGATIVE[k] != DIGIT_MINUS[k][d]) begin : g_minus
          assign operand[term_index(k, d)] = ~shifted;
        end else begin : g_plus
          assign operand[term_index(k, d)] = shifted;
        end
      end
    end
  end
  assign operand[TERMS] = TREE_WIDTH'(negative_total());

  // REDUCTION
  logic [1:0][TREE_WIDTH-1:0]   vector_next;
  logic [1:0][TREE_WIDTH-1:0]   vector;
  logic signed [TREE_WIDTH-1:0] total;
  logic signed [16:0]           scaled_total;

  gfsk_compressor_tree #(
    .COUNT  (OPERANDS),
    .WIDTH  (TREE_WIDTH),
    .TARGET (2)
  ) u_tree (
    .operands (operand),
    .vectors  (vector_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= paired;
    end
  end

  always_ff @(posedge clk) begin
    if (paired) begin
      vector <= vector_next;
      out_slot <= paired_slot;
    end
  end

  // SUM, SCALE AND SATURATE
  assign total = vector[0] + vector[1];
  assign scaled_total = 17'(total >>> 12);

  always_comb begin
    if (scaled_total[16] != scaled_total[15]) begin
      out_value = scaled_total[16] ? 16'h8000 : 16'h7fff;
    end else begin
      out_value = scaled_total[15:0];
    end
  end

endmodule
