source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_twins.tcl]
load_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

# SCAN TWINS
# Every flop becomes its scan twin with SCE on scan_en. SCD takes the flop's own Q until the
# chains are stitched below.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_q]
        $output connect $net
    }
    [$inst findITerm SCD] connect [$output getNet]
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# FIRST PLACEMENT
# A plain global placement gives the places that the chains and the scan_en tree are built from.
# The cells are unplaced again afterwards, so that the placement stage starts as before.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] 1
    }
}
global_placement -density $place_density

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_place {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
# Each flop's clock is traced back through clock gates and buffers to its root mux.
set clock_root_cells {}
foreach {root pattern} $clock_roots {
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            dict set clock_root_cells [$inst getName] $root
        }
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_domain {net} {
    global clock_root_cells domain_of_net
    if {[info exists domain_of_net($net)]} {
        return $domain_of_net($net)
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "scan: clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_root_cells [$inst getName]]} {
        set domain [dict get $clock_root_cells [$inst getName]]
    } elseif {[regexp {__s?dlclkp_} $master]} {
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {buf_[0-9]+$} $master]} {
        set domain [clock_domain [[$inst findITerm A] getNet]]
    } else {
        error "scan: clock net [$net getName] is driven by $master, which the chains cannot follow"
    }
    set domain_of_net($net) $domain
    return $domain
}

# FLOPS
# A synchronizer's two stages stay side by side in a chain, so that the first stage drives
# nothing but the second in either mode.
set flops {}
set second_stages {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__s(e?df[a-z]+)_[0-9]+$} $master]} continue
    set name [string map {\\ {}} [$inst getName]]
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    lassign [centre $inst] x y
    dict set flops $inst [list $domain $x $y]
    if {[regexp {^(.*)\.sync_stage2(\[[0-9]+\])?\$} $name -> path bit]} {
        dict set second_stages $path$bit $inst
    }
}

set partner {}
dict for {inst info} $flops {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\.sync_stage1(\[[0-9]+\])?\$} $name -> path bit]} {
        dict set partner $inst [dict get $second_stages $path$bit]
    }
}
set seconds [dict values $partner]

set units {}
dict for {inst info} $flops {
    lassign $info domain x y
    if {[dict exists $partner $inst]} {
        lappend units [list $x $y $domain [list $inst [dict get $partner $inst]]]
    } elseif {$inst ni $seconds} {
        lappend units [list $x $y $domain [list $inst]]
    }
}

# CHAIN ENDS
# Every chain starts and ends on a clk_core flop beside its east pins, so that the port registers
# of all chains share one tree. No synchronizer stage is taken as an end.
set chain_count 8
set core_units {}
set foreign_units {}
foreach unit $units {
    if {[lindex $unit 2] eq "core"} {
        lappend core_units $unit
    } else {
        lappend foreign_units $unit
    }
}

proc nearest_unit {units x y} {
    set best -1
    set best_distance 0
    set index 0
    foreach unit $units {
        lassign $unit ux uy domain members
        if {[llength $members] == 1 && ![string match *sync_stage* [[lindex $members 0] getName]]} {
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    return $best
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach {end port} [list head scan_in\[$chain\] tail scan_out\[$chain\]] {
        lassign [pin_place $block $port] x y
        set index [nearest_unit $core_units $x $y]
        set chain_end($chain,$end) [lindex $core_units $index]
        set core_units [lreplace $core_units $index $index]
    }
}

# CHAIN BODIES
# The clk_core flops are cut into bands from south to north. Chain 7 takes its share of them from
# the southernmost band, next to the sample domain, and the other chains one band each.
# Chain 7 returns to clk_core flops between the sample and APB domains. Functional mode times
# clk_smp against pclk as related clocks, so a direct link would need an exception of its own.
proc unit_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 3]]
    }
    return $count
}

set total [expr {[unit_count $core_units] + [unit_count $foreign_units] + 2 * $chain_count}]
set target [expr {int(ceil($total / double($chain_count)))}]
set core_units [lsort -integer -index 1 $core_units]
set filler [expr {max(0, $target - 2 - [unit_count $foreign_units])}]

proc take_units {units_name count} {
    upvar $units_name units
    set taken {}
    set size 0
    while {$size < $count && [llength $units] > 0} {
        set unit [lindex $units 0]
        set units [lrange $units 1 end]
        lappend taken $unit
        incr size [llength [lindex $unit 3]]
    }
    return $taken
}

set band(7) [take_units core_units $filler]
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set left [expr {$chain_count - 1 - $chain}]
    set band($chain) [take_units core_units [expr {int(ceil([unit_count $core_units] / double($left)))}]]
}

# Boustrophedon order in strips across the band, starting from the strip nearest the east pins.
proc serpentine {units toward_y} {
    if {[llength $units] == 0} {
        return {}
    }
    set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
    set ys [lsort -integer [lmap unit $units {lindex $unit 1}]]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set strips [expr {max(1, round(sqrt([llength $units] * $height / (3.0 * $width))))}]
    set pitch [expr {$height / double($strips) + 1}]
    set bottom [lindex $ys 0]
    set from_top [expr {abs($toward_y - [lindex $ys end]) < abs($toward_y - $bottom)}]
    set rows {}
    foreach unit $units {
        set strip [expr {int(([lindex $unit 1] - $bottom) / $pitch)}]
        if {$from_top} {
            set strip [expr {$strips - 1 - $strip}]
        }
        dict lappend rows $strip $unit
    }
    set order {}
    foreach strip [lsort -integer [dict keys $rows]] {
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -integer $direction -index 0 [dict get $rows $strip]]
    }
    return $order
}

set east_y [lindex [pin_place $block scan_in\[0\]] 1]
set smp_units {}
set apb_units {}
foreach unit $foreign_units {
    if {[lindex $unit 2] eq "smp"} {
        lappend smp_units $unit
    } else {
        lappend apb_units $unit
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set body [serpentine $band($chain) $east_y]
    if {$chain == $chain_count - 1} {
        set half [expr {[llength $body] / 2}]
        set body [concat [lrange $body 0 [expr {$half - 1}]] [serpentine $smp_units $east_y] \
            [lrange $body $half end] [serpentine $apb_units $east_y]]
    }
    set sequence($chain) [list $chain_end($chain,head) {*}$body $chain_end($chain,tail)]
}

# STITCHING
# A lockup latch follows the last flop of each tree. It is open while that flop's clock is low,
# so the next tree captures the bit half a period later, whatever the skew between the trees.
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

proc port_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# The RTL ties scan_out low through buffers. These go, and so does the tie once nothing else uses it.
proc free_output {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set driver [net_driver $net]
        odb::dbNet_destroy $net
        set net NULL
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
}

set report [open $out_dir/scan_chains.tsv w]
puts $report "chain\tposition\tdomain\tkind\tinstance"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net $block scan_in\[$chain\]]
    set previous_domain core
    set previous_inst NULL
    set position 0
    set length 0
    set chain_lockups($chain) 0
    foreach unit $sequence($chain) {
        set domain [lindex $unit 2]
        if {$domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            if {[$previous_inst getGroup] ne "NULL"} {
                [$previous_inst getGroup] addInst $latch
            }
            incr chain_lockups($chain)
            set previous [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
            [$latch findITerm Q] connect $previous
            puts $report "$chain\t$position\t$previous_domain\tlockup\t[$latch getName]"
            incr lockups
            incr position
        }
        foreach inst [lindex $unit 3] {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
            set previous_inst $inst
            puts $report "$chain\t$position\t$domain\tflop\t[string map {\\ {}} [$inst getName]]"
            incr position
            incr length
        }
        set previous_domain $domain
    }
    free_output $block scan_out\[$chain\]
    [$block findBTerm scan_out\[$chain\]] connect $previous
    set chain_length($chain) $length
}
close $report

# SCAN ENABLE TREE
# Leaf buffers drive clusters of nearby SCE pins, and each level above joins nearby buffers,
# up to one root on the port. The buffers are marked dont_touch, because timing-driven placement
# removes every inner buffer and repair then rebuilds scan_en as a chain about 24 buffers deep.
proc bisect {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set half [expr {[llength $items] / 2}]
    return [concat [bisect [lrange $items 0 [expr {$half - 1}]] $limit] [bisect [lrange $items $half end] $limit]]
}

proc majority_group {insts} {
    set votes {}
    foreach inst $insts {
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            dict incr votes $group
        }
    }
    set best NULL
    set best_votes 0
    dict for {group count} $votes {
        if {$count > $best_votes} {
            set best $group
            set best_votes $count
        }
    }
    return $best
}

set items {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend items [list {*}[centre [$iterm getInst]] $iterm]
    }
}
set level 0
set fanout 24
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set tree_buffers {}
while {[llength $items] > 1} {
    set next {}
    set index 0
    foreach cluster [bisect $items $fanout] {
        set name scan_en_tree_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_x]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        set loads {}
        foreach item $cluster {
            lassign $item x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
            lappend loads [$iterm getInst]
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        $buffer setLocation $x $y
        lappend tree_buffers $buffer
        set group [majority_group $loads]
        if {$group ne "NULL"} {
            $group addInst $buffer
        }
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    puts "scan: scan_en tree level $level has $index buffers"
    set items $next
    incr level
    set fanout 8
    set buffer_master [$db findMaster sky130_fd_sc_hd__buf_8]
}
[lindex $items 0 2] connect $scan_enable
foreach buffer $tree_buffers {
    $buffer setDoNotTouch 1
}

foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus UNPLACED
    }
}

# REPORT
file mkdir $out_dir/reports
set report [open $out_dir/reports/2_2_scan_chains.rpt w]
puts $report [format "%-5s  %6s  %7s  %-60s  %s" chain length lockups first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [lindex $sequence($chain) 0 3 0]
    set last [lindex $sequence($chain) end 3 end]
    puts $report [format "%-5d  %6d  %7d  %-60s  %s" $chain $chain_length($chain) $chain_lockups($chain) \
        [string map {\\ {}} [$first getName]] [string map {\\ {}} [$last getName]]]
}
close $report
puts "scan: $chain_count chains, $lockups lockup latches, [llength $tree_buffers] scan_en tree buffers"

save_stage 2_2_scan
