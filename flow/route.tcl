set use_repair_corners 1
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_cts
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_propagated_clock [all_clocks]
set report_dir $out_dir/reports
file mkdir $report_dir

# SRAM INPUT BUFFERS
# The SRAM abstracts carry no antenna figures of their own, and a long met3 wire into an address
# pin broke the antenna rule in the GDS while the router's check passed it (u_sram_b1 addr1[4],
# side-area ratio 2,752 against 400). Every SRAM input whose driver stands more than
# sram_pin_reach away gets a buffer beside the pin, so that the long wire ends on a cell's gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL" || [string match *conb* [[[$driver getInst] getMaster] getName]]} continue
        set pin [$iterm getBBox]
        set from [[$driver getInst] getBBox]
        set reach [expr {(abs([$pin xCenter] - [$from xCenter]) + abs([$pin yCenter] - [$from yCenter])) / double($dbu)}]
        if {$reach <= $sram_pin_reach} continue
        set load [get_pins [$iterm getName /]]
        if {[llength $load] != 1} {
            error "route: [$iterm getName /] matches [llength $load] pins"
        }
        insert_buffer -load_pins $load -buffer_cell $sram_pin_buffer \
            -location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}]] \
            -buffer_name sram_input -net_name sram_input
        incr sram_buffers
    }
}
detailed_placement
puts "route: $sram_buffers SRAM inputs buffered"

# SETUP REPAIR ON PLACEMENT
# Setup is repaired on the placement estimate, before global routing. The global routes give every
# net at least one gcell of wire, so short nets inside the datapaths carry about twice their
# extracted capacitance there, and the repair chased 1,029 endpoints that met after detailed route.
estimate_tree
puts "route: placement estimate before repair"
report_tns
report_wns

# SCAN ENABLE SLEW
# scan_en and test_mode are constant in functional mode, where the timer sees no slew on their
# trees, and the scan stage keeps the scan_en tree from placement's hands. The case analysis and
# the tree's dont_touch are lifted while the design is repaired, so the long branches get
# stronger drivers.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $setup_margin
detailed_placement

# GLOBAL ROUTE
# The adjustments are set here and not before placement, because the placer reads them too and
# would swell the cells.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report_dir/5_1_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
puts "route: global route before hold repair"
report_tns
report_wns
report_worst_slack -min

# The scan enable tree is repaired again on the global routes. Repaired on the placement estimate
# alone it ended 0.04 ns over the slew limit at ss in sign-off.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
