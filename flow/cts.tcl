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
set trunk_cells {}
set trunk_nets [list [[$block findBTerm $core_clock_pin] getNet] $root_net]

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

# TRUNK
# Each of the trunk_taps taps sits on the centre line at the middle of a band of equal height and
# has a line of its own from the root mux: a clkbuf_16 driver beside the mux and repeaters at most
# trunk_step apart, east to the centre line and then north or south to the tap. The mux thus
# drives short wires only. When it drove 940 um to all tap drivers at the core centre, that net
# took 1.0 ns at ss. The two outer taps are pulled in to trunk_max_reach from the centre, as in
# the first trunk, to keep their repeaters within the band of registers.
set root_x [expr {$x0 + $clock_root_box}]
set root_y $pin_y
proc trunk_point {distance y} {
    global root_x root_y middle_x
    set east [expr {$middle_x - $root_x}]
    if {$distance <= $east} {
        return [list [expr {$root_x + $distance}] $root_y]
    }
    set rise [expr {$distance - $east}]
    list $middle_x [expr {$y >= $root_y ? $root_y + $rise : $root_y - $rise}]
}

set tap_nets {}
set tap_y {}
set band [expr {($y1 - $y0) / $trunk_taps}]
for {set tap 0} {$tap < $trunk_taps} {incr tap} {
    set y [expr {$y0 + ($tap + 0.5) * $band}]
    set y [expr {max($middle_y - $trunk_max_reach, min($middle_y + $trunk_max_reach, $y))}]
    set length [expr {$middle_x - $root_x + abs($y - $root_y)}]
    set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
    set driver [tree_cell $trunk_buffer clk_core_tap${tap}_driver $root_x $root_y $root_net]
    lappend trunk_cells $driver
    set tap_net [output_net $driver]
    lappend trunk_nets $tap_net
    for {set stage 1} {$stage < $stages} {incr stage} {
        lassign [trunk_point [expr {$stage * $length / $stages}] $y] x repeater_y
        set repeater [tree_cell $trunk_buffer clk_core_tap${tap}_repeater$stage $x $repeater_y $tap_net]
        lappend trunk_cells $repeater
        set tap_net [output_net $repeater]
        lappend trunk_nets $tap_net
    }
    lappend tap_nets $tap_net
    lappend tap_y $y
}
puts "cts: [llength $tap_nets] taps at y [join [lmap y $tap_y {format %.0f $y}] {, }]"

proc nearest_tap {y} {
    global tap_y
    set best 0
    for {set tap 1} {$tap < [llength $tap_y]} {incr tap} {
        if {abs($y - [lindex $tap_y $tap]) < abs($y - [lindex $tap_y $best])} {
            set best $tap
        }
    }
    return $best
}

# A head sits on its tap, up to tap_spread off the centre line toward its sinks, because a hundred
# heads on one spot crowd the tap's gcells.
proc tap_place {x y} {
    global middle_x tap_spread tap_y
    list [expr {$middle_x + max(-$tap_spread, min($tap_spread, $x - $middle_x))}] [lindex $tap_y [nearest_tap $y]]
}

# LEVELS BELOW THE TAPS
# Every sink passes exactly three cells below its tap: an end driver beside the tap, a twig and a
# leaf. A clock gate on the root is the twig of its own registers, and it is copied once for each
# twig group, so that no gate drives a wire across its whole unit. A nested gate is the leaf of
# its registers and is copied once for each leaf group in the same way. Registers that no gate
# serves get clkbuf_16 twigs and clkbuf_8 leaves.
proc sink_items {net} {
    set own {}
    set nested {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend nested $inst
        } else {
            lappend own [list $iterm {*}[pin_place $iterm]]
        }
    }
    list $own $nested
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
            set net [$iterm getNet]
            if {$net ne $output} {
                if {$net ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $output
            }
        }
        lappend cells [list [clock_input $cell] $x $y]
        incr index
    }
    return $cells
}

proc new_buffer {master prefix index x y} {
    global tree_cells
    set cell [tree_cell $master ${prefix}_$index $x $y ""]
    lappend tree_cells $cell
    return $cell
}

# The first group keeps the gate itself.
proc gate_copy {gate index x y} {
    global gate_copies
    if {$index == 0} {
        move_to $gate $x $y
        set copy $gate
    } else {
        set copy [clone_gate $gate _clone$index $x $y]
    }
    lappend gate_copies $copy
    return $copy
}

set gate_copies {}
set tree_cells {}
set twig_items {}
set leaf_cells {}
set free_items {}
set gate_count 0
foreach iterm [net_loads $root_net] {
    set inst [$iterm getInst]
    if {[string match clk_core_tap* [$inst getName]]} continue
    if {![is_clock_gate $inst]} {
        lappend free_items [list $iterm {*}[pin_place $iterm]]
        continue
    }
    incr gate_count
    set name [clean_name [$inst getName]]
    lassign [sink_items [output_net $inst]] own nested
    set leaves [drive_groups $own $leaf_spec [list new_buffer $leaf_buffer clk_core_${name}_leaf]]
    foreach cell $leaves {
        lappend leaf_cells [[lindex $cell 0] getInst]
    }
    foreach gate $nested {
        lassign [sink_items [output_net $gate]] items deeper
        if {[llength $deeper]} {
            error "cts: [$gate getName] holds a third level of clock gates"
        }
        lappend leaves {*}[drive_groups $items $nested_spec [list gate_copy $gate]]
    }
    lappend twig_items {*}[drive_groups $leaves $twig_spec [list gate_copy $inst]]
}
# Below shallow_top the leaves hang on the end drivers directly, because the lowest SRAM row lies
# about 3 mm of trunk from the mux.
set leaves [drive_groups $free_items $leaf_spec [list new_buffer $leaf_buffer clk_core_free_leaf]]
set deep_leaves {}
foreach cell $leaves {
    lappend leaf_cells [[lindex $cell 0] getInst]
    if {[lindex $cell 2] < $shallow_top} {
        lappend twig_items $cell
    } else {
        lappend deep_leaves $cell
    }
}
lappend twig_items {*}[drive_groups $deep_leaves $twig_spec [list new_buffer $twig_buffer clk_core_free_twig]]
puts "cts: $gate_count gates on the root in [llength $gate_copies] copies, [llength $twig_items] twigs, [llength $leaf_cells] leaf buffers"

# The twigs go by tap and by side of the centre line to end drivers beside the tap.
set heads {}
set tap_groups [dict create]
foreach item $twig_items {
    lassign $item iterm x y
    dict lappend tap_groups [nearest_tap $y],[expr {$x < $middle_x}] $item
}
dict for {key group} $tap_groups {
    lassign [split $key ,] tap west
    set index 0
    foreach part [split_groups $group $end_fanout 1e9] {
        lassign [group_centre $part] sink_x sink_y
        set x [expr {$middle_x + $end_pull * ($sink_x - $middle_x)}]
        set y [expr {[lindex $tap_y $tap] + $end_pull * ($sink_y - [lindex $tap_y $tap])}]
        set head [tree_cell $trunk_buffer clk_core_tap${tap}_end${west}_$index $x $y [lindex $tap_nets $tap]]
        lappend heads $head
        foreach item $part {
            set input [lindex $item 0]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [output_net $head]
        }
        incr index
    }
}
puts "cts: [llength $heads] end drivers"

# The trunk and the heads are legalized once near their places and then fixed.
detailed_placement
foreach cell [concat $trunk_cells $heads] {
    $cell setPlacementStatus FIRM
}

# TRUNK ROUTING RULE
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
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
# Bottom up: the leaves by their size toward the median, the twigs of each end driver toward the
# latest of them by delay chains at their inputs, and last the end drivers in the same way toward
# the head_quantile of all.
estimate_parasitics -placement
balance_cells $leaf_cells $leaf_sizes $leaf_quantile $leaf_slew_limit
detailed_placement
estimate_parasitics -placement
set twig_groups {}
foreach head $heads {
    set twigs {}
    foreach iterm [net_loads [output_net $head]] {
        if {[is_tree_cell [$iterm getInst]]} {
            lappend twigs [$iterm getInst]
        }
    }
    lappend twig_groups $twigs
}
balance_heads $twig_groups 1.0
detailed_placement
estimate_parasitics -placement
balance_heads [list $heads] $head_quantile
detailed_placement
foreach cell [get_cells clk_core_*] {
    set_dont_touch $cell
}
foreach gate $gate_copies {
    $gate setDoNotTouch 1
    [output_net $gate] setDoNotTouch 1
}
foreach net [lrange $trunk_nets 1 end] {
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
