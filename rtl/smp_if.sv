// Sample port registers and the asynchronous FIFO into clk_core.
module smp_if (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic        smp_slot,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        clk,
  input  logic        rst_n,
  output logic        fifo_valid,
  output logic        fifo_slot,
  output logic [31:0] fifo_data,
  input  logic        fifo_pop,
  output logic        overflow_event
);

  localparam int DEPTH = 16;

  logic        sample_valid;
  logic        sample_slot;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  logic [32:0] fifo_word [DEPTH];
  logic [4:0]  write_pointer;        // binary, clk_smp
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_smp;
  logic [4:0]  write_pointer_next;
  logic        fifo_full;
  logic        overflow_toggle;

  logic [4:0]  read_pointer;         // binary, clk_core
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_core;
  logic [4:0]  read_pointer_next;
  logic        fifo_empty;
  logic        output_load;
  logic        overflow_toggle_core;
  logic        overflow_toggle_seen;

  // PIN REGISTERS
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge smp_clk) begin
    sample_slot <= smp_slot;
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // WRITE SIDE
  txa_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  assign fifo_full = (write_gray == {~read_gray_smp[4:3], read_gray_smp[2:0]});
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (sample_valid) begin
      if (fifo_full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge smp_clk) begin
    if (sample_valid && !fifo_full) begin
      fifo_word[write_pointer[3:0]] <= {sample_slot, sample_i, sample_q};
    end
  end

  // READ SIDE
  txa_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign fifo_empty = (read_gray == write_gray_core);
  assign output_load = !fifo_empty && (!fifo_valid || fifo_pop);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      fifo_valid <= 1'b0;
    end else begin
      if (output_load) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (output_load) begin
        fifo_valid <= 1'b1;
      end else if (fifo_pop) begin
        fifo_valid <= 1'b0;
      end
    end
  end

  // Words are read only behind the synchronized write pointer, so the
  // entry is stable for at least one clk_core cycle before it is taken.
  always_ff @(posedge clk) begin
    if (output_load) begin
      {fifo_slot, fifo_data} <= fifo_word[read_pointer[3:0]];
    end
  end

  // OVERFLOW EVENT
  txa_sync #(.WIDTH(1)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_toggle_seen <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_core;
      overflow_event <= overflow_toggle_core ^ overflow_toggle_seen;
    end
  end

endmodule
