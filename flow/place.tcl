source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_pdn
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "place: [$inst getName] has no output"
}

proc is_reset_gate {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match *nor2* $master] || [string match *inv* $master] || [string match *or2* $master]}
}

proc iterm_place {iterm} {
    set box [[$iterm getInst] getBBox]
    set dbu [[[$iterm getInst] getBlock] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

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

# The core reset synchronizer and the gate that holds its output inactive in test mode stand at the
# centre of the reset's loads. Left to the placer, the gate landed 2 mm south of its loads in the
# slot buffer's spine, and repair reached the slot buffer's own synchronizer through 30 buffers
# that ran north to the lanes and back.
set reset_flops {}
foreach inst [$block getInsts] {
    if {[string match $core_reset_sync_pattern [string map {\\ {}} [$inst getName]]]
        && [string match *df* [[$inst getMaster] getName]]} {
        lappend reset_flops $inst
    }
}
set reset_gates {}
foreach flop $reset_flops {
    foreach load [net_loads [output_net $flop]] {
        set gate [$load getInst]
        if {![is_reset_gate $gate]} continue
        lappend reset_gates $gate
        foreach next [net_loads [output_net $gate]] {
            if {[string match *inv* [[[$next getInst] getMaster] getName]]} {
                lappend reset_gates [$next getInst]
            }
        }
    }
}
if {[llength $reset_flops] != 2 || ![llength $reset_gates]} {
    error "place: core reset synchronizer not found ([llength $reset_flops] flops, [llength $reset_gates] gates)"
}
set reset_net [output_net [lindex $reset_gates 0]]
foreach gate $reset_gates {
    if {[llength [net_loads [output_net $gate]]] > [llength [net_loads $reset_net]]} {
        set reset_net [output_net $gate]
    }
}
set sum_x 0.0
set sum_y 0.0
set reset_loads [net_loads $reset_net]
foreach iterm $reset_loads {
    lassign [iterm_place $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set reset_x [expr {$sum_x / [llength $reset_loads]}]
set reset_y [expr {$sum_y / [llength $reset_loads]}]
puts [format "place: core reset source and %d gates to %.0f, %.0f, the centre of %d loads" \
    [llength $reset_gates] $reset_x $reset_y [llength $reset_loads]]
foreach inst [concat $reset_flops $reset_gates] {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($reset_x * [$block getDbUnitsPerMicron])}] [expr {round($reset_y * [$block getDbUnitsPerMicron])}]
}
detailed_placement
foreach inst [concat $reset_flops $reset_gates] {
    $inst setPlacementStatus FIRM
}

# TIMED PLACEMENT
# The timed pass runs with the regions still in place, so that it cannot spread a unit away from
# its clock gate again, and it keeps no buffer or size, since the legalizer would keep a new cell
# out of every region.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density
detailed_placement

# The regions have done their work once the units are placed. The legalizer keeps every cell that
# joins no group out of them, which would drive repair and clock buffers into the few free rows,
# so they are removed before any buffer is added.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# LOCKUP LATCHES
# A lockup latch is clocked with the flop before it, and so hangs on that flop's leaf, but the placer
# drew scan_lockup_7_0 toward the next flop of its chain, 645 um from its leaf, where its gate took
# 149 ps of slew at tt against 150 (run b55ecc3-release). Each latch stands beside the flop that
# feeds it, so the long wire is the scan data's, which has half the scan_clk period.
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            $inst setLocation [$box xMin] [$box yMin]
        }
    }
}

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

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]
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
