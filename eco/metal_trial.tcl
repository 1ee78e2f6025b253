source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
read_db $::env(METAL_TRIAL_BASE)
read_stage_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc rewire {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# SPARE AND LEAF
# The spare flip-flop and the clk_core leaf that lie closest together, among leaves that still have
# room under the leaf limit.
set leaf_limit [lindex $leaf_spec 1]
set clock_cells [lmap inst [$block getInsts] {expr {[string match clk_core_* [$inst getName]] ? $inst : [continue]}}]
set leaves [lindex [tree_levels $clock_cells] 1]
set best {}
foreach spare [$block getInsts] {
    if {![string match spare_*_sdfrtp_1_0 [$spare getName]]} continue
    lassign [centre $spare] spare_x spare_y
    foreach leaf $leaves {
        set net [output_net $leaf]
        if {[llength [net_loads $net]] >= $leaf_limit} continue
        lassign [centre $leaf] leaf_x leaf_y
        set distance [expr {(abs($spare_x - $leaf_x) + abs($spare_y - $leaf_y)) / $dbu}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $spare $leaf]
        }
    }
}
if {![llength $best]} {
    error "metal trial: no spare flip-flop and leaf found"
}
lassign $best distance flop leaf
set leaf_net [output_net $leaf]
set group [regsub {_sdfrtp_1_0$} [$flop getName] {}]
puts [format "metal trial: %s on leaf %s (%d sinks), %.0f um apart" [$flop getName] [$leaf getName] \
    [llength [net_loads $leaf_net]] $distance]

# The flip-flop samples the output of the first register on the leaf, so it shadows that bit.
set shadowed {}
foreach load [net_loads $leaf_net] {
    set inst [$load getInst]
    if {[regexp $spare_flop_masters [[$inst getMaster] getName]]} {
        set shadowed [[$inst findITerm Q] getNet]
        break
    }
}
if {$shadowed eq ""} {
    error "metal trial: no register on [$leaf getName]"
}

# EDITS
# The flip-flop's clock and data come off the tie, a nand2 takes its output and the shadowed bit,
# and an inverter follows the nand2. No output of the change drives an existing net.
set nand [$block findInst ${group}_nand2_1_0]
set inverter [$block findInst ${group}_inv_2_0]
if {$nand eq "NULL" || $inverter eq "NULL"} {
    error "metal trial: $group has no nand2_1_0 or inv_2_0"
}
# The spares and their tie nets are kept from repair, which also bars these edits, so the cells and
# nets of the change are released first.
foreach inst [list $flop $nand $inverter] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}
global_route -start_incremental
set touched [dict create]
set flop_output [odb::dbNet_create $block ${group}_trial_q]
set nand_output [odb::dbNet_create $block ${group}_trial_nand]
rewire [$flop findITerm CLK] $leaf_net
rewire [$flop findITerm D] $shadowed
[$flop findITerm Q] connect $flop_output
rewire [$nand findITerm A] $flop_output
rewire [$nand findITerm B] $shadowed
[$nand findITerm Y] connect $nand_output
rewire [$inverter findITerm A] $nand_output
puts "metal trial: [$shadowed getName] shadowed, [dict size $touched] nets touched"

# ROUTE
# Only the touched nets lose their wires. No cell is placed, moved or resized, and the fill stays.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/metal_trial_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $out_dir/metal_trial_antennas.rpt

write_db $out_dir/7_eco.odb
write_def $out_dir/7_eco.def
