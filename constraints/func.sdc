# CLOCKS
create_clock -name clk_core -period 9.645 [get_ports clk_core]
create_clock -name clk_smp -period 144.67 [get_ports clk_smp]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds the scan controls low, so every tree runs on its own clock through the root muxes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins ask for 0.04 ns in Liberty, which no cell meets at ss.
# They are held to this design limit instead, and repair runs on a copy of the view without that figure.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# SAMPLE PORT
# The samples come with the forwarded clk_smp, so their window counts from the clock pin.
set smp_inputs [get_ports {smp_valid smp_slot smp_i[*] smp_q[*]}]
set_input_delay -clock clk_smp -max 65.0 $smp_inputs
set_input_delay -clock clk_smp -min 5.0 $smp_inputs

# RESULT PORT
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 4.3 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set res_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$core_edge -max 3.9 $res_outputs
set_output_delay {*}$core_edge -min 0.0 $res_outputs

# APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 9.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# SCAN PORTS
# The chains do not shift in functional mode, so the scan ports carry nothing there. They are bounded
# at the core period like asynchronous signals, which keeps the chain ends near the east pins, and
# have no hold check.
set_max_delay 9.645 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 9.645 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# RESETS
# rst_n asserts asynchronously in the clk_core and clk_smp domains and is released through synchronizers,
# so it is bounded at the core period and has no hold check.
set_max_delay 9.645 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk and released through a synchronizer. It takes the same bound as rst_n
# because no crossing may be bounded above the core period.
set_max_delay 9.645 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# The sample FIFO's Gray write pointer and overflow toggle enter two-flop synchronizers, and its words
# are read only behind them. These paths are bounded at the core period and have no hold check.
set_max_delay 9.645 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# The Gray read pointer and the core's synchronized reset enter two-flop synchronizers in the sample
# domain. These paths are bounded at the core period and have no hold check.
set_max_delay 9.645 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# The APB request and the pclk half's reset view enter two-flop synchronizers in the core, and the
# address and write data are held while the request is up. These paths are bounded at the core period
# and have no hold check.
set_max_delay 9.645 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# The APB acknowledge and the core's reset view enter two-flop synchronizers in the pclk domain, and
# the read data are held while the acknowledge is up. These paths are bounded at the core period and
# have no hold check.
set_max_delay 9.645 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
