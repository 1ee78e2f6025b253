source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(PNR_DIR)
set wire_rc [file join [file dirname [info script]] wire_rc.tcl]
set wire_corner slow                      ;# wire values of a session without repair corners
source [file join [file dirname [info script]] extract.tcl]

# LIBRARIES
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef

# The SRAM abstracts are run-time copies whose input pins carry a gate area for antenna repair.
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# The SRAM views are run-time copies without the 0.04 ns pin limit, so that repair can finish.
# They are typical only, so every corner reads the same ones.
if {[info exists use_repair_corners]} {
    define_corners {*}$repair_corners
    foreach corner $repair_corners {
        read_liberty -corner $corner [dict get $corner_libs $corner]
        foreach lib $::env(SRAM_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $slow_lib
    foreach lib $::env(SRAM_LIBS) {
        read_liberty $lib
    }
}

# STAGE HANDOVER
proc load_stage {name} {
    global out_dir
    read_db $out_dir/$name.odb
    read_stage_constraints
}

proc read_stage_constraints {} {
    global wire_rc
    read_sdc $::env(FUNC_SDC)
    source $wire_rc
}

# Setup repair takes out buffers, and now and then the buffer of an input port. Every input
# that meets logic directly, clock pins aside, gets a buffer back.
proc restore_port_buffers {} {
    global clock_ports port_buffer
    set block [ord::get_db_block]
    set restored 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports} continue
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set clean [string map {[ _ ] {}} $name]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -buffer_name ${clean}_input_again \
            -net_name ${clean}_buffered_again
        incr restored
    }
    puts "port buffers restored: $restored"
}

# The placement estimate prices the tree's own nets like any clock net. Routed on met3 and met4
# under the double-width rule, a tap driver's net came to 1.46 times its estimated capacitance and
# 4.45 times its wire delay at ss, and the heads ended up to 0.32 ns later than the balance had
# counted on (runs e941338-k1 and m2). So the estimate of each of these nets is scaled, as the
# reduced model that the timer then uses. The factors are fitted to the stage delays of a routed
# layout (m3) and not to the capacitance, because the reduced model keeps the estimate's
# resistance, which is higher than that of the wide routed wire: scaled by the capacitance ratio,
# every stage came 0.02 to 0.05 ns late. The same factors serve every corner.
proc estimate_tree {} {
    global tree_estimate_factors
    estimate_parasitics -placement
    set drivers {}
    foreach {patterns factors} $tree_estimate_factors {
        foreach cell [get_cells -quiet $patterns] {
            lappend drivers [list [get_pins -of_objects $cell -filter "direction == output"] {*}$factors]
        }
    }
    if {![llength $drivers]} {
        return
    }
    set models {}
    foreach entry $drivers {
        lassign $entry pin cap_factor delay_factor
        get_property $pin arrival_max_rise
        set pi [sta::find_pi_elmore $pin rise max]
        if {![llength $pi]} {
            error "estimate_tree: no estimate for [get_full_name $pin]"
        }
        lassign $pi near resistance far
        set loads {}
        foreach load [sta::net_load_pins [get_nets -of_objects $pin]] {
            lappend loads [get_full_name $load] [sta::find_elmore $pin $load rise max]
        }
        lappend models [list [get_full_name $pin] [expr {$near * 1e12 * $cap_factor}] [expr {$resistance / 1e3}] \
            [expr {$far * 1e12 * $cap_factor}] $loads $delay_factor]
    }
    foreach model $models {
        lassign $model pin near resistance far loads delay_factor
        sta::set_pi_model -max $pin $near $resistance $far
        foreach {load elmore} $loads {
            sta::set_elmore -max $pin $load [expr {$elmore * 1e9 * $delay_factor}]
        }
    }
}

proc save_stage {name {def 0}} {
    global out_dir
    write_db $out_dir/$name.odb
    if {$def} {
        write_def $out_dir/$name.def
    }
}

# One line per endpoint, worst first: slack, start point and end point of the worst setup paths.
proc report_worst_paths {file count} {
    set out [open $file w]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        puts $out [format "%8.3f  %s  ->  %s" [get_property $path_end slack] $start $end]
    }
    close $out
}
