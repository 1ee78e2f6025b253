// Carry-save reduction of many operands to a few vectors with the same sum, modulo 2^WIDTH.
module gfsk_compressor_tree #(
  parameter int COUNT = 8,
  parameter int WIDTH = 32,
  parameter int TARGET = 2
) (
  input  logic [COUNT-1:0][WIDTH-1:0]  operands,
  output logic [TARGET-1:0][WIDTH-1:0] vectors
);

  function automatic int reduced(input int count);
    return (count <= TARGET) ? count : 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count = COUNT;
    for (int l = 0; l < level; l++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_total();
    int count = COUNT;
    int levels = 0;
    while (count > TARGET) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_total();

  // FULL-ADDER LEVELS
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int SIZE = count_at(l);
    logic [WIDTH-1:0] row [SIZE];

    if (l == 0) begin : g_input
      for (genvar k = 0; k < SIZE; k++) begin : g_operand
        assign row[k] = operands[k];
      end
    end else begin : g_reduce
      localparam int GROUPS = count_at(l - 1) / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[l-1].row[3*g];
        assign b = g_level[l-1].row[3*g+1];
        assign c = g_level[l-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar r = 2 * GROUPS; r < SIZE; r++) begin : g_pass
        assign row[r] = g_level[l-1].row[r+GROUPS];
      end
    end
  end

  // OUTPUT
  for (genvar t = 0; t < TARGET; t++) begin : g_output
    if (t < count_at(LEVELS)) begin : g_vector
      assign vectors[t] = g_level[LEVELS].row[t];
    end else begin : g_empty
      assign vectors[t] = '0;
    end
  end

endmodule
