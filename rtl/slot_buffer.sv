// Two banks of six 512x32 SRAMs holding the capture and analysis slots.
module slot_buffer (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             wr_en,
  input  logic             wr_bank,
  input  logic [2:0]       wr_ram,
  input  logic [8:0]       wr_addr,
  input  logic [31:0]      wr_data,
  input  logic             rd_en,
  input  logic             rd_bank,
  input  logic [0:5][8:0]  rd_addr,
  output logic [0:5][31:0] rd_data
);

  // LOCAL RESET
  logic rst_n;

  txa_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  logic [5:0]        write_enable_a;
  logic [5:0]        write_enable_b;
  logic [8:0]        write_address;
  logic [31:0]       write_data;
  logic              read_enable_a;
  logic              read_enable_b;
  logic [31:0]       read_data_a [6];
  logic [31:0]       read_data_b [6];
  logic [1:0]        read_bank_delay;

  // WRITE DECODE
  // One register stage sits between capture and the macro pins, which
  // keeps the decode off the macros' short input window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_a <= '0;
      write_enable_b <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        write_enable_a[k] <= wr_en && !wr_bank && (wr_ram == 3'(k));
        write_enable_b[k] <= wr_en && wr_bank && (wr_ram == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      write_address <= wr_addr;
      write_data <= wr_data;
    end
  end

  // READ DECODE
  assign read_enable_a = rd_en && !rd_bank;
  assign read_enable_b = rd_en && rd_bank;

  // SRAMS
  txa_sram_512x32 u_sram_a0 (
    .clk     (clk),
    .wr_en   (write_enable_a[0]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_a),
    .rd_addr (rd_addr[0]),
    .rd_data (read_data_a[0])
  );

  txa_sram_512x32 u_sram_a1 (
    .clk     (clk),
    .wr_en   (write_enable_a[1]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_a),
    .rd_addr (rd_addr[1]),
    .rd_data (read_data_a[1])
  );

  txa_sram_512x32 u_sram_a2 (
    .clk     (clk),
    .wr_en   (write_enable_a[2]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_a),
    .rd_addr (rd_addr[2]),
    .rd_data (read_data_a[2])
  );

  txa_sram_512x32 u_sram_a3 (
    .clk     (clk),
    .wr_en   (write_enable_a[3]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_a),
    .rd_addr (rd_addr[3]),
    .rd_data (read_data_a[3])
  );

  txa_sram_512x32 u_sram_a4 (
    .clk     (clk),
    .wr_en   (write_enable_a[4]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_a),
    .rd_addr (rd_addr[4]),
    .rd_data (read_data_a[4])
  );

  txa_sram_512x32 u_sram_a5 (
    .clk     (clk),
    .wr_en   (write_enable_a[5]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_a),
    .rd_addr (rd_addr[5]),
    .rd_data (read_data_a[5])
  );

  txa_sram_512x32 u_sram_b0 (
    .clk     (clk),
    .wr_en   (write_enable_b[0]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_b),
    .rd_addr (rd_addr[0]),
    .rd_data (read_data_b[0])
  );

  txa_sram_512x32 u_sram_b1 (
    .clk     (clk),
    .wr_en   (write_enable_b[1]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_b),
    .rd_addr (rd_addr[1]),
    .rd_data (read_data_b[1])
  );

  txa_sram_512x32 u_sram_b2 (
    .clk     (clk),
    .wr_en   (write_enable_b[2]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_b),
    .rd_addr (rd_addr[2]),
    .rd_data (read_data_b[2])
  );

  txa_sram_512x32 u_sram_b3 (
    .clk     (clk),
    .wr_en   (write_enable_b[3]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_b),
    .rd_addr (rd_addr[3]),
    .rd_data (read_data_b[3])
  );

  txa_sram_512x32 u_sram_b4 (
    .clk     (clk),
    .wr_en   (write_enable_b[4]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_b),
    .rd_addr (rd_addr[4]),
    .rd_data (read_data_b[4])
  );

  txa_sram_512x32 u_sram_b5 (
    .clk     (clk),
    .wr_en   (write_enable_b[5]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable_b),
    .rd_addr (rd_addr[5]),
    .rd_data (read_data_b[5])
  );

  // BANK MUX REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_delay <= '0;
    end else begin
      read_bank_delay <= {read_bank_delay[0], rd_bank};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      rd_data[k] <= read_bank_delay[1] ? read_data_b[k] : read_data_a[k];
    end
  end

endmodule
