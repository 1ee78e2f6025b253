# CELLS AND NETS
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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "clock_tree: [$inst getName] has no clock input"
}

proc pin_place {iterm} {
    global dbu
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc move_to {inst x y} {
    global dbu
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

proc clean_name {name} {
    string map {. _ \\ {} [ _ ] _ / _} $name
}

# A new tree cell is placed at x y, driven by input, and drives a new clock net named after it.
proc tree_cell {master_name name x y input} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    move_to $inst $x $y
    [clock_input $inst] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return $inst
}

# GROUPS
# Items are {iterm x y}. A group that holds more than limit items, or spans more than span microns,
# is cut along its longer side into two parts whose sizes keep to whole groups of limit items, so
# that the groups of one level come out nearly full. A group of a quarter of the limit or less is
# not split for up to twice the span, because a leaf with one far sink came 0.6 ns early. Beyond
# that its wire broke the clock-pin slew (0.24 ns at tt over 730 um from a clkbuf_16).
proc split_groups {items limit span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set extent [expr {max($width, $height)}]
    set count [llength $items]
    if {$count <= $limit && ($extent <= $span || (4 * $count <= $limit && $extent <= 2 * $span))} {
        return [list $items]
    }
    set parts [expr {max(2, int(ceil($count / double($limit))))}]
    set first [expr {max(1, min($count - 1, int(round($count * floor($parts / 2.0) / $parts))))}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
        [split_groups [lrange $sorted $first end] $limit $span]
}

proc group_centre {items} {
    set count [llength $items]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# LEVELS
# The items below a driver get one level of cells for each spec {master limit span} in turn, and
# further levels of the last spec while more than top_limit remain. Every item below the driver
# thus passes the same number of cells. The new cells are returned by level, leaves first.
proc build_levels {driver_net items specs top_limit prefix} {
    set levels {}
    set level 0
    while {1} {
        if {$level >= [llength $specs] && [llength $items] <= $top_limit} {
            break
        }
        lassign [lindex $specs [expr {min($level, [llength $specs] - 1)}]] master limit span
        set cells {}
        set next_items {}
        set index 0
        set groups [split_groups $items $limit $span]
        if {$level > 0 && [llength $groups] == [llength $items]} {
            # Items too far apart for the span are grouped by count alone.
            set groups [split_groups $items $limit 1e9]
        }
        foreach group $groups {
            lassign [group_centre $group] x y
            set inst [tree_cell $master ${prefix}_l${level}_$index $x $y $driver_net]
            set output [output_net $inst]
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $output
            }
            lappend cells $inst
            lappend next_items [list [clock_input $inst] $x $y]
            incr index
        }
        lappend levels $cells
        set items $next_items
        incr level
    }
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $driver_net
    }
    return $levels
}

# ARRIVALS
proc pin_arrival {iterm} {
    set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
    expr {$arrival eq "" ? 0.0 : $arrival}
}

proc pin_slew {iterm} {
    set slew [get_property [get_pins [$iterm getName /]] slew_max_rise]
    expr {$slew eq "" ? 0.0 : $slew}
}

# Latest clock arrival at the sinks below a tree cell, through buffers, gates and forks.
proc latest_below {inst} {
    set latest 0.0
    set nets [list [output_net $inst]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            if {[is_tree_cell $load]} {
                lappend nets [output_net $load]
            } else {
                set latest [expr {max($latest, [pin_arrival $iterm])}]
            }
        }
    }
    return $latest
}

# Largest slew at the loads that a cell drives.
proc load_slew {inst} {
    set slew 0.0
    foreach iterm [net_loads [output_net $inst]] {
        set slew [expr {max($slew, [pin_slew $iterm])}]
    }
    return $slew
}

# BALANCE
# Heads whose latest sink is more than balance_tolerance before the target get a chain of delay
# cells at their input. The last cell of each chain then moves along delay_ladder, round by round,
# and each head keeps the cell that came nearest the target.
proc quantile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]
}

proc balance_heads {heads share} {
    global db delay_ladder delay_chain_step balance_tolerance balance_rounds
    set latest [dict create]
    foreach head $heads {
        dict set latest [$head getName] [latest_below $head]
    }
    set target [quantile [dict values $latest] $share]
    set order [lsort -real -decreasing -stride 2 -index 1 $latest]
    puts "clock_tree: latest sinks below the cells before balance, latest first:"
    foreach {name value} [lrange $order 0 15] {
        puts [format "    %.3f  %s" $value $name]
    }
    puts [format "    ... earliest %.3f  %s" [lindex $order end] [lindex $order end-1]]
    set chains [dict create]
    set middle [expr {[llength $delay_ladder] / 2}]
    foreach head $heads {
        set lack [expr {$target - [dict get $latest [$head getName]]}]
        if {$lack <= $balance_tolerance} continue
        set input [clock_input $head]
        lassign [pin_place $input] x y
        set masters [lrepeat [expr {int($lack / $delay_chain_step)}] [lindex $delay_ladder end]]
        lappend masters [lindex $delay_ladder $middle]
        set step 0
        foreach master $masters {
            set cell [tree_cell $master clk_core_[clean_name [$head getName]]_delay$step $x $y [$input getNet]]
            $input disconnect
            $input connect [output_net $cell]
            incr step
        }
        dict set chains [$head getName] [list $head $cell $middle {} 1e9]
    }
    for {set round 0} {$round < $balance_rounds && [dict size $chains]} {incr round} {
        estimate_tree
        set moved 0
        dict for {name chain} $chains {
            lassign $chain head cell step best_step best_error
            set error [expr {[latest_below $head] - $target}]
            if {abs($error) < abs($best_error)} {
                set best_step $step
                set best_error $error
            }
            if {$error > $balance_tolerance && $step > 0} {
                incr step -1
            } elseif {$error < -$balance_tolerance && $step < [llength $delay_ladder] - 1} {
                incr step
            }
            if {$step != [lindex $chain 2]} {
                $cell swapMaster [$db findMaster [lindex $delay_ladder $step]]
                incr moved
            }
            dict set chains $name [list $head $cell $step $best_step $best_error]
        }
        if {!$moved} break
    }
    dict for {name chain} $chains {
        lassign $chain head cell step best_step
        $cell swapMaster [$db findMaster [lindex $delay_ladder $best_step]]
    }
    puts [format "clock_tree: %d of %d cells delayed toward %.3f ns" [dict size $chains] [llength $heads] $target]
    return $target
}

# Each cell is sized along sizes toward the target: a late cell goes up, an early one down while
# its loads stay under slew_limit, and a cell over that limit goes up in any case.
proc balance_cells {cells sizes share slew_limit} {
    global db balance_tolerance balance_rounds
    set cells [lmap cell $cells {expr {[[$cell getMaster] getName] in $sizes ? $cell : [continue]}}]
    set target [quantile [lmap cell $cells {latest_below $cell}] $share]
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set moved 0
        foreach cell $cells {
            set step [lsearch $sizes [[$cell getMaster] getName]]
            set error [expr {[latest_below $cell] - $target}]
            set slew [load_slew $cell]
            if {($slew > $slew_limit || $error > $balance_tolerance) && $step < [llength $sizes] - 1} {
                incr step
            } elseif {$error < -$balance_tolerance && $step > 0 && $slew < 0.5 * $slew_limit} {
                incr step -1
            } else {
                continue
            }
            $cell swapMaster [$db findMaster [lindex $sizes $step]]
            incr moved
        }
        puts [format "clock_tree: round %d resized %d of %d cells toward %.3f ns" $round $moved [llength $cells] $target]
        if {!$moved} break
        estimate_tree
    }
    upsize_for_slew $cells $sizes $slew_limit
}

# A cell one size down drives about twice the slew, and the last round is never timed again, so
# every cell still over slew_limit goes up until it is under. On a routed stage the extracted
# parasitics stay, since an estimate would replace them.
proc upsize_for_slew {cells sizes slew_limit {estimate 1}} {
    global db
    for {set round 0} {$round < [llength $sizes]} {incr round} {
        set moved 0
        foreach cell $cells {
            set step [lsearch $sizes [[$cell getMaster] getName]]
            if {$step < 0 || $step >= [llength $sizes] - 1 || [load_slew $cell] <= $slew_limit} continue
            swap_master $cell [lindex $sizes [incr step]]
            incr moved
        }
        puts [format "clock_tree: %d cells sized up for slew over %.3f ns" $moved $slew_limit]
        if {!$moved} break
        if {$estimate} {
            estimate_tree
        }
    }
}

# The cells below the heads by kind: leaves drive sinks, twigs drive other cells.
proc tree_levels {cells} {
    set leaves {}
    set twigs {}
    foreach cell $cells {
        set loads [net_loads [output_net $cell]]
        if {![llength $loads]} continue
        if {[is_tree_cell [[lindex $loads 0] getInst]]} {
            lappend twigs $cell
        } else {
            lappend leaves $cell
        }
    }
    list $twigs $leaves
}

proc is_tree_cell {inst} {
    expr {[is_clock_gate $inst] || [string match clk_core_* [$inst getName]]}
}

# Tree cells are kept from repair once the tree is built, which also stops a change of master.
proc swap_master {cell master} {
    global db
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell swapMaster [$db findMaster $master]
    $cell setDoNotTouch $kept
}
