set use_repair_corners 1
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_final
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own parasitics are read where they are given, one file a corner, else the routed
# database is extracted here.
if {[info exists ::env(ECO_SPEF_DIR)]} {
    foreach corner $repair_corners {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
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

# REPAIR
# ECO_SETUP_MARGIN asks for more setup slack than the flow's margin, to aim at paths that meet.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $setup_margin}]
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# ANTENNA DIODES
# The router's own check passes a few long wires into SRAM address pins that sign-off's antenna
# check fails. Each net that ECO_ANTENNA_REPORT (sign-off's antenna report) names gets a diode
# beside its macro pin.
if {[info exists ::env(ECO_ANTENNA_REPORT)]} {
    set channel [open $::env(ECO_ANTENNA_REPORT)]
    set report_text [read $channel]
    close $channel
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set diodes 0
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)} $report_text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: the antenna report names $name, which is not in 6_final"
        }
        set anchor [lindex [$net getITerms] 0]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set anchor $iterm
            }
        }
        set box [$anchor getBBox]
        set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$diodes]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr diodes
    }
    puts "eco: $diodes antenna diodes"
}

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

save_stage 7_eco 1

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "eco: after repair"
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_eco_electrical.rpt
