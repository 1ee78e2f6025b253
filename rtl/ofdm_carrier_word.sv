// Memory word of subcarrier index i, taken in the order -K/2 .. -1, 1 .. K/2.
module ofdm_carrier_word (
  input  logic       n128,
  input  logic [6:0] index,
  output logic [6:0] word      // k mod 128
);

  logic [6:0] half;

  assign half = n128 ? 7'd56 : 7'd28;
  assign word = index < half ? index - half : index - half + 7'd1;

endmodule
