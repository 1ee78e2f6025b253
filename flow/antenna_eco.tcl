source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_1_eco
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]

# VIOLATIONS
# Each violating gate pin of the open checker's report, with its net.
set violations {}
set net ""
set pin ""
set report [open $::env(ANTENNA_REPORT)]
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+) } $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [lsearch -exact $violations [list $net $pin]] < 0} {
        lappend violations [list $net $pin]
    }
}
close $report
puts "antenna eco: [llength $violations] violating pins"

if {[llength $violations]} {
    # FILL
    foreach inst [$block getInsts] {
        if {[string match ${fill_prefix}* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }

    # DIODES
    # The open checker credits a diffusion only where it joins the gate below the layer in question,
    # and a route that climbs to met3 on the way to an SRAM pin leaves the driver out of that. A diode
    # beside the pin joins it from below.
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend kept $inst
            $inst setPlacementStatus LOCKED
        }
    }
    set diodes {}
    set index 0
    foreach violation $violations {
        lassign $violation net_name pin_name
        set net [$block findNet $net_name]
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin_name]]}]
        if {$net eq "NULL" || $iterm eq "NULL"} {
            error "antenna eco: $net_name or $pin_name not found"
        }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block [$db findMaster $diode_cell] antenna_eco_$index]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        lappend diodes [list $diode $net]
        incr index
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }

    # ROUTE
    global_route -start_incremental
    foreach item $diodes {
        set wire [[lindex $item 1] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/reports/7_eco_antenna_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    check_placement
    filler_placement -prefix $fill_prefix $fill_cells
    global_connect
    foreach item $diodes {
        set box [[lindex $item 0] getBBox]
        puts [format "antenna eco: %s on %s at %.2f %.2f" [[lindex $item 0] getName] [[lindex $item 1] getName] \
            [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
    }
}
save_stage 7_eco 1
