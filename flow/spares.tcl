# SPARE CELLS
# Groups of unused cells for a later metal-only change. The groups follow the flip-flops of each
# unit first, so that every flip-flop has a group within spare_cover, and then reach the other
# cells within spare_gate_cover.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_unit {name} {
    global spare_units
    foreach {unit pattern} $spare_units {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return top
}

# Centres for every point farther than reach from all centres so far: each new centre is the mean
# of the uncovered points in the densest bin of half the reach.
proc cover {points reach centres} {
    set uncovered {}
    foreach point $points {
        lassign $point x y
        set near 0
        foreach centre $centres {
            if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend uncovered $point
        }
    }
    set bin [expr {$reach / 2.0}]
    while {[llength $uncovered]} {
        array unset bins
        foreach point $uncovered {
            lassign $point x y
            lappend bins([expr {int($x / $bin)}],[expr {int($y / $bin)}]) $point
        }
        set densest {}
        foreach key [array names bins] {
            if {[llength $bins($key)] > [llength $densest]} {
                set densest $bins($key)
            }
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $densest {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set centre_x [expr {$sum_x / [llength $densest]}]
        set centre_y [expr {$sum_y / [llength $densest]}]
        set units {}
        set left {}
        foreach point $uncovered {
            lassign $point x y unit
            if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach} {
                dict incr units $unit
            } else {
                lappend left $point
            }
        }
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
        lappend centres [list $centre_x $centre_y $unit [expr {[llength $uncovered] - [llength $left]}] $reach]
        set uncovered $left
    }
    return $centres
}

# FLIP-FLOPS, THEN OTHER CELLS
set flops {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [spare_unit [string map {\\ {}} [$inst getName]]]]
    if {[regexp $spare_flop_masters [$master getName]]} {
        lappend flops $point
    } else {
        lappend gates $point
    }
}
if {![llength $flops]} {
    error "spares: no flip-flop matches $spare_flop_masters"
}
set centres [cover $flops $spare_cover {}]
set flop_groups [llength $centres]
set centres [cover $gates $spare_gate_cover $centres]
puts "spares: [llength $flops] flip-flops need $flop_groups groups, [llength $gates] other cells [expr {[llength $centres] - $flop_groups}] more"

# SRAM PIN ROOM
# The route stage buffers every SRAM input within sram_pin_reach of its pin, on the SRAM's side
# edges. A group that took the channel's corner beside an SRAM pushed those buffers out, and one
# route then climbed to met3 and down again into the pin, which the open antenna checker failed
# (run 7c48483-release). So no group stands within spare_sram_keepout of an SRAM side edge, and a
# centre there moves toward the middle of the core.
set windows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu) - $sram_channel}]
    set top [expr {[$box yMax] / double($dbu) + $sram_channel}]
    foreach edge [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] {
        lappend windows [list [expr {$edge - $spare_sram_keepout}] $bottom [expr {$edge + $spare_sram_keepout}] $top]
    }
}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set moved 0
set shifted {}
foreach centre $centres {
    set x [lindex $centre 0]
    set y [lindex $centre 1]
    foreach window $windows {
        lassign $window left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set x [expr {$left + $right < 2 * $middle_x ? $right + $spare_group_half_width : $left - $spare_group_half_width}]
            incr moved
        }
    }
    lappend shifted [lreplace $centre 0 0 $x]
}
set centres $shifted
puts "spares: $moved group centres moved clear of the SRAM side edges"

# GROUPS
# Every input is tied through the group's own tie cell, resets inactive, and every output is
# left open. The cells are kept from repair and stay where they are legalized.
set statuses {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed]} {
        lappend statuses $inst
        $inst setPlacementStatus LOCKED
    }
}
set tie_master [$db findMaster $spare_tie_cell]
set spares {}
set group 0
foreach centre $centres {
    lassign $centre centre_x centre_y unit covered reach
    set x [expr {round($centre_x * $dbu)}]
    set y [expr {round($centre_y * $dbu)}]
    set tie [odb::dbInst_create $block $tie_master spare_${group}_${unit}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    $low setSigType SIGNAL
    $high setSigType SIGNAL
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set members [list $tie]
    foreach {master_name count} $spare_group_cells {
        set master [$db findMaster $master_name]
        set kind [string map {sky130_fd_sc_hd__ {}} $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master spare_${group}_${unit}_${kind}_$k]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] in $spare_high_pins} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            lappend members $inst
        }
    }
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend spares {*}$members
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts [format "spares: group %2d at %6.0f %6.0f  %-11s %5d cells within %.0f um" \
        $group $centre_x $centre_y $unit $covered $reach]
    incr group
}
set blockages [lmap window $windows {
    lassign $window left bottom right top
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}]
detailed_placement
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $statuses {
    $inst setPlacementStatus PLACED
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# REPORT
set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "spares: %d groups, %d cells, %.0f um2" $group [llength $spares] $area]
