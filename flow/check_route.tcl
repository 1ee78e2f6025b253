source [file join [file dirname [info script]] setup.tcl]
set stage $::env(CHECK_STAGE)
load_stage $stage
set faults {}

# PLACEMENT AND SUPPLIES
check_placement -verbose -report_file_name $out_dir/${stage}_placement_faults.rpt
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $out_dir/${stage}_${net_name}_grid_faults.rpt
}

# WIRING
# Opens by metal alone, antennas, and the router's own rule check.
set opens [check_wiring]
if {$opens > 0} {
    lappend faults "$opens wiring faults"
}
set antennas [check_antennas -report_file $out_dir/${stage}_antennas.rpt]
if {$antennas > 0} {
    lappend faults "$antennas antenna violations"
}
drt::check_drc -output_file $out_dir/${stage}_router_drc.rpt
set channel [open $out_dir/${stage}_router_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers > 0} {
    lappend faults "$markers router rule violations"
}

if {[llength $faults]} {
    error "check_route: $stage: [join $faults {; }]"
}
puts "check_route: $stage passed placement, supply, wiring, antenna and rule checks"
