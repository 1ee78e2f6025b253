// Result port output register with a skid register behind it.
module res_port (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_ready,
  output logic        res_valid,
  output logic        res_last,
  output logic [31:0] res_data,
  input  logic        res_ready
);

  // LOCAL RESET
  logic rst_n;

  txa_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  logic        skid_valid;
  logic        skid_last;
  logic [31:0] skid_data;
  logic        word_taken;
  logic        output_load;

  // The upstream ready is registered, so a word can arrive in the cycle that
  // the output register stalls. The skid register holds it, and the upstream
  // ready stays low while the skid register is full.
  assign word_taken = word_valid && word_ready;
  assign output_load = res_ready || !res_valid;

  // UPSTREAM READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= output_load || (!skid_valid && !word_taken);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (output_load) begin
      res_valid <= skid_valid || word_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        res_data <= skid_data;
      end else begin
        res_data <= word_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_last <= 1'b0;
    end else if (output_load && (skid_valid || word_taken)) begin
      res_last <= skid_valid ? skid_last : word_last;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (word_taken) begin
      skid_valid <= 1'b1;
    end
  end

  // An empty skid register follows the upstream word in every cycle, which
  // keeps res_ready off its enables.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  // A full skid register implies a low upstream ready
  assert property (@(posedge clk) !(skid_valid && word_taken));

endmodule
