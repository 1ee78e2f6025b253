source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(PNR_DIR)
set stage $::env(CHECK_STAGE)
set mode $::env(SLACK_MODE)
set corners $::env(SLACK_CORNERS)

# LIBRARIES AND LAYOUT
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach lib $::env(SRAM_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $out_dir/$stage.odb

# PARASITICS
# Each corner is extracted with its own rules, and extract.tcl reads every file for its own corner
# where the session has several.
set use_repair_corners 1
source [file join [file dirname [info script]] extract.tcl]
set extract_dir $::env(SLACK_DIR)
file mkdir $extract_dir
extract_corners $corners

# CONSTRAINTS
# The SDC is read after the parasitics, so that its port budgets count from the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK
set report [open $::env(SLACK_REPORT).new w]
puts $report "# $stage in mode $mode with $::env(SLACK_SDC), slack in ns"
foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
        set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
        if {$path_end eq ""} {
            error "route_slack: no $kind path in mode $mode at $corner"
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        puts $report [join [list $mode $corner $kind [format %.4f $slack] $start $end] \t]
        puts [format "route_slack: %s %s %s %.3f ns, %s to %s" $mode $corner $kind $slack $start $end]
    }
}
close $report
file rename -force $::env(SLACK_REPORT).new $::env(SLACK_REPORT)
