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
# has its own driver at the core centre, so that every near tap is one clkbuf_16 from the mux. A balanced
# binary trunk took five such stages to its taps, 2.3 ns at ss. The two outer taps are pulled in to
# trunk_max_reach from the centre, because their drivers broke the 0.75 ns slew limit after routing
# over the full 2.6 mm.
set tap_nets {}
set tap_y {}
set band [expr {($y1 - $y0) / $trunk_taps}]
for {set tap 0} {$tap < $trunk_taps} {incr tap} {
    set y [expr {$y0 + ($tap + 0.5) * $band}]
    set y [expr {max($middle_y - $trunk_max_reach, min($middle_y + $trunk_max_reach, $y))}]
    set driver [tree_cell $trunk_buffer clk_core_tap${tap}_driver $middle_x $middle_y $root_net]
    lappend trunk_cells $driver
    set tap_net [output_net $driver]
    lappend trunk_nets $tap_net

    # A tap far from the centre gets a repeater halfway. Its driver alone gave the far heads
    # 0.81 ns of slew at ss after routing over 1,950 um, and the repeater costs less delay than
    # the second half of the wire saves.
    if {abs($y - $middle_y) > $tap_repeat_reach} {
        set repeater [tree_cell $trunk_buffer clk_core_tap${tap}_repeater $middle_x [expr {($y + $middle_y) / 2}] $tap_net]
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

# Every sink below a gate, nested gates included, with its place.
proc gate_sinks {gate} {
    set items {}
    foreach iterm [net_loads [output_net $gate]] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend items {*}[gate_sinks $inst]
        } else {
            lappend items [list $iterm {*}[pin_place $iterm]]
        }
    }
    return $items
}

# Number of levels that build_levels gives the items, without building them.
proc level_count {items} {
    global leaf_spec twig_spec twig_fanout
    set level 0
    while {$level < 1 || [llength $items] > $twig_fanout} {
        lassign [expr {$level ? $twig_spec : $leaf_spec}] master limit span
        set groups [split_groups $items $limit $span]
        if {$level > 0 && [llength $groups] == [llength $items]} {
            set groups [split_groups $items $limit 1e9]
        }
        set items [lmap group $groups {list {} {*}[group_centre $group]}]
        incr level
    }
    return $level
}

proc level_specs {count} {
    global leaf_spec twig_spec
    set specs [list $leaf_spec]
    for {set level 1} {$level < $count} {incr level} {
        lappend specs $twig_spec
    }
    return $specs
}

# A gate drives only short wires: the cells of the level below it stand beside it and drive the
# long wires themselves.
proc build_below {net items depth name beside} {
    global twig_fanout tree_cells dbu
    set levels [build_levels $net $items [level_specs $depth] $twig_fanout clk_core_$name]
    foreach level $levels {
        lappend tree_cells {*}$level
    }
    if {$beside ne ""} {
        set box [$beside getBBox]
        foreach cell [lindex $levels end] {
            move_to $cell [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
        }
    }
}

# HEADS
# A head is a clock gate or a free buffer on a tap. Below a head every sink passes the same number
# of cells: a gate with nested gates drives these and a fork buffer for its own registers, and
# all of them get as many levels as the largest needs.
set heads {}
set tree_cells {}
set free_items {}
foreach iterm [net_loads $root_net] {
    set inst [$iterm getInst]
    if {[string match clk_core_tap* [$inst getName]]} continue
    if {![is_clock_gate $inst]} {
        lappend free_items [list $iterm {*}[pin_place $iterm]]
        continue
    }
    lassign [group_centre [gate_sinks $inst]] sink_x sink_y
    lassign [tap_place $sink_x $sink_y] x y
    move_to $inst $x $y
    $iterm disconnect
    $iterm connect [lindex $tap_nets [nearest_tap $sink_y]]
    lappend heads $inst
    set parts {}
    set own {}
    foreach load [net_loads [output_net $inst]] {
        if {[is_clock_gate [$load getInst]]} {
            set nested [$load getInst]
            move_to $nested $x $y
            lappend parts [list [output_net $nested] [gate_sinks $nested] [clean_name [$nested getName]] $nested]
        } else {
            lappend own [list $load {*}[pin_place $load]]
        }
    }
    set gate_name [clean_name [$inst getName]]
    if {[llength $parts] && [llength $own]} {
        set fork [tree_cell $trunk_buffer clk_core_${gate_name}_fork $x $y [output_net $inst]]
        lappend tree_cells $fork
        foreach item $own {
            [lindex $item 0] disconnect
            [lindex $item 0] connect [output_net $fork]
        }
        lappend parts [list [output_net $fork] $own ${gate_name}_fork {}]
    } elseif {[llength $own]} {
        lappend parts [list [output_net $inst] $own $gate_name $inst]
    }
    set depth 1
    foreach part $parts {
        set depth [expr {max($depth, [level_count [lindex $part 1]])}]
    }
    foreach part $parts {
        lassign $part net items name beside
        build_below $net $items $depth $name $beside
    }
}

# The registers and macros that no gate serves go by tap and by side of the centre line, each
# such group behind a head buffer.
set free_groups [dict create]
foreach item $free_items {
    lassign $item iterm x y
    dict lappend free_groups [nearest_tap $y],[expr {$x < $middle_x}] $item
}
dict for {key group} $free_groups {
    lassign [split $key ,] tap west
    lassign [group_centre $group] sink_x sink_y
    lassign [tap_place $sink_x $sink_y] x y
    set head [tree_cell $trunk_buffer clk_core_tap${tap}_free$west $x [lindex $tap_y $tap] [lindex $tap_nets $tap]]
    lappend heads $head
    build_below [output_net $head] $group [level_count $group] tap${tap}_free$west {}
}
puts "cts: [llength $heads] heads, [llength $tree_cells] cells below them"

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
estimate_parasitics -placement
# The heads are balanced by delay chains at their inputs, then in the same way the cells that they
# drive, and last the leaves by their size.
balance_heads $heads $head_quantile
detailed_placement
estimate_parasitics -placement
set below_heads {}
foreach head $heads {
    foreach iterm [net_loads [output_net $head]] {
        if {[is_tree_cell [$iterm getInst]]} {
            lappend below_heads [$iterm getInst]
        }
    }
}
balance_heads $below_heads $head_quantile
detailed_placement
estimate_parasitics -placement
lassign [tree_levels $tree_cells] twigs leaves
balance_cells $leaves $leaf_sizes $leaf_quantile $leaf_slew_limit
detailed_placement
foreach cell [get_cells clk_core_*] {
    set_dont_touch $cell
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
