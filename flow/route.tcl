set use_repair_corners 1
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_cts
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_propagated_clock [all_clocks]
set report_dir $out_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
# The adjustments are set here and not before placement, because the placer reads them too and
# would swell the cells.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report_dir/5_1_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
puts "route: global route before repair"
report_tns
report_wns
report_worst_slack -min

# SCAN ENABLE SLEW
# scan_en is constant in functional mode, where the timer sees no slew on its tree, and the scan
# stage keeps the tree from placement's hands. Its case analysis and the tree's dont_touch are
# lifted while the design is repaired, so the long branches get stronger drivers.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: global route after repair"
report_tns
report_wns
report_worst_slack -min
save_stage 5_1_grt 1

# ANTENNAS
# The SRAM inputs carry a gate area in the run-time LEF copies, so their nets are judged too.
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/5_route_antennas.rpt

save_stage 5_route 1
