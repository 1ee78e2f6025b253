// Shared types and sizes of the transmitter analyzer.
package txa_pkg;

  // SLOT
  localparam int SLOT_SAMPLES = 2880;
  localparam int SLOT_CYCLES = 43200;
  localparam int RAMS_PER_BANK = 6;
  localparam int RAM_WORDS = 480;

  // SEARCH
  localparam int SFIELD_TAPS = 192;
  localparam int STF64_TAPS = 112;
  localparam int STF128_TAPS = 224;
  localparam int GFSK_SPAN = 2502;

  // NCO units of 6.912 MHz / 2^24
  localparam int COARSE_STEP = 17476;
  localparam int FINE_STEP = 1165;
  localparam int COARSE_SPAN = 262140;

  // BURST TYPES
  localparam logic [1:0] BURST_RFP = 2'd0;
  localparam logic [1:0] BURST_PP = 2'd1;
  localparam logic [1:0] BURST_STF64 = 2'd2;
  localparam logic [1:0] BURST_STF128 = 2'd3;

  // STREAM DESTINATIONS
  localparam logic [1:0] DEST_SEARCH = 2'd0;
  localparam logic [1:0] DEST_GFSK = 2'd1;
  localparam logic [1:0] DEST_OFDM = 2'd2;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic [1:0]  dest;
    logic [1:0]  decim;
    logic [15:0] i;
    logic [15:0] q;
    logic        tap_valid;
    logic        tap_first;
    logic        tap_last;
    logic        ti;
    logic        tq;
    logic [11:0] offset;
    logic        pass_first;
    logic        report;
    logic [23:0] inc_base;
    logic [23:0] inc_step;
  } trunk_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] mag;
    logic [11:0] offset;
    logic [4:0]  lane;
  } chain_t;

endpackage
