set use_repair_corners 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]
source [file join [file dirname [info script]] clock_tree.tcl]

proc clock_root {name} {
    global block clock_roots
    set pattern [dict get $clock_roots $name]
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "cts: no clock root matches $pattern"
}

# ROOT MUX
# The root mux moves from the core centre to the clk_core pin and is sized up, so that it drives the
# wire to the tap drivers at the centre itself. A clkbuf_16 beside it gained nothing at ss, because
# the mux takes 0.4 ns even into one load. The routing strip and the top SRAM row leave no rows
# beside the pin, so the legalizer takes the mux to the first rows above the slot buffer, about
# 100 um north of it.
set pin_y [lindex [pin_place [lindex [[[$block findBTerm $core_clock_pin] getNet] getITerms] 0]] 1]
set mux [clock_root core]
$mux swapMaster [$db findMaster $clock_root_mux]
move_to $mux [expr {$x0 + $clock_root_box}] $pin_y
set root_net [[$mux findITerm X] getNet]

# Placement repair buffered some gate outputs as data nets. Those buffers go, so that every sink
# is reached through the cells of the tree alone.
proc remove_buffers {net} {
    set removed 0
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            incr removed [remove_buffers [output_net $inst]]
        } elseif {[string match {*__buf_*} [[$inst getMaster] getName]]} {
            set output [output_net $inst]
            foreach load [net_loads $output] {
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    if {$removed} {
        incr removed [remove_buffers $net]
    }
    return $removed
}
puts "cts: [remove_buffers $root_net] buffers removed from the gated nets"

# SINKS
# Every sink below the root mux, with its place, the gate on the root above it and a nested gate.
# A third level of gates is not expected and stops the stage.
set sinks {}
foreach iterm [net_loads $root_net] {
    set gate [$iterm getInst]
    if {![is_clock_gate $gate]} {
        lappend sinks [list $iterm {*}[pin_place $iterm] {} {}]
        continue
    }
    foreach load [net_loads [output_net $gate]] {
        set nested [$load getInst]
        if {![is_clock_gate $nested]} {
            lappend sinks [list $load {*}[pin_place $load] $gate {}]
            continue
        }
        foreach deep [net_loads [output_net $nested]] {
            if {[is_clock_gate [$deep getInst]]} {
                error "cts: [$nested getName] holds a third level of clock gates"
            }
            lappend sinks [list $deep {*}[pin_place $deep] $gate $nested]
        }
    }
}
puts "cts: [llength $sinks] clk_core sinks"

# BANDS
# The core is cut into spine_bands bands of equal height, and each band into a west and an east
# half. A half band is served by one band driver on the centre line.
set band_height [expr {($y1 - $y0) / $spine_bands}]
set halves [dict create]
foreach sink $sinks {
    lassign $sink iterm x y gate nested
    set band [expr {max(0, min($spine_bands - 1, int(($y - $y0) / $band_height)))}]
    dict lappend halves $band,[expr {$x < $middle_x ? "west" : "east"}] $sink
}

# SPINE
# A line of inverters runs north and south from the core centre along the centre line, with
# repeaters at most spine_step apart, and the drivers of each band hang on the line where it
# passes the band. A band driver is an inverter where the line carries the inverted clock and a
# buffer where it carries the true one, so that every gate below it gets true polarity. The near
# bands are early by construction and are delayed at their drivers by the balance below.
set spine_cells {}
set spine_nets [list [[$block findBTerm $core_clock_pin] getNet] $root_net]
set band_drivers {}
proc spine_cell {name x y input} {
    global spine_cells spine_nets spine_inverter
    set cell [tree_cell $spine_inverter clk_core_spine_$name $x $y $input]
    lappend spine_cells $cell
    lappend spine_nets [output_net $cell]
    return [output_net $cell]
}

proc band_centre {band} {
    global y0 band_height
    expr {$y0 + ($band + 0.5) * $band_height}
}

set centre_net [spine_cell centre $middle_x $middle_y $root_net]
foreach direction {north south} {
    set bands {}
    for {set band 0} {$band < $spine_bands} {incr band} {
        if {!([dict exists $halves $band,west] || [dict exists $halves $band,east])} continue
        set y [band_centre $band]
        if {($direction eq "north") == ($y >= $middle_y)} {
            lappend bands [list $band [expr {abs($y - $middle_y)}]]
        }
    }
    if {![llength $bands]} continue
    set bands [lsort -real -index 1 $bands]
    set reach [lindex $bands end 1]
    set sign [expr {$direction eq "north" ? 1 : -1}]

    # Repeaters every spine_step, the first at half a step, since the centre drives both directions.
    set places [list 0.0]
    for {set place [expr {$spine_step / 2.0}]} {$place < $reach - $spine_step / 3.0} {set place [expr {$place + $spine_step}]} {
        lappend places $place
    }
    set nets [list $centre_net]
    set inversions [list 1]
    for {set step 1} {$step < [llength $places]} {incr step} {
        set y [expr {$middle_y + $sign * [lindex $places $step]}]
        lappend nets [spine_cell ${direction}_$step $middle_x $y [lindex $nets end]]
        lappend inversions [expr {[lindex $inversions end] + 1}]
    }

    # A band takes the net of the last repeater before it.
    foreach entry $bands {
        lassign $entry band distance
        set segment 0
        for {set step 0} {$step < [llength $places]} {incr step} {
            if {[lindex $places $step] <= $distance + 1.0} {
                set segment $step
            }
        }
        set master [expr {[lindex $inversions $segment] % 2 ? $band_inverter : $band_buffer}]
        foreach side {west east} offset [list [expr {-$band_driver_offset}] $band_driver_offset] {
            if {![dict exists $halves $band,$side]} continue
            set driver [tree_cell $master clk_core_band${band}_$side [expr {$middle_x + $offset}] [band_centre $band] \
                [lindex $nets $segment]]
            lappend band_drivers [list $driver $band $side]
        }
    }
}

# Every gate and head below a band driver must see its clock true.
foreach entry $band_drivers {
    set inversions 0
    set net [output_net [lindex $entry 0]]
    while {$net ne $root_net} {
        set driver [net_driver $net]
        incr inversions [string match *inv* [[$driver getMaster] getName]]
        set net [[clock_input $driver] getNet]
    }
    if {$inversions % 2} {
        error "cts: [[lindex $entry 0] getName] drives its clock inverted"
    }
}
puts "cts: [llength $spine_cells] spine cells, [llength $band_drivers] band drivers"

# HEADS AND LEAVES
# Below its band driver every sink passes a head and a leaf. A gate on the root is copied once
# for each head group of its registers in a half band, so that no gate drives a wire across its
# unit, and a nested gate once for each leaf group, where it drives its registers itself. The
# registers and macros that no gate serves get clkbuf heads. Every copy shares the enable and
# test enable nets of its gate, and the first copy is the gate itself.
set copy_count [dict create]
set gate_copies {}
set tree_cells {}
set leaf_cells {}
set heads {}
set twig_cells {}
proc gate_copy {gate index x y} {
    global copy_count gate_copies
    set name [$gate getName]
    set count [expr {[dict exists $copy_count $name] ? [dict get $copy_count $name] : 0}]
    dict set copy_count $name [expr {$count + 1}]
    if {$count == 0} {
        move_to $gate $x $y
        set copy $gate
    } else {
        set copy [clone_gate $gate _copy$count $x $y]
    }
    lappend gate_copies $copy
    return $copy
}

proc new_buffer {master prefix index x y} {
    global tree_cells
    set cell [tree_cell $master ${prefix}_$index $x $y ""]
    lappend tree_cells $cell
    return $cell
}

# Each group of items gets a cell from maker, called with the group's index and centre, and the
# items move to that cell's output. The inputs of the new cells are returned as items.
proc drive_groups {items spec maker} {
    lassign $spec limit span
    set cells {}
    set index 0
    foreach group [split_groups $items $limit $span] {
        lassign [group_centre $group] x y
        set cell [{*}$maker $index $x $y]
        set output [output_net $cell]
        foreach item $group {
            set iterm [lindex $item 0]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $output
        }
        lappend cells [list [clock_input $cell] $x $y $cell]
        incr index
    }
    return $cells
}

foreach entry $band_drivers {
    lassign $entry driver band side
    set by_gate [dict create]
    foreach sink [dict get $halves $band,$side] {
        lassign $sink iterm x y gate nested
        dict lappend by_gate [expr {$gate eq "" ? "" : [$gate getName]}] $sink
    }
    set head_items {}
    dict for {gate_name group} $by_gate {
        set own {}
        set by_nested [dict create]
        foreach sink $group {
            lassign $sink iterm x y gate nested
            if {$nested eq ""} {
                lappend own [list $iterm $x $y]
            } else {
                dict lappend by_nested [$nested getName] [list $iterm $x $y]
                set nested_of([$nested getName]) $nested
            }
            set gate_of($gate_name) $gate
        }
        set prefix clk_core_b${band}_${side}_[clean_name [expr {$gate_name eq "" ? "free" : $gate_name}]]
        set items [drive_groups $own $leaf_spec [list new_buffer $leaf_buffer ${prefix}_leaf]]
        foreach item $items {
            lappend leaf_cells [lindex $item 3]
        }
        dict for {nested_name nested_items} $by_nested {
            lappend items {*}[drive_groups $nested_items $nested_spec [list gate_copy $nested_of($nested_name)]]
        }
        if {$gate_name eq ""} {
            set made [drive_groups $items $head_spec [list new_buffer $head_buffer ${prefix}_head]]
        } else {
            set made [drive_groups $items $head_spec [list gate_copy $gate_of($gate_name)]]
        }
        foreach item $made {
            lappend heads [lindex $item 3]
            lappend head_items $item
        }
    }
    set twigs [drive_groups $head_items $twig_spec [list new_buffer $twig_buffer clk_core_b${band}_${side}_twig]]
    foreach item $twigs {
        [lindex $item 0] connect [output_net $driver]
        lappend twig_cells [lindex $item 3]
    }
}
set band_cells [lmap entry $band_drivers {lindex $entry 0}]
puts "cts: [dict size $copy_count] gates in [llength $gate_copies] copies, [llength $heads] heads, [llength $leaf_cells] leaf buffers"

# The spine and the band drivers are legalized once near their places and then fixed.
detailed_placement
foreach cell [concat $spine_cells $band_cells] {
    $cell setPlacementStatus FIRM
}

# SPINE ROUTING RULE
create_ndr -name clock_spine -width *2 -spacing *2
foreach net [concat $spine_nets [lmap cell $band_cells {output_net $cell}]] {
    assign_ndr -ndr clock_spine -net [$net getName]
}

# SAMPLE AND APB TREES
set tree_nets {}
foreach root {smp apb} {
    lappend tree_nets [[[clock_root $root] findITerm X] getNet]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
detailed_placement

# Port budgets follow the built tree, so the constraints are read again from here on.
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]

# TREE BALANCE
# Bottom up: the leaves, the clkbuf heads and the twigs by their size toward the median, and last
# the band drivers by delay chains at their inputs toward the band_quantile of all bands.
estimate_parasitics -placement
balance_cells $leaf_cells $leaf_sizes $leaf_quantile $leaf_slew_limit
detailed_placement
estimate_parasitics -placement
balance_cells $heads $head_sizes $leaf_quantile $leaf_slew_limit
detailed_placement
estimate_parasitics -placement
balance_cells $twig_cells $head_sizes $leaf_quantile $leaf_slew_limit
detailed_placement
estimate_parasitics -placement
balance_heads $band_cells $band_quantile
detailed_placement
foreach cell [get_cells clk_core_*] {
    set_dont_touch $cell
}
foreach gate $gate_copies {
    $gate setDoNotTouch 1
    [output_net $gate] setDoNotTouch 1
}
foreach net [lrange $spine_nets 1 end] {
    set_dont_touch [$net getName]
}

# TIMING REPAIR
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# HOLD
# Hold is repaired with the fast view loaded beside the slow one, so that setup keeps its slack.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# REPORTS
set report_dir $out_dir/reports
file mkdir $report_dir
report_clock_latency -digits 3
report_clock_skew -digits 3
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/4_cts_worst_ends.rpt
report_worst_paths $report_dir/4_cts_worst_list.rpt 500
report_clock_latency -digits 3 > $report_dir/4_cts_latency.rpt
report_clock_skew -digits 3 > $report_dir/4_cts_skew.rpt

save_stage 4_cts 1
