# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode selects scan_clk at every tree root and holds the synchronized resets inactive.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL INPUTS OF THE SCAN FLOPS
# scan_en selects SCD at every scan flop, so D and DE capture nothing in shift. Without this their
# paths between the three trees, now all on scan_clk, would call for hold buffers on every crossing.
# make scan-proof proves it: each scan cell's next state ignores D and DE while SCE is 1, and every
# SCE pin of the layout is driven from scan_en through buffers alone.
set scan_flops [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf* || ref_name =~ sky130_fd_sc_hd__sedf*"]
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D || name == DE"]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and ignores the functional outputs during shift. The
# inputs are timed against scan_clk with the scan ports' budget.
set functional_inputs [get_ports {smp_valid smp_slot smp_i[*] smp_q[*] res_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {res_valid res_last res_data[*] apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$scan_edge -max 20.0 $functional_inputs
set_input_delay {*}$scan_edge -min 0.0 $functional_inputs

# The outputs come from registers on all three trees, and the tester ignores them, so they are only
# bounded at the core period, with no hold check.
set_max_delay 9.645 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# RESETS
# The tester holds rst_n and presetn high during shift, but both still reach the reset synchronizers'
# clear pins asynchronously. They are bounded at the core period and have no hold check.
set_max_delay 9.645 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
