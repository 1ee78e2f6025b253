// 256 x 32 SRAM with a shared write or read port and a second read port.
module txa_sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd0_en,
  input  logic [7:0]  rd0_addr,
  output logic [31:0] rd0_data,
  input  logic        rd1_en,
  input  logic [7:0]  rd1_addr,
  output logic [31:0] rd1_data
);

  logic [7:0]  port0_addr;
  logic [31:0] macro_data0;
  logic [31:0] macro_data1;

  // PORT 0 ADDRESS
  // A write wins when both are requested in the same cycle.
  assign port0_addr = wr_en ? wr_addr : rd0_addr;

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~(wr_en | rd0_en)),
    .web0   (~wr_en),
    .wmask0 (4'b1111),
    .addr0  (port0_addr),
    .din0   (wr_data),
    .dout0  (macro_data0),
    .clk1   (clk),
    .csb1   (~rd1_en),
    .addr1  (rd1_addr),
    .dout1  (macro_data1)
  );

  // READ REGISTERS
  always_ff @(posedge clk) begin
    rd0_data <= macro_data0;
    rd1_data <= macro_data1;
  end

endmodule
