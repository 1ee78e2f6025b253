source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/$::env(SCAN_STAGE).odb

# Taps and fill carry no logic, so the simulation netlist leaves them out.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} \
    $out_dir/$::env(SCAN_STAGE).v
