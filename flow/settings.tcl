# DESIGN
set design_top hwange_txa
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_libs [dict create \
    slow $slow_lib \
    typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set site unithd
# and2_0 draws npc 0.16 um inside a side edge, which breaks npc.2 beside a decap and several cells.
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# FLOORPLAN
set core_width 1680.0
set frozen_core_height 5883.36            ;# fixed at RTL freeze, 2,163 rows
set core_margin 10.0
set target_utilization 0.56
set macro_halo 10.0
set max_placed_area_mm2 7.0              ;# cells, taps and macros with halos
set tap_distance 14

# Slot buffer columns and rows
set sram_512_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_256_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_strip 30.0
set sram_channel 60.0
set sram_grid 6.9
set sram_grid_offset 0.8
set south_height 200.0
set lane_gap 60.0

# Orientations by row parity, clk0 toward the spine
set sram_west_orients {MY R180}
set sram_east_orients {R0 MX}

# OFDM macro offsets from the core's west and north edges
set sram_chest_x 200.0
set sram_evm_x 1000.0
set sram_north_gap 200.0

# Region sizes
set lane_density 0.55
set regs_box {250.0 300.0}
set res_port_box {600.0 60.0}

# North units, each in a region of its own around a centre given from the core's lower left
# corner, sized from its cell area at lane_density with the given width to height ratio. A root
# clock gate then serves registers within about 600 um. The OFDM datapath lies below and between
# its two macros, the FFT below it, GFSK west and the sequencer east of the FFT, and the peak
# search just above the lanes.
set north_regions {
    peak        {840.0 3985.0 1.0}
    ofdm_fft    {840.0 4560.0 1.0}
    gfsk        {282.0 4560.0 1.0}
    seq         {1330.0 4560.0 1.0}
    ofdm_path   {840.0 5074.0 1.9}
}

# Instance name patterns of the units. The sample domain's reset synchronizer goes with smp_if,
# or the clk_smp tree reaches 3 mm north for its two flops.
set unit_patterns {
    smp_if      {u_smp_if.* u_clkrst.u_smp_reset_sync.*}
    capture     {u_capture.*}
    regs        {u_regs.*}
    peak        {u_peak.*}
    gfsk        {u_gfsk.*}
    ofdm        {u_ofdm.*}
    seq         {u_seq.*}
    res_port    {u_res_port.*}
    ofdm_fft    {u_ofdm.u_fft.*}
    ofdm_path   {u_ofdm.*}
}
set lane_pattern {u_lane_array.g_lane\[%d\].*}
set lane_count 16

# Trunk stages, each with the first lane it feeds
set first_stage_pattern {u_lane_array.u_stage_0.*}
set stage_pattern {u_lane_array.g_stage\[%d\].*}
set lanes_per_stage 4

# Clock root muxes
set clock_roots {
    core {u_clkrst.u_core_clock_mux.*}
    smp  {u_clkrst.u_smp_clock_mux.*}
    apb  {u_clkrst.u_apb_clock_mux.*}
}
set clock_root_box 20.0
set smp_reset_sync_pattern {u_clkrst.u_smp_reset_sync.*}
set core_reset_sync_pattern {u_clkrst.u_core_reset_sync.sync_stage*}

# Pins, edges by prefix
set pin_layer_horizontal met3
set pin_layer_vertical met2
set south_pins {clk_smp smp_*}
set north_pins {res_*}
set west_pins {apb_* rst_n pclk presetn}
set east_pins {scan_* test_mode}
set core_clock_pin clk_core
set core_clock_pin_y 3600.0               ;# height of clk_core on the west edge, from the die's south edge

# ROUTING
set min_routing_layer met1
set max_routing_layer met4
set clock_min_routing_layer met3          ;# tree nets above the leaves, whose slew the trunk's length sets

# POWER GRID
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2
set supply_pin_length 4.0

# PORTS
set clock_ports {clk_core clk_smp pclk scan_clk}
set port_buffer sky130_fd_sc_hd__buf_2
set scan_input_cell sky130_fd_sc_hd__clkdlybuf4s25_2   ;# about 0.6 ns at ss on each scan_in
set scan_input_eco_cell sky130_fd_sc_hd__clkdlybuf4s50_2

# SCAN
set scan_enable_port scan_en

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# One group serves a register field of four bits with its write gate and read terms, a flag with its
# clear, or half of an 8-bit counter, and the delay cells mend the hold of a change.
set spare_group_cells {
    sky130_fd_sc_hd__sdfrtp_1 4
    sky130_fd_sc_hd__sdfxtp_1 1
    sky130_fd_sc_hd__sedfxtp_1 1
    sky130_fd_sc_hd__sdlclkp_2 1
    sky130_fd_sc_hd__inv_2 4
    sky130_fd_sc_hd__nand2_1 4
    sky130_fd_sc_hd__nor2_1 4
    sky130_fd_sc_hd__a21oi_1 2
    sky130_fd_sc_hd__o21ai_1 2
    sky130_fd_sc_hd__a22oi_1 4
    sky130_fd_sc_hd__xor2_1 2
    sky130_fd_sc_hd__xnor2_1 2
    sky130_fd_sc_hd__mux2_1 2
    sky130_fd_sc_hd__buf_4 2
    sky130_fd_sc_hd__dlygate4sd3_1 2
}
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_sram_keepout 60.0                ;# um each side of an SRAM side edge, kept for its pin buffers
set spare_group_half_width 20.0
set spare_high_pins {RESET_B}
set spare_flop_masters {^sky130_fd_sc_hd__s?e?df[a-z]*_[0-9]+$}
set spare_cover 250.0                     ;# um, Manhattan, from a flip-flop to a group centre
set spare_flop_reach 300.0               ;# um, Manhattan, held by the floorplan check
set spare_gate_cover 600.0
set spare_gate_reach 750.0
set spare_units {
    lanes       {u_lane_array.*}
    gfsk        {u_gfsk.*}
    ofdm        {u_ofdm.*}
    peak        {u_peak.*}
    seq         {u_seq.*}
    res_port    {u_res_port.*}
    regs        {u_regs.*}
    smp_if      {u_smp_if.*}
    capture     {u_capture.*}
    slot_buffer {u_slot_buffer.*}
    clkrst      {u_clkrst.*}
}

# CLOCK TREE
set clock_root_mux sky130_fd_sc_hd__mux2i_4
set clock_root_inverter sky130_fd_sc_hd__clkinv_16
set root_inverter_offset 12.0             ;# um east of the mux
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set own_tap_sinks 1000
set tap_heads 10
set tap_span 1000.0
set lane_tap_heads 5                      ;# heads on a tap driver of the lanes' point
set lane_tap_span 500.0
set north_line_pitch 500.0
set free_head_limit 400
set free_head_span 300.0
set south_line_cell sky130_fd_sc_hd__clkinv_16
set south_tap_inverter sky130_fd_sc_hd__clkinv_16
set twig_spec {sky130_fd_sc_hd__clkbuf_16 10 600.0}  ;# cell, most loads, largest span in um
set leaf_spec {sky130_fd_sc_hd__clkbuf_8 20 150.0}
set twig_fanout 12
set row_fanout 24                         ;# cells on a slot buffer row's tap
set row_leaf_spec {sky130_fd_sc_hd__clkbuf_16 20 200.0}
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_max_skew 0.6
set cts_cluster_size 40
set cts_cluster_diameter 150

# Tree nets whose placement estimate is scaled: driver cells, then capacitance and wire delay factors
set tree_estimate_factors {
    {clk_core_tap*_driver} {1.2 4.45}
    {clk_core_root_inverter} {1.35 1.15}
    {clk_core_north_line*} {1.05 1.15}
    {clk_core_lane_driver} {1.2 1.15}
}

# Balance
set delay_ladder {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2}
set delay_chain_step 0.95                 ;# clkdlybuf4s50_2 at ss
set leaf_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set head_quantile 0.9
set leaf_quantile 0.5
set balance_tolerance 0.03
set balance_rounds 5
set leaf_slew_limit 0.23
set chain_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
set chain_slew_limit 0.6                  ;# ns at ss, at the loads of a balance chain cell

# TIMING REPAIR
set repair_corners {slow fast}
set setup_margin 0.05
set hold_margin 0.1
set eco_hold_margin 0.0
set eco_slew_margin 10                    ;# percent of each slew limit kept in hand by the ECO stage's repair

# ROUTING
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set sram_pin_buffer sky130_fd_sc_hd__buf_4
set sram_pin_reach 50.0
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30
set fill_prefix FILL_
set fill_cells {sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
