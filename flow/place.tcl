source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_pdn
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so test_mode and scan_en get theirs by hand.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${port}_input -net_name ${port}_buffered
}

# The chain heads take scan_in against the mean scan_clk arrival, so a head on a late branch of
# the tree missed hold in shift by 0.11 ns at ss, and the functional constraints that repair reads
# never time that path. Each scan_in buffer is a delay cell instead, kept from repair, because shift
# setup has half the scan_clk period to spare.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $buffer swapMaster [[ord::get_db] findMaster $scan_input_cell]
    $buffer setDoNotTouch 1
}

# GLOBAL PLACEMENT
# The first pass spreads the units in their regions and adds no buffer. Timing-driven placement
# buffers and sizes as it goes, and the legalizer kept those buffers out of every region, so the
# scan enable tree and the long nets were rooted in the spine under the lanes and overflowed there.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# The clock root muxes are legalized and fixed inside their small regions before the regions go,
# so that repair cannot walk them away from their clock pins.
detailed_placement
set block [ord::get_db_block]
foreach {root pattern} $clock_roots {
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# The sample domain's reset synchronizer stays in the sample interface's region. Without its region
# the timed pass drew it 2.4 mm north toward the core's reset logic, and the clk_smp tree followed.
foreach inst [$block getInsts] {
    if {[string match $smp_reset_sync_pattern [string map {\\ {}} [$inst getName]]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}

# The regions have done their work once the units are spread. The legalizer keeps every cell that
# joins no group out of them, which would drive repair and clock buffers into the few free rows,
# so they are removed before any buffer is added.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# TIMED PLACEMENT
# Without the regions, the timed pass buffers and sizes from where the units stand.
global_placement -incremental -timing_driven -density $place_density
detailed_placement

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# The paths as the netlist gives them are kept for the RTL owners before repair hides them.
set report_dir $out_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
puts "place: before timing repair"
report_tns
report_wns
report_worst_paths $report_dir/3_place_unrepaired_worst_list.rpt 500

# TIMING REPAIR
repair_timing -setup
detailed_placement
improve_placement

# Timing repair and the last placement moves leave some weak drivers over the slew limit,
# so the design repair runs once more at the end.
estimate_parasitics -placement
repair_design -case_ports
restore_port_buffers
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
puts "place: after timing repair"
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/3_place_worst_ends.rpt
report_worst_paths $report_dir/3_place_worst_list.rpt 500
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $report_dir/3_place_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt

save_stage 3_place 1
