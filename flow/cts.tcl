set use_repair_corners 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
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
set trunk_master [$db findMaster $trunk_buffer]

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_clock_gate {inst} {
    string match *dlclkp* [[$inst getMaster] getName]
}

# A trunk cell is placed where the plan puts it, and drives a new clock net named after it.
proc trunk_cell {name x y input} {
    global block dbu trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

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

proc move_to {inst x y} {
    global dbu
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# ROOT MUX
# The root mux moves from the core centre to the clk_core pin and is sized up, so that it drives the
# wire to the tap drivers at the centre itself. A buffer at the pin ahead of the mux at the centre
# cost 0.5 ns more at ss. The routing strip and the top SRAM row leave no rows beside the pin, so
# the legalizer takes the mux to the first rows above the slot buffer, about 100 um north of it.
set mux [clock_root core]
$mux swapMaster [$db findMaster $clock_root_mux]
move_to $mux [expr {$x0 + $clock_root_box}] $middle_y
set port_net [[$block findBTerm $core_clock_pin] getNet]
set trunk_nets [list $port_net]

# TRUNK
# Each of the trunk_taps taps sits on the centre line at the middle of a band of equal height and
# has its own driver at the core centre, so that every tap is one clkbuf_16 from the mux. A balanced
# binary trunk was tried first and took five such stages to its taps, 2.3 ns at ss.
# The two outer taps are pulled in to trunk_max_reach from the centre, because their drivers broke
# the 0.75 ns slew limit after routing over the full 2.6 mm.
set root_net [[$mux findITerm X] getNet]
set tap_nets {}
set tap_y {}
set band [expr {($y1 - $y0) / $trunk_taps}]
for {set tap 0} {$tap < $trunk_taps} {incr tap} {
    set y [expr {$y0 + ($tap + 0.5) * $band}]
    set y [expr {max($middle_y - $trunk_max_reach, min($middle_y + $trunk_max_reach, $y))}]
    set net [trunk_cell clk_core_tap${tap}_driver $middle_x $middle_y $root_net]
    lappend tap_nets $net
    lappend tap_y $y
    lappend trunk_nets $net
}
lappend trunk_nets $root_net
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

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Mean place of the registers behind a gate, nested gates included.
proc sink_centre {gate} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_clock_gate $inst]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lassign [centre $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {!$count} {
        return [centre $gate]
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# TAPS
# Each tap drives the clock gates whose registers lie nearest to it, moved onto the tap, and one
# free buffer for the registers and macros that no gate serves. A gate sits up to tap_spread off
# the centre line toward its registers, because a hundred gates and forks on one spot left the
# tap of the lanes the most crowded gcells of the die. A gate with nested gates keeps
# these on its output beside it, and its own registers move behind a fork buffer, so that no
# nested gate ends up at the leaves of its parent's tree.
set free_nets {}
for {set tap 0} {$tap < [llength $tap_nets]} {incr tap} {
    lappend free_nets [trunk_cell clk_core_tap${tap}_free $middle_x [lindex $tap_y $tap] [lindex $tap_nets $tap]]
}

proc fork_registers {gate x y} {
    global block trunk_nets
    set gated [[$gate findITerm GCLK] getNet]
    set registers {}
    set nested {}
    foreach iterm [net_loads $gated] {
        if {[is_clock_gate [$iterm getInst]]} {
            lappend nested [$iterm getInst]
        } else {
            lappend registers $iterm
        }
    }
    if {![llength $nested]} {
        return [list $gated]
    }
    set name [string map {. _ \\ {} [ _ ] _} [$gate getName]]_fork
    set fork [trunk_cell $name $x $y $gated]
    lappend trunk_nets $gated
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $fork
    }
    set nets [list $fork]
    foreach inst $nested {
        move_to $inst $x $y
        lappend nets {*}[fork_registers $inst $x $y]
    }
    return $nets
}

set gated_nets {}
set moved_gates 0
set moved_sinks 0
foreach iterm [net_loads $root_net] {
    set inst [$iterm getInst]
    if {[string match clk_core_tap* [$inst getName]]} continue
    if {[is_clock_gate $inst]} {
        lassign [sink_centre $inst] sink_x sink_y
        set tap [nearest_tap $sink_y]
        set x [expr {$middle_x + max(-$tap_spread, min($tap_spread, $sink_x - $middle_x))}]
        set y [lindex $tap_y $tap]
        $iterm disconnect
        $iterm connect [lindex $tap_nets $tap]
        move_to $inst $x $y
        lappend gated_nets {*}[fork_registers $inst $x $y]
        incr moved_gates
    } else {
        set tap [nearest_tap [lindex [centre $inst] 1]]
        $iterm disconnect
        $iterm connect [lindex $free_nets $tap]
        incr moved_sinks
    }
}
puts "cts: $moved_gates clock gates and $moved_sinks free sinks moved to the taps, [llength $gated_nets] gated nets"

# The trunk buffers are legalized once near their places and then fixed.
detailed_placement
foreach net $trunk_nets {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match clk_core_* [$driver getName]]} {
        $driver setPlacementStatus FIRM
    }
}
foreach net $free_nets {
    [net_driver $net] setPlacementStatus FIRM
}

# TRUNK ROUTING RULE
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [$net getName]
}

# TREES BELOW THE TAPS
# Every gated net is listed, or the registers behind it get no tree. The sample and APB clocks
# are built in the same call from their root muxes.
set tree_nets [concat $free_nets $gated_nets]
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
# The builder balances each listed net on its own, so small trees end up to 1 ns early. Each tree
# whose latest register lies more than balance_window before the latest of clk_core gets delay
# buffers at its root, one for every balance_step it lacks.
proc tree_latest {net} {
    set latest 0.0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" && [string match clkbuf* [$inst getName]]} {
                lappend nets [$output getNet]
            } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1 GATE_N}} {
                set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
                if {$arrival ne "" && $arrival > $latest} {
                    set latest $arrival
                }
            }
        }
    }
    return $latest
}

estimate_parasitics -placement
set balanced_nets [concat $free_nets $gated_nets]
set latest_of [dict create]
foreach net $balanced_nets {
    dict set latest_of [$net getName] [tree_latest $net]
}
set target [expr {[tcl::mathfunc::max {*}[dict values $latest_of]] - $balance_window}]
set delay_cells {}
foreach net $balanced_nets {
    set steps [expr {int(($target - [dict get $latest_of [$net getName]]) / $balance_step)}]
    for {set step 0} {$step < $steps} {incr step} {
        set name [string map {. _ \\ {} [ _ ] _} [$net getName]]_delay$step
        lappend delay_cells [insert_buffer -net [$net getName] -buffer_cell $balance_buffer -buffer_name $name -net_name ${name}_net]
    }
}
foreach cell $delay_cells {
    set_dont_touch $cell
}
puts [format "cts: %d delay buffers balance the trees to %.2f ns at the slow corner" [llength $delay_cells] $target]
detailed_placement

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
