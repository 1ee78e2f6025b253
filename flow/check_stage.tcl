source [file join [file dirname [info script]] setup.tcl]
set stage $::env(CHECK_STAGE)
load_stage $stage

# LEGAL PLACEMENT
# Macros count too: one outside the die, off the grid or over another fails here.
check_placement -verbose -report_file_name $out_dir/${stage}_placement_faults.rpt

# SUPPLIES
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $out_dir/${stage}_${net_name}_grid_faults.rpt
}

# CONSTRAINTS
# An endpoint that no constraint times, or a path without a clock, stops the check.
set report $out_dir/${stage}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set faults [string trim [read [set channel [open $report]]]]
close $channel
if {$faults ne ""} {
    puts $faults
    error "check_stage: $stage has unconstrained endpoints or unclocked registers"
}
puts "check_stage: $stage passed placement, supply and constraint checks"
