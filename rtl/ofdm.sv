// OFDM measurement path: rotator, FFT, channel estimate, equalizer and EVM.
module ofdm (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  txa_pkg::trunk_t trunk,
  input  logic            start,
  input  logic [23:0]     freq,
  input  logic            n128,
  input  logic [3:0]      symbols,
  output logic            req_valid,
  output logic [11:0]     req_first,
  output logic [11:0]     req_count,
  output logic            done,
  input  logic            res_sel,
  input  logic [7:0]      res_index,
  input  logic            res_rd,
  output logic [31:0]     res_data
);

  import txa_pkg::*;

  // LOCAL RESET
  logic rst_n;

  txa_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  localparam int FFT_WIDTH = 19;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SETUP_A,
    S_SETUP_B,
    S_REQUEST,
    S_RECEIVE,
    S_FLUSH,
    S_DRAIN,
    S_ESTIMATE,
    S_ANGLE,
    S_ERRORS,
    S_DONE
  } state_t;

  state_t      state;
  logic        busy;
  logic        path_clk;
  logic        wide;             // N = 128
  logic [3:0]  symbols_held;
  logic [3:0]  symbol_total;
  logic [3:0]  symbol;
  logic [23:0] increment;
  logic [23:0] phase;
  logic [7:0]  taken;
  logic [7:0]  rotated;
  logic [2:0]  drain_count;
  logic [7:0]  points;
  logic signed [22:0] common_angle;

  assign busy = state != S_IDLE;
  assign points = wide ? 8'd128 : 8'd64;

  // PATH CLOCK
  txa_clock_gate u_path_gate (
    .clk,
    .enable(busy),
    .scan_en,
    .gclk(path_clk)
  );

  // TRUNK INPUT
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        receiving;

  assign receiving = state == S_RECEIVE && taken != points;

  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= trunk.valid && trunk.dest == DEST_OFDM;
    end
  end

  always_ff @(posedge path_clk) begin
    sample_i <= trunk.i;
    sample_q <= trunk.q;
  end

  // ROTATOR
  logic        take;
  logic        rotated_valid;
  logic [16:0] rotated_i;
  logic [16:0] rotated_q;

  assign take = sample_valid && receiving;

  txa_rotator u_rotator (
    .clk(path_clk),
    .rst_n,
    .in_valid(take),
    .in_i(sample_i),
    .in_q(sample_q),
    .phase,
    .out_valid(rotated_valid),
    .out_i(rotated_i),
    .out_q(rotated_q)
  );

  // FFT
  logic               advance;
  logic               fft_valid;
  logic [6:0]         fft_index;
  logic               fft_last;
  logic signed [FFT_WIDTH-1:0] fft_out_re;
  logic signed [FFT_WIDTH-1:0] fft_out_im;
  logic signed [15:0] fft_re;
  logic signed [15:0] fft_im;

  assign advance = (state == S_RECEIVE && rotated_valid) || state == S_FLUSH;

  ofdm_fft #(
    .WIDTH(FFT_WIDTH)
  ) u_fft (
    .clk,
    .rst_n,
    .scan_en,
    .n128(wide),
    .clear(state == S_REQUEST),
    .advance,
    .in_re({rotated_i, {(FFT_WIDTH-17){1'b0}}}),
    .in_im({rotated_q, {(FFT_WIDTH-17){1'b0}}}),
    .out_valid(fft_valid),
    .out_index(fft_index),
    .out_last(fft_last),
    .out_re(fft_out_re),
    .out_im(fft_out_im)
  );

  // The bins keep the FFT's fraction bits and saturate, which only a far stronger tone than
  // any OFDM symbol reaches.
  function automatic logic signed [15:0] saturate_bin(input logic signed [FFT_WIDTH-1:0] value);
    if (value > FFT_WIDTH'(32767)) begin
      return 16'sh7fff;
    end else if (value < -FFT_WIDTH'(32767)) begin
      return -16'sh7fff;
    end
    return value[15:0];
  endfunction

  assign fft_re = saturate_bin(fft_out_re);
  assign fft_im = saturate_bin(fft_out_im);

  // SEQUENCE
  logic [11:0] window;
  logic        lfsr_start;
  logic        estimate_start;
  logic        estimate_done;
  logic        angle_start;
  logic        angle_done;
  logic        errors_start;
  logic        errors_done;

  // S comes from seq unchanged through the slot, so a plain register takes the long wire.
  always_ff @(posedge clk) begin
    symbols_held <= symbols;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      wide <= 1'b0;
      symbol_total <= 4'd2;
      symbol <= '0;
      increment <= '0;
      phase <= '0;
      window <= '0;
      taken <= '0;
      rotated <= '0;
      drain_count <= '0;
      req_valid <= 1'b0;
      req_first <= '0;
      req_count <= '0;
      done <= 1'b0;
      lfsr_start <= 1'b0;
      estimate_start <= 1'b0;
      angle_start <= 1'b0;
      errors_start <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      done <= 1'b0;
      lfsr_start <= 1'b0;
      estimate_start <= 1'b0;
      angle_start <= 1'b0;
      errors_start <= 1'b0;

      case (state)
        S_IDLE: begin
          if (start) begin
            wide <= n128;
            symbol_total <= symbols_held < 4'd2 ? 4'd2 : (symbols_held > 4'd9 ? 4'd9 : symbols_held);
            increment <= n128 ? {freq[22:0], 1'b0} : {freq[21:0], 2'b0};
            window <= n128 ? 12'd232 : 12'd116;
            symbol <= '0;
            state <= S_SETUP_A;
          end
        end

        // The first window starts at 116 N / 64, which is 128 - 8 - 4 in steps of N / 64.
        S_SETUP_A: begin
          phase <= wide ? {increment[15:0], 8'b0} - {increment[19:0], 4'b0}
                        : {increment[16:0], 7'b0} - {increment[20:0], 3'b0};
          state <= S_SETUP_B;
        end

        S_SETUP_B: begin
          phase <= phase - (wide ? {increment[20:0], 3'b0} : {increment[21:0], 2'b0});
          lfsr_start <= 1'b1;
          state <= S_REQUEST;
        end

        S_REQUEST: begin
          req_valid <= 1'b1;
          req_first <= window;
          req_count <= {4'b0, points};
          taken <= '0;
          rotated <= '0;
          state <= S_RECEIVE;
        end

        // Between windows the phase skips the N / 8 samples that are not read.
        S_RECEIVE: begin
          if (take) begin
            taken <= taken + 8'd1;
            phase <= phase + increment;
          end else if (taken == points) begin
            taken <= taken + 8'd1;
            phase <= phase + (wide ? {increment[19:0], 4'b0} : {increment[20:0], 3'b0});
          end
          if (rotated_valid) begin
            rotated <= rotated + 8'd1;
            if (rotated + 8'd1 == points) begin
              state <= S_FLUSH;
            end
          end
        end

        S_FLUSH: begin
          drain_count <= '0;
          if (fft_last) begin
            state <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd7) begin
            if (symbol == 4'd0) begin
              estimate_start <= 1'b1;
              state <= S_ESTIMATE;
            end else begin
              angle_start <= 1'b1;
              state <= S_ANGLE;
            end
          end
        end

        S_ESTIMATE: begin
          if (estimate_done) begin
            symbol <= symbol + 4'd1;
            window <= window + (wide ? 12'd144 : 12'd72);
            state <= S_REQUEST;
          end
        end

        // The common phase is tracked by the rotator, so the next symbol arrives turned back by it.
        S_ANGLE: begin
          if (angle_done) begin
            phase <= phase + 24'(common_angle);
            errors_start <= 1'b1;
            state <= S_ERRORS;
          end
        end

        S_ERRORS: begin
          if (errors_done) begin
            symbol <= symbol + 4'd1;
            window <= window + (wide ? 12'd144 : 12'd72);
            state <= symbol + 4'd1 == symbol_total ? S_DONE : S_REQUEST;
          end
        end

        S_DONE: begin
          done <= 1'b1;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // DRS VALUES
  // The LFSR writes the DRS into the spare words of the EVM memory while symbol 0 is read.
  logic [8:0] lfsr;
  logic       lfsr_active;
  logic [6:0] lfsr_index;
  logic [6:0] lfsr_word;
  logic       drs_b0;
  logic       drs_b1;

  assign drs_b0 = lfsr[8] ^ lfsr[4];
  assign drs_b1 = lfsr[7] ^ lfsr[3];

  ofdm_carrier_word u_lfsr_word (
    .n128(wide),
    .index(lfsr_index),
    .word(lfsr_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= '1;
      lfsr_active <= 1'b0;
      lfsr_index <= '0;
    end else if (lfsr_start) begin
      lfsr <= '1;
      lfsr_active <= 1'b1;
      lfsr_index <= '0;
    end else if (lfsr_active) begin
      lfsr <= {lfsr[6:0], drs_b0, drs_b1};
      lfsr_index <= lfsr_index + 7'd1;
      lfsr_active <= lfsr_index + 7'd1 != (wide ? 7'd112 : 7'd56);
    end
  end

  // FIRST PASS
  logic signed [15:0] product_a_re;
  logic signed [15:0] product_a_im;
  logic signed [15:0] product_b_re;
  logic signed [15:0] product_b_im;
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;
  logic signed [15:0] equalizer_a_re;
  logic signed [15:0] equalizer_a_im;
  logic signed [15:0] equalizer_b_re;
  logic signed [15:0] equalizer_b_im;
  logic signed [15:0] estimate_a_re;
  logic signed [15:0] estimate_a_im;
  logic signed [15:0] estimate_b_re;
  logic signed [15:0] estimate_b_im;
  logic signed [15:0] evm_a_re;
  logic signed [15:0] evm_a_im;
  logic signed [15:0] evm_b_re;
  logic signed [15:0] evm_b_im;
  logic               drs;
  logic               equalizer_read_en;
  logic [7:0]         equalizer_read_addr;
  logic               equalizer_write_en;
  logic [7:0]         equalizer_write_addr;
  logic [31:0]        equalizer_write_data;
  logic signed [21:0] common_re;
  logic signed [21:0] common_im;
  logic [31:0]        chest_rd1_data;
  logic [31:0]        evm_rd0_data;
  logic [31:0]        evm_rd1_data;

  assign drs = symbol == 4'd0;

  ofdm_equalizer u_equalizer (
    .clk(path_clk),
    .rst_n,
    .n128(wide),
    .drs,
    .clear(state == S_REQUEST),
    .fft_valid,
    .fft_index,
    .fft_re,
    .fft_im,
    .read_en(equalizer_read_en),
    .read_addr(equalizer_read_addr),
    .drs_data(evm_rd1_data[1:0]),
    .coefficient_data(chest_rd1_data),
    .write_en(equalizer_write_en),
    .write_addr(equalizer_write_addr),
    .write_data(equalizer_write_data),
    .product_a_re(equalizer_a_re),
    .product_a_im(equalizer_a_im),
    .product_b_re(equalizer_b_re),
    .product_b_im(equalizer_b_im),
    .product_re,
    .product_im,
    .phase_re(common_re),
    .phase_im(common_im)
  );

  // COEFFICIENTS
  logic        estimate_read_en;
  logic [7:0]  estimate_read_addr;
  logic        estimate_write_en;
  logic [7:0]  estimate_write_addr;
  logic [31:0] estimate_write_data;

  ofdm_estimate u_estimate (
    .clk(path_clk),
    .rst_n,
    .n128(wide),
    .start(estimate_start),
    .read_en(estimate_read_en),
    .read_addr(estimate_read_addr),
    .read_data(chest_rd1_data),
    .write_en(estimate_write_en),
    .write_addr(estimate_write_addr),
    .write_data(estimate_write_data),
    .product_a_re(estimate_a_re),
    .product_a_im(estimate_a_im),
    .product_b_re(estimate_b_re),
    .product_b_im(estimate_b_im),
    .product_re,
    .done(estimate_done)
  );

  // COMMON PHASE
  logic signed [15:0] rotation_re;
  logic signed [15:0] rotation_im;

  ofdm_cordic u_cordic (
    .clk(path_clk),
    .rst_n,
    .start(angle_start),
    .in_re(common_re),
    .in_im(common_im),
    .done(angle_done),
    .rotation_re,
    .rotation_im,
    .angle(common_angle)
  );

  // SECOND PASS
  logic [9:0]  carrier_scale;
  logic [4:0]  carrier_shift;
  logic        evm_z_read_en;
  logic [7:0]  evm_z_read_addr;
  logic        evm_sum_read_en;
  logic [7:0]  evm_sum_read_addr;
  logic        evm_write_en;
  logic [7:0]  evm_write_addr;
  logic [31:0] evm_write_data;

  // 1 / (2 (S - 1)) within 0.05%
  always_comb begin
    case (symbol_total)
      4'd2: {carrier_shift, carrier_scale} = {5'd10, 10'd512};
      4'd3: {carrier_shift, carrier_scale} = {5'd11, 10'd512};
      4'd4: {carrier_shift, carrier_scale} = {5'd12, 10'd683};
      4'd5: {carrier_shift, carrier_scale} = {5'd12, 10'd512};
      4'd6: {carrier_shift, carrier_scale} = {5'd13, 10'd819};
      4'd7: {carrier_shift, carrier_scale} = {5'd13, 10'd683};
      4'd8: {carrier_shift, carrier_scale} = {5'd13, 10'd585};
      default: {carrier_shift, carrier_scale} = {5'd13, 10'd512};
    endcase
  end

  ofdm_evm u_evm (
    .clk(path_clk),
    .rst_n,
    .n128(wide),
    .start(errors_start),
    .first(symbol == 4'd1),
    .last(symbol + 4'd1 == symbol_total),
    .symbol(3'(symbol - 4'd1)),
    .carrier_scale,
    .carrier_shift,
    .rotation_re,
    .rotation_im,
    .product_a_re(evm_a_re),
    .product_a_im(evm_a_im),
    .product_b_re(evm_b_re),
    .product_b_im(evm_b_im),
    .product_re,
    .product_im,
    .z_read_en(evm_z_read_en),
    .z_read_addr(evm_z_read_addr),
    .z_data(evm_rd1_data),
    .sum_read_en(evm_sum_read_en),
    .sum_read_addr(evm_sum_read_addr),
    .sum_data(evm_rd0_data),
    .write_en(evm_write_en),
    .write_addr(evm_write_addr),
    .write_data(evm_write_data),
    .done(errors_done)
  );

  // SHARED MULTIPLIER
  // The first pass, the second pass and the coefficients take turns, never together.

  always_comb begin
    if (state == S_ESTIMATE) begin
      product_a_re = estimate_a_re;
      product_a_im = estimate_a_im;
      product_b_re = estimate_b_re;
      product_b_im = estimate_b_im;
    end else if (state == S_ERRORS) begin
      product_a_re = evm_a_re;
      product_a_im = evm_a_im;
      product_b_re = evm_b_re;
      product_b_im = evm_b_im;
    end else begin
      product_a_re = equalizer_a_re;
      product_a_im = equalizer_a_im;
      product_b_re = equalizer_b_re;
      product_b_im = equalizer_b_im;
    end
  end

  ofdm_cmul #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_cmul (
    .clk(path_clk),
    .a_re(product_a_re),
    .a_im(product_a_im),
    .b_re(product_b_re),
    .b_difference(17'(product_b_im) - 17'(product_b_re)),
    .b_sum(17'(product_b_re) + 17'(product_b_im)),
    .out_re(product_re),
    .out_im(product_im)
  );

  // RESULT ADDRESS
  // Symbol EVM sits in words 64 to 71, which no subcarrier uses.
  logic [6:0] result_word;
  logic       result_read;
  logic [7:0] result_addr;

  ofdm_carrier_word u_result_word (
    .n128(wide),
    .index(res_index[6:0]),
    .word(result_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_read <= 1'b0;
      result_addr <= '0;
    end else begin
      result_read <= res_rd;
      if (res_rd) begin
        result_addr <= res_sel ? {1'b0, result_word} : 8'd64 + {5'b0, res_index[2:0]};
      end
    end
  end

  assign res_data = evm_rd1_data;

  // CHANNEL ESTIMATE MEMORY
  logic        chest_wr_en;
  logic [7:0]  chest_wr_addr;
  logic [31:0] chest_wr_data;
  logic        chest_rd1_en;
  logic [7:0]  chest_rd1_addr;

  always_comb begin
    if (state == S_ESTIMATE) begin
      chest_wr_en = estimate_write_en;
      chest_wr_addr = estimate_write_addr;
      chest_wr_data = estimate_write_data;
      chest_rd1_en = estimate_read_en;
      chest_rd1_addr = estimate_read_addr;
    end else begin
      chest_wr_en = equalizer_write_en && drs;
      chest_wr_addr = equalizer_write_addr;
      chest_wr_data = equalizer_write_data;
      chest_rd1_en = equalizer_read_en && !drs;
      chest_rd1_addr = equalizer_read_addr;
    end
  end

  txa_sram_256x32 u_sram_chest (
    .clk,
    .wr_en(chest_wr_en),
    .wr_addr(chest_wr_addr),
    .wr_data(chest_wr_data),
    .rd0_en(1'b0),
    .rd0_addr(8'd0),
    .rd0_data(),
    .rd1_en(chest_rd1_en),
    .rd1_addr(chest_rd1_addr),
    .rd1_data(chest_rd1_data)
  );

  // EVM MEMORY
  logic        evm_wr_en;
  logic [7:0]  evm_wr_addr;
  logic [31:0] evm_wr_data;
  logic        evm_rd1_en;
  logic [7:0]  evm_rd1_addr;

  always_comb begin
    if (lfsr_active) begin
      evm_wr_en = 1'b1;
      evm_wr_addr = {1'b1, lfsr_word};
      evm_wr_data = {30'b0, drs_b0, drs_b1};
    end else if (state == S_ERRORS) begin
      evm_wr_en = evm_write_en;
      evm_wr_addr = evm_write_addr;
      evm_wr_data = evm_write_data;
    end else begin
      evm_wr_en = equalizer_write_en && !drs;
      evm_wr_addr = equalizer_write_addr;
      evm_wr_data = equalizer_write_data;
    end

    if (state == S_ERRORS) begin
      evm_rd1_en = evm_z_read_en;
      evm_rd1_addr = evm_z_read_addr;
    end else if (busy) begin
      evm_rd1_en = equalizer_read_en && drs;
      evm_rd1_addr = equalizer_read_addr;
    end else begin
      evm_rd1_en = result_read;
      evm_rd1_addr = result_addr;
    end
  end

  txa_sram_256x32 u_sram_evm (
    .clk,
    .wr_en(evm_wr_en),
    .wr_addr(evm_wr_addr),
    .wr_data(evm_wr_data),
    .rd0_en(evm_sum_read_en),
    .rd0_addr(evm_sum_read_addr),
    .rd0_data(evm_rd0_data),
    .rd1_en(evm_rd1_en),
    .rd1_addr(evm_rd1_addr),
    .rd1_data(evm_rd1_data)
  );

endmodule
