// Kogge-Stone prefix adder for the wide sums of the OFDM path.
module ofdm_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  // BIT GENERATE AND PROPAGATE
  assign half_sum = a ^ b;
  assign propagate_bits[0] = half_sum;
  assign generate_bits[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_combine
        assign generate_bits[level+1][position] = generate_bits[level][position]
            | (propagate_bits[level][position] & generate_bits[level][position-SPAN]);
        assign propagate_bits[level+1][position] = propagate_bits[level][position]
            & propagate_bits[level][position-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][position] = generate_bits[level][position];
        assign propagate_bits[level+1][position] = propagate_bits[level][position];
      end
    end
  end

  // SUM
  if (WIDTH > 1) begin : g_wide
    assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  end else begin : g_narrow
    assign sum = half_sum ^ carry_in;
  end

endmodule
