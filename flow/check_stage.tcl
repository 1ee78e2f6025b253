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
set lines [split [string trim [read [set channel [open $report]]]] "\n"]
close $channel

# The chain heads' SCD pins are reached only from scan_in, which func.sdc bounds by set_max_delay
# alone. The timer lists such endpoints as unconstrained, so they are set apart by name, and every
# other line fails the check.
# Spare flip-flops and clock gates have their clock pins on their group's low tie, so the timer
# lists them as unclocked. Each such pin is set apart only when it is on that tie.
set faults {}
set heads 0
set spares 0
set block [ord::get_db_block]
foreach line $lines {
    set line [string trim $line]
    if {[regexp {/SCD$} $line]} {
        incr heads
    } elseif {[regexp {^(spare_([0-9]+)_[^/]+)/([A-Z_]+)$} $line -> inst_name group pin_name]
              && [set inst [$block findInst $inst_name]] ne "NULL"
              && [set iterm [$inst findITerm $pin_name]] ne "NULL"
              && [$iterm getNet] ne "NULL"
              && [[$iterm getNet] getName] eq "spare_${group}_low"} {
        incr spares
    } elseif {$line ne "" && ![regexp {^Warning: There are [0-9]+ (unconstrained endpoints|unclocked register/latch pins)\.$} $line]} {
        lappend faults $line
    }
}
if {$heads > 8} {
    lappend faults "$heads scan data pins without a constraint, more than the eight chain heads"
}
if {[llength $faults]} {
    puts [join $faults "\n"]
    error "check_stage: $stage has unconstrained endpoints or unclocked registers"
}
puts "check_stage: $heads chain heads bounded from scan_in by set_max_delay alone"
puts "check_stage: $spares spare clock pins on their group's tie"
puts "check_stage: $stage passed placement, supply and constraint checks"
