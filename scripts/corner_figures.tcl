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
    estimate_tree
}

# TIMING
# One corner a session, as sign-off times it, with the SDC's derates. Slacks are in ns.
proc worst_slack {kind} {
    set path_end [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
    get_property $path_end slack
}

set setup_total 0.0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set setup_total [expr {$setup_total + [get_property $path_end slack]}]
}
set timing_line [format "%-10s setup_wns_ns %.3f  setup_tns_ns %.3f  hold_worst_ns %.3f" $corner \
    [expr {min(0.0, [worst_slack max])}] $setup_total [worst_slack min]]

# The SRAM read data leaves on the falling edge and is registered on the next rising one.
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
set read_end [lindex [find_timing_paths -from $srams -path_delay max -group_path_count 1 -sort_by_slack] 0]
set read_slack [get_property $read_end slack]

# Rising arrival at every register, latch and macro clock pin of a clock: the SRAMs run on clk_core,
# so their clock pins count as sinks too.
proc clock_sinks {clock} {
    set sinks [all_registers -clock $clock -rise_clock $clock -clock_pins]
    if {$clock eq "clk_core"} {
        set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
        set sinks [concat $sinks [get_pins -of_objects $srams -filter "name =~ clk*"]]
    }
    return $sinks
}

proc arrivals {clock} {
    set late {}
    set early {}
    set names {}
    foreach pin [clock_sinks $clock] {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {$max eq "" || $min eq ""} continue
        lappend late $max
        lappend early $min
        lappend names [list $max [get_full_name $pin]]
    }
    list $late $early $names
}

# DERATED FIGURES
# For information: the latest late and earliest early arrival with the derates, and the timer's
# worst skew between related registers with common-path credit and uncertainty, at setup and hold.
set derated {}
foreach clock {clk_core clk_smp pclk} {
    lassign [arrivals $clock] late early names
    if {![llength $late]} continue
    set latest [tcl::mathfunc::max {*}$late]
    set earliest [tcl::mathfunc::min {*}$early]
    set line [format "%-10s %-8s derated late %.3f early %.3f difference %.3f" $corner $clock $latest $earliest \
        [expr {$latest - $earliest}]]
    foreach check {setup hold} {
        set skew_file $::env(FIGURES_REPORT).skew
        report_clock_skew -clock $clock -$check -digits 3 > $skew_file
        set handle [open $skew_file]
        set text [read $handle]
        close $handle
        file delete $skew_file
        if {![regexp "(-?\\d+\\.\\d+) $check skew" $text -> value]} {
            error "corner_figures: no $check skew of $clock in the timer's report"
        }
        append line [format " timer_%s_skew %.3f" $check $value]
    }
    lappend derated $line
}

# INSERTION AND SKEW
# The clock figures of the specification: propagated arrivals without the derates, which sign-off
# applies path by path with common-path credit. Insertion is the latest arrival, skew the latest
# minus the earliest, and spread the same over the late arrivals alone.
unset_timing_derate
puts $report [format "%-10s %-8s %7s %9s %9s %9s %9s %9s" corner clock sinks early_ns mean_ns late_ns skew_ns spread_ns]
foreach clock {clk_core clk_smp pclk} {
    lassign [arrivals $clock] late early names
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

# SRAM HIGH TIME
# Stages shift the falling edge differently from the rising one, and the SRAM read has the high
# time at its clock pin for its half cycle.
set high_time {}
foreach pin [get_pins -of_objects $srams -filter "name =~ clk*"] {
    set high [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
    if {$high_time eq "" || $high < [lindex $high_time 0]} {
        set high_time [list $high [get_full_name $pin]]
    }
}
puts $report [format "%-10s sram_read high_time_ns %.3f at %s read_setup_slack_ns %.3f" $corner {*}$high_time $read_slack]
foreach line $derated {
    puts $report $line
}
puts $report $timing_line
close $report
