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
# The root mux stands beside the clk_core pin from the floorplan on. A mux2_8 took 1.0 ns into the
# 830 um to the node and left 0.9 ns of slew there, and 0.43 ns even into one inverter. So the mux
# becomes an inverting mux2i_4 of the same name, with a clkinv_16 beside it that drives the node
# (0.72 ns in all, routed), and the node carries the clock true.
set pin_box [[lindex [[$block findBTerm $core_clock_pin] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set mux [clock_root core]
set root_net [[$mux findITerm X] getNet]
set mux_name [$mux getName]
set mux_inputs [lmap pin {A0 A1 S} {[$mux findITerm $pin] getNet}]
odb::dbInst_destroy $mux
set mux [odb::dbInst_create $block [$db findMaster $clock_root_mux] $mux_name]
move_to $mux [expr {$x0 + $clock_root_box}] $pin_y
foreach pin {A0 A1 S} net $mux_inputs {
    [$mux findITerm $pin] connect $net
}
set mux_net [odb::dbNet_create $block clk_core_mux_out]
$mux_net setSigType CLOCK
[$mux findITerm Y] connect $mux_net
set root_inverter [odb::dbInst_create $block [$db findMaster $clock_root_inverter] clk_core_root_inverter]
move_to $root_inverter [expr {$x0 + $clock_root_box + $root_inverter_offset}] $pin_y
[$root_inverter findITerm A] connect $mux_net
[$root_inverter findITerm Y] connect $root_net
set trunk_cells {}
set trunk_nets [list [[$block findBTerm $core_clock_pin] getNet] $mux_net $root_net]
set node_x $middle_x
set node_y $pin_y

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

# SLOT BUFFER ROWS
# The slot buffer's sinks hang on a line of their own down the spine, with one tap for each SRAM
# row. The split between the south line and the north taps lies halfway between the top SRAM row
# and the lanes.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_512_master} continue
    if {![regexp {u_sram_a([0-5])\M} [$inst getName] -> row]} continue
    set box [$inst getBBox]
    lappend rows [list $row [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}]]
}
set rows [lsort -integer -index 0 $rows]
set sram_top [lindex $rows end 2]
set split_y [expr {$sram_top + $lane_gap / 2}]
set row_y [lmap row $rows {lindex $row 1}]

# SOUTH LINE
# A line of inverters runs down the spine from the node, one cell at each SRAM row's middle from the
# top row down. Each row's tap hangs on the line where it passes the row: a clkbuf_16 where the
# line carries the clock true, a clkinv_16 where it carries it inverted, so that every sink sees an
# even number of inversions. The sinks of the south region join the lowest row.
set line_input $root_net
set inversions 0
set row_taps {}
set line_places [concat [list $node_y] [lreverse $row_y]]
set line_rows [concat [list {}] [lreverse [lmap row $rows {lindex $row 0}]]]
foreach y $line_places row $line_rows {
    set cell [tree_cell $south_line_cell clk_core_south_line[llength $trunk_cells] $node_x $y $line_input]
    lappend trunk_cells $cell
    set line_input [output_net $cell]
    lappend trunk_nets $line_input
    incr inversions
    if {$row eq ""} continue
    set master [expr {$inversions % 2 ? $south_tap_inverter : $trunk_buffer}]
    set tap [tree_cell $master clk_core_row${row}_tap $node_x $y $line_input]
    dict set row_taps $row $tap
}
puts "cts: south line of [llength $line_places] cells at y [join [lmap y $line_places {format %.0f $y}] {, }]"

# NORTH LINE
# A second line of inverters runs up the centre line from the node, one cell every north_line_pitch.
# The north heads hang on the point of the line nearest to them, the node itself included, so that
# a far head is reached through the line and not through a buffer stage over 2 mm of net.
set north_points [list [list $node_y $root_net 0]]
set line_input $root_net
set inversions 0
for {set y [expr {$node_y + $north_line_pitch}]} {$y < $y1 - $north_line_pitch / 2} {set y [expr {$y + $north_line_pitch}]} {
    set cell [tree_cell $south_line_cell clk_core_north_line[llength $north_points] $node_x \
        [expr {$y - $north_line_pitch}] $line_input]
    lappend trunk_cells $cell
    set line_input [output_net $cell]
    lappend trunk_nets $line_input
    incr inversions
    lappend north_points [list $y $line_input $inversions]
}
puts "cts: north line points at y [join [lmap point $north_points {format %.0f [lindex $point 0]}] {, }]"

proc nearest_point {y} {
    global north_points
    set best 0
    for {set index 1} {$index < [llength $north_points]} {incr index} {
        if {abs($y - [lindex $north_points $index 0]) < abs($y - [lindex $north_points $best 0])} {
            set best $index
        }
    }
    return $best
}

proc nearest_row {y} {
    global rows
    set best [lindex $rows 0 0]
    set best_distance 1e9
    foreach row $rows {
        if {abs($y - [lindex $row 1]) < $best_distance} {
            set best [lindex $row 0]
            set best_distance [expr {abs($y - [lindex $row 1])}]
        }
    }
    return $best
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
proc level_count {items {fanout ""}} {
    global leaf_spec twig_spec twig_fanout
    if {$fanout eq ""} {
        set fanout $twig_fanout
    }
    set level 0
    while {$level < 1 || [llength $items] > $fanout} {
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
proc build_below {net items depth name beside {fanout ""}} {
    global twig_fanout tree_cells dbu
    if {$fanout eq ""} {
        set fanout $twig_fanout
    }
    set levels [build_levels $net $items [level_specs $depth] $fanout clk_core_$name]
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
# A head is a clock gate, a free buffer in the north or a row tap. Every clock gate on the root
# stands at the centre of its registers, nested gates included. Below a head every sink passes the
# same number of cells: a gate with nested gates drives these and a fork buffer for its own
# registers, and all of them get as many levels as the largest needs. Hanging the own registers
# on the gate beside its nested gates, without the fork, made the GFSK tree a level deeper.
set heads {}
set tree_cells {}
set free_items {}
set north_heads {}
foreach iterm [net_loads $root_net] {
    set inst [$iterm getInst]
    if {[string match clk_core_* [$inst getName]]} continue
    if {![is_clock_gate $inst]} {
        lappend free_items [list $iterm {*}[pin_place $iterm]]
        continue
    }
    set sinks [gate_sinks $inst]
    lassign [group_centre $sinks] x y
    move_to $inst $x $y
    $iterm disconnect
    lappend heads $inst
    lappend north_heads [list $iterm $x $y [llength $sinks]]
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

# The registers and macros that no gate serves go by place: below the split to the nearest row tap,
# above it in groups of up to free_head_limit sinks within free_head_span, each behind a head buffer.
set north_free {}
set row_groups [dict create]
foreach item $free_items {
    lassign $item iterm x y
    $iterm disconnect
    if {$y < $split_y} {
        dict lappend row_groups [nearest_row $y] $item
    } else {
        lappend north_free $item
    }
}
set index 0
foreach group [split_groups $north_free $free_head_limit $free_head_span] {
    lassign [group_centre $group] x y
    set head [tree_cell $trunk_buffer clk_core_free${index}_head $x $y $root_net]
    [clock_input $head] disconnect
    lappend heads $head
    lappend north_heads [list [clock_input $head] $x $y [llength $group]]
    build_below [output_net $head] $group [level_count $group] free${index} {}
    incr index
}
# A row's sinks spread over the width of both columns, so its leaves take a wider span than
# elsewhere, and the row taps drive them without a level of twigs. A twig level more put the row 0
# macros' far clock pins 1.1 ns after their row tap. Each row has a tap for each column, beside
# the other on the line, because one tap that drove a row's 22 leaves over 2 mm left 0.92 ns of
# slew at their inputs at ss.
set north_leaf_spec $leaf_spec
set leaf_spec $row_leaf_spec
dict for {row tap} $row_taps {
    set east_tap [tree_cell [[$tap getMaster] getName] clk_core_row${row}e_tap \
        {*}[pin_place [clock_input $tap]] [[clock_input $tap] getNet]]
    lappend heads $tap $east_tap
    if {![dict exists $row_groups $row]} continue
    set west {}
    set east {}
    foreach item [dict get $row_groups $row] {
        if {[lindex $item 1] < $node_x} {
            lappend west $item
        } else {
            lappend east $item
        }
    }
    foreach {side_tap side name} [list $tap $west row$row $east_tap $east row${row}e] {
        if {![llength $side]} continue
        build_below [output_net $side_tap] $side [level_count $side $row_fanout] $name {} $row_fanout
    }
}
set leaf_spec $north_leaf_spec

# NORTH TAPS
# The north heads of each line point are grouped by place, up to tap_heads within tap_span, and a
# head of more than own_tap_sinks sinks has a tap of its own. Each tap has its own driver at the
# point: a clkbuf_16 where the line carries the clock true, a clkinv_16 where it carries it
# inverted. In the first floorplan of this trunk a tap driver at the node with 11 heads on 2,436 um
# of net took 1.02 ns at ss, and a repeated tap to the far north 1.6 ns over 2.2 mm. The heads
# nearest the node, the lanes and the lane trunk, hang on a clkbuf_16 at the node instead, because
# with one gate level they came 0.7 ns before the north heads. On the first inverter of the south
# line their tap drivers doubled that inverter's delay and made every row late. Their taps hold
# fewer heads within a shorter span, because tap nets of ten heads over 760 to 1,150 um through the
# lanes' crowded band were routed up to 2.2 times their half perimeter and made their heads up to
# 0.27 ns later than the estimate.
set lane_driver [tree_cell $trunk_buffer clk_core_lane_driver $node_x $node_y $root_net]
lappend trunk_cells $lane_driver
lappend trunk_nets [output_net $lane_driver]
set lane_point [list $node_y [output_net $lane_driver] 0]
set by_point [dict create]
foreach item $north_heads {
    set index [nearest_point [lindex $item 2]]
    if {$index == 0} {
        set index lanes
    }
    dict lappend by_point $index $item
}
set tap 0
dict for {index items} $by_point {
    if {$index eq "lanes"} {
        lassign $lane_point point_y point_net inversions
    } else {
        lassign [lindex $north_points $index] point_y point_net inversions
    }
    set own_taps {}
    set shared {}
    foreach item $items {
        if {[lindex $item 3] > $own_tap_sinks} {
            lappend own_taps [list $item]
        } else {
            lappend shared $item
        }
    }
    if {$index eq "lanes"} {
        set groups [split_groups $shared $lane_tap_heads $lane_tap_span]
    } else {
        set groups [split_groups $shared $tap_heads $tap_span]
    }
    foreach group [concat $own_taps $groups] {
        set master [expr {$inversions % 2 ? $south_tap_inverter : $trunk_buffer}]
        set driver [tree_cell $master clk_core_tap${tap}_driver $node_x $point_y $point_net]
        lappend trunk_cells $driver
        set tap_net [output_net $driver]
        lappend trunk_nets $tap_net
        foreach item $group {
            [lindex $item 0] connect $tap_net
        }
        incr tap
    }
}
puts "cts: node at [format {%.0f, %.0f} $node_x $node_y]; $tap north taps; [llength $heads] heads, [llength $tree_cells] cells below them"

# The trunk and the heads are legalized once near their places and then fixed.
detailed_placement
foreach cell [concat $mux $root_inverter $trunk_cells $heads] {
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
# Every leaf starts at the largest size, so that the targets below are taken from the fastest tree
# that the structure gives. Built at clkbuf_8, the leaves set the head target 0.6 ns above the
# arrivals that the sized tree reached, and every head was then delayed up to it.
lassign [tree_levels $tree_cells] twigs leaves
foreach leaf $leaves {
    $leaf swapMaster [$db findMaster [lindex $leaf_sizes end]]
}
estimate_tree
# The heads are balanced by delay chains at their inputs, then in the same way the cells that they
# drive, and last the leaves by their size.
balance_heads $heads $head_quantile
detailed_placement
estimate_tree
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
estimate_tree
lassign [tree_levels $tree_cells] twigs leaves
balance_cells $leaves $leaf_sizes $leaf_quantile $leaf_slew_limit
detailed_placement
foreach cell [concat [get_cells clk_core_*] [get_cells [$mux getName]]] {
    set_dont_touch $cell
}
foreach net [lrange $trunk_nets 1 end] {
    set_dont_touch [$net getName]
}

# TIMING REPAIR
estimate_tree
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# HOLD
# Hold is repaired with the fast view loaded beside the slow one, so that setup keeps its slack.
estimate_tree
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_tree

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
