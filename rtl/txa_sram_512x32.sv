// 512 x 32 SRAM with one write port and one registered read port.
module txa_sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] unused_port0_data;
  logic [31:0] macro_data;

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

  // READ REGISTER
  // The macro drives dout1 after the falling edge, so it is captured by the
  // next rising edge with no logic in between.
  always_ff @(posedge clk) begin
    rd_data <= macro_data;
  end

endmodule
