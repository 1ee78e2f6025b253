// Event counter built from bytes, with the carries taken from registered flags.
module event_counter #(
  parameter int BYTES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               count,
  output logic [8*BYTES-1:0] value
);

  logic [BYTES-1:0] byte_full;   // byte k holds 0xFF
  logic [BYTES-1:0] carry;
  logic [7:0]       byte_next [BYTES];

  // CARRIES
  // Each byte steps when every byte below it is full, so no carry ripples
  // through more than one byte in a cycle.
  always_comb begin
    logic step;
    step = count;
    for (int k = 0; k < BYTES; k++) begin
      carry[k] = step;
      step = step && byte_full[k];
    end
  end

  // BYTES
  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      if (clear) begin
        byte_next[k] = (k == 0) ? {7'd0, count} : 8'd0;
      end else if (carry[k]) begin
        byte_next[k] = value[8*k +: 8] + 8'd1;
      end else begin
        byte_next[k] = value[8*k +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      byte_full <= '0;
    end else begin
      for (int k = 0; k < BYTES; k++) begin
        value[8*k +: 8] <= byte_next[k];
        byte_full[k] <= (byte_next[k] == 8'hFF);
      end
    end
  end

endmodule
