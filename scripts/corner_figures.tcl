source flow/setup.tcl
set stage $::env(FIGURES_STAGE)
set corner $::env(FIGURES_CORNER)
set report [open $::env(FIGURES_REPORT) w]

# CORNER LIBRARY AND WIRES
# setup.tcl reads the slow view. For another corner its cells are read again over it, and the
# stage takes that corner's wire values.
if {$corner ne "slow"} {
    read_liberty [dict get $corner_libs $corner]
}
set wire_corner $corner
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]

# PARASITICS
if {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} elseif {[regexp {^[567]_} $stage]} {
    extract_corner $corner
} else {
    estimate_parasitics -placement
}

# INSERTION AND SKEW
# Latest rising arrival at every register and macro clock pin, with the SDC's derates, and the
# earliest one. Skew is their difference over the whole clock, and spread that of the late
# arrivals alone, without the derates between them.
puts $report [format "%-10s %-8s %7s %9s %9s %9s %9s %9s" corner clock sinks early_ns mean_ns late_ns skew_ns spread_ns]
foreach clock {clk_core clk_smp pclk} {
    set late {}
    set early {}
    set names {}
    set sinks [all_registers -clock $clock -rise_clock $clock -clock_pins]
    if {$clock eq "clk_core"} {
        # The SRAMs run on clk_core; their clock pins count as sinks too.
        set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
        set sinks [concat $sinks [get_pins -of_objects $srams -filter "name =~ clk*"]]
    }
    foreach pin $sinks {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {$max eq "" || $min eq ""} continue
        lappend late $max
        lappend early $min
        lappend names [list $max [get_full_name $pin]]
    }
    if {![llength $late]} continue
    set latest [tcl::mathfunc::max {*}$late]
    set earliest [tcl::mathfunc::min {*}$early]
    set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$late]}]
    puts $report [format "%-10s %-8s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $corner $clock [llength $late] \
        $earliest $mean $latest [expr {$latest - $earliest}] $spread]
    foreach entry [lrange [lsort -real -decreasing -index 0 $names] 0 4] {
        puts $report [format "    latest %7.3f  %s" {*}$entry]
    }
}

# TIMING
# One corner a session, as sign-off times it. Slacks are in ns.
proc worst_slack {kind} {
    set path_end [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
    get_property $path_end slack
}

set setup_total 0.0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set setup_total [expr {$setup_total + [get_property $path_end slack]}]
}
puts $report [format "%-10s setup_wns_ns %.3f  setup_tns_ns %.3f  hold_worst_ns %.3f" $corner \
    [expr {min(0.0, [worst_slack max])}] $setup_total [worst_slack min]]
close $report
