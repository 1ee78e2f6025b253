set use_repair_corners 1
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_final
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_tree.tcl]

# PARASITICS
extract_corners $repair_corners
puts "eco: before repair"
report_tns
report_wns
report_worst_slack -min

# FILL
# The fill list holds decap cells, which remove_fillers leaves, so every cell of the fill goes by name.
foreach inst [$block getInsts] {
    if {[string match ${fill_prefix}* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Every cell and its master before the edits, to find the new and resized ones.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# CLOCK LEAVES
# The leaves were sized on the placement estimate, and some drive more slew once routed than the
# clock pins allow. Those go up a size on the extracted wires, before repair sees the new arrivals.
set clock_cells [lmap inst [$block getInsts] {expr {[string match clk_core_* [$inst getName]] ? $inst : [continue]}}]
upsize_for_slew [lindex [tree_levels $clock_cells] 1] $leaf_sizes $leaf_slew_limit 0

# A balance chain's last cell may be a clkbuf_1 before a clkinv_16 row tap, whose input took
# 0.77 ns of slew at ss against the 0.75 ns limit. Such cells go up a size on the extracted wires.
set chain_cells [lmap inst $clock_cells {expr {[string match clk_core_*_delay* [$inst getName]] ? $inst : [continue]}}]
upsize_for_slew $chain_cells $chain_sizes $chain_slew_limit 0

# SCAN INPUTS
# The hand-off models are timed with the ports driven without slew, as a top may drive them, and
# the shift hold budget of scan_in was then 35 ps short at ss behind clkdlybuf4s25_2. Each scan_in
# delay cell goes one step up, and shift setup keeps more than 16 ns.
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        swap_master [[lindex [[$bterm getNet] getITerms] 0] getInst] $scan_input_eco_cell
    }
}

# REPAIR
# scan_en and test_mode are constant in functional mode, where the timer sees no slew on their
# trees, so their case analysis is lifted while the design is repaired. Design repair keeps a
# margin on the slew limits, because sign-off's extraction read 0.768 ns on a lane's data net that
# this stage's own extraction held under 0.75 ns (run b8b4eac-release).
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
restore_port_buffers

set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend kept $inst
    }
}
puts "eco: [llength $changed] new or resized cells"

# Only new and resized cells may move, so the unchanged ones are locked while legalizing.
foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a changed cell go, so that the router draws them afresh.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# DETAILED ROUTE AND FILL
detailed_route -output_drc $report_dir/7_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/7_eco_antennas.rpt
check_placement
filler_placement -prefix $fill_prefix $fill_cells
global_connect

save_stage 7_1_eco 1

# REPORTS
extract_corners $repair_corners
puts "eco: after repair"
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_eco_electrical.rpt
