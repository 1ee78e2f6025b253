{
  "top": "hwange_txa",
  "files": [
    "rtl/txa_pkg.sv",
    "rtl/gfsk_atan_pkg.sv",
    "rtl/gfsk_filter_pkg.sv",
    "rtl/apb_core_half.sv",
    "rtl/apb_pclk_half.sv",
    "rtl/bcast.sv",
    "rtl/capture.sv",
    "rtl/clkrst.sv",
    "rtl/corr_lane.sv",
    "rtl/event_counter.sv",
    "rtl/gfsk.sv",
    "rtl/gfsk_compressor_tree.sv",
    "rtl/gfsk_cordic.sv",
    "rtl/gfsk_cordic_tail.sv",
    "rtl/gfsk_discriminator.sv",
    "rtl/gfsk_filter.sv",
    "rtl/gfsk_finisher.sv",
    "rtl/gfsk_stats.sv",
    "rtl/hwange_txa.sv",
    "rtl/lane_array.sv",
    "rtl/ofdm.sv",
    "rtl/ofdm_adder.sv",
    "rtl/ofdm_butterfly.sv",
    "rtl/ofdm_carrier_word.sv",
    "rtl/ofdm_cmul.sv",
    "rtl/ofdm_cordic.sv",
    "rtl/ofdm_divider.sv",
    "rtl/ofdm_equalizer.sv",
    "rtl/ofdm_estimate.sv",
    "rtl/ofdm_evm.sv",
    "rtl/ofdm_fft.sv",
    "rtl/ofdm_fft_stage.sv",
    "rtl/ofdm_twiddle.sv",
    "rtl/ofdm_twiddle_rom.sv",
    "rtl/peak.sv",
    "rtl/reg_file.sv",
    "rtl/regs.sv",
    "rtl/res_port.sv",
    "rtl/seq.sv",
    "rtl/slot_buffer.sv",
    "rtl/smp_if.sv",
    "rtl/trunk_stage.sv",
    "rtl/txa_clock_gate.sv",
    "rtl/txa_clock_mux.sv",
    "rtl/txa_lane_rom.sv",
    "rtl/txa_reset_sync.sv",
    "rtl/txa_rotator.sv",
    "rtl/txa_sine_rom.sv",
    "rtl/txa_sram_256x32.sv",
    "rtl/txa_sram_512x32.sv",
    "rtl/txa_sync.sv",
    "rtl/txa_template_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "clk_smp",
      "period_ns": 144.67,
      "target_ns": 144.67
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hwange_txa_tb",
    "files": [
      "tb/hwange_txa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=late_clock",
      "+test=window",
      "+test=fine",
      "+test=apb",
      "+test=templates",
      "+test=stall",
      "+test=figures",
      "+test=edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/txa_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIR filter design using distributed arithmetic approach",
      "New distributed arithmetic algorithm for low-power FIR filter"
    ]
  }
}
