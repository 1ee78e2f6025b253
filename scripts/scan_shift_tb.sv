`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  wire               res_valid;
  wire               res_last;
  wire  [31:0]       res_data;

  // Functional clocks stay low and both resets high, as the tester holds them during shift.
  hwange_txa dut (
    .clk_core    (1'b0),
    .rst_n       (1'b1),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0000_0000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_smp     (1'b0),
    .smp_valid   (1'b0),
    .smp_slot    (1'b0),
    .smp_i       (16'h0000),
    .smp_q       (16'h0000),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_ready   (1'b0),
    .scan_clk    (scan_clk),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int          length [CHAINS];
  int          longest = 0;
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  int          mismatches [CHAINS];
  int          checked [CHAINS];

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1357_9bdf ^ (32'h0101_0101 * (chain + 1));
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // The clock gates' latches settle while scan_clk is low.
    #(2 * SCAN_PERIOD);

    // SHIFT
    // scan_in changes on the falling edge, and scan_out is read just before each rising edge.
    for (int edge_count = 1; edge_count <= longest + EXTRA_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][edge_count - length[chain]]) begin
            if (mismatches[chain] < 4) begin
              $display("scan: chain %0d bit %0d reads %b, sent %b", chain, edge_count - length[chain],
                       scan_out[chain], sent[chain][edge_count - length[chain]]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d, %0d bits checked, %0d wrong", chain, length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        $error("scan: chain %0d does not shift as a chain of %0d flops", chain, length[chain]);
      end
    end
    $finish;
  end

endmodule
