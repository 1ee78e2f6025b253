source [file join [file dirname [info script]] settings.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set kit_corner [dict get {ss slow tt typical ff fast} $corner]

# LIBRARIES AND LAYOUT
# One corner a session. With several loaded, a view written from it takes the slow corner's delays.
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_liberty [dict get $corner_libs $kit_corner]
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "# $mode $corner [file tail [dict get $corner_libs $kit_corner]]"
proc worst_slack {side} {
    get_property [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0] slack
}
puts $figures [format "worst\t%.4f\t%.4f" [worst_slack max] [worst_slack min]]

# CLOCK INSERTION
# Rising arrival at every register and macro clock pin: earliest early, mean of the midpoints, latest late.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late {}
    foreach pin [concat [all_registers -clock $name -clock_pins] \
            [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] -filter "name =~ clk*"]] {
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        if {$min eq "" || $max eq "" || $name ni [lmap one [get_property $pin clocks] { get_name $one }]} continue
        lappend early $min
        lappend late $max
    }
    if {![llength $late]} {
        puts $figures "clock\t$name\t0\t-\t-\t-"
        continue
    }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
    puts $figures [format "clock\t%s\t%d\t%.4f\t%.4f\t%.4f" $name [llength $late] \
        [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}

# REFERENCE PINS
# The register nearest the mean arrival, from which the port budgets count, and its own arrivals.
foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} continue
    set pin [lindex $words $at+1]
    puts $figures [format "reference\t%s\t%s\t%.4f\t%.4f" [get_name $clock] [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# PORT GROUPS
# Each port joins the first budget of its mode and direction whose pattern it matches.
set budgets {}
set channel [open $::env(HANDOFF_BUDGETS)]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind budget_mode direction pattern
    if {$kind eq "port" && $budget_mode eq $mode} {
        lappend budgets [list $direction $pattern]
    }
}
close $channel

set groups {}
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        foreach budget $budgets {
            lassign $budget budget_direction pattern
            if {$budget_direction eq $direction && [string match $pattern $name]} {
                dict lappend groups "$direction $pattern" $port
                break
            }
        }
    }
}

proc worst_path {side direction ports} {
    set through [expr {$direction eq "in" ? "-from" : "-to"}]
    set path_ends [find_timing_paths $through $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    return [lindex $path_ends 0]
}

dict for {key ports} $groups {
    lassign $key direction pattern
    set row [list port $direction $pattern [llength $ports]]
    foreach side {max min} {
        set path_end [worst_path $side $direction $ports]
        if {$path_end eq ""} {
            lappend row - - -
            continue
        }
        set port [get_property $path_end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
        set clock [get_property $path_end [expr {$direction eq "in" ? "endpoint_clock" : "startpoint_clock"}]]
        lappend row [get_full_name $port] [get_name $clock] [format %.4f [get_property $path_end slack]]
    }
    puts $figures [join $row \t]
}

# MACRO PATHS
# Ports whose paths pass through an SRAM rest on its typical-only view at every corner. The search
# must find the SRAMs' own paths, or it would count none for the ports either.
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]]
if {![llength [find_timing_paths -to $sram_pins -path_delay max -group_path_count 10]]} {
    error "handoff: no timed path ends at an SRAM pin"
}
set macro_paths [llength [find_timing_paths -from [all_inputs] -to $sram_pins -path_delay max -group_path_count 1000]]
incr macro_paths [llength [find_timing_paths -from $sram_pins -to [all_outputs] -path_delay max -group_path_count 1000]]
puts $figures "macro_paths\t$macro_paths"

# POWER
# The bench's workload activity, one density (transitions per second) and duty a pin, on pin names
# with dots for slashes and no escapes.
if {[info exists ::env(HANDOFF_ACTIVITY)] && $::env(HANDOFF_ACTIVITY) ne ""} {
    set channel [open $::env(HANDOFF_ACTIVITY)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            set activity([string map {\\ {}} $name]) [list $density $duty]
        }
    }
    close $channel
    if {![array size activity]} {
        error "handoff: $::env(HANDOFF_ACTIVITY) holds no activity"
    }
    set annotated 0
    foreach pin [get_pins -hierarchical *] {
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($key)]} {
            lassign $activity($key) density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
            incr annotated
        }
    }
    foreach port [all_inputs -no_clocks] {
        set key [get_full_name $port]
        if {[info exists activity($key)]} {
            lassign $activity($key) density duty
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
            incr annotated
        }
    }
    set report [with_output_to_variable text { report_power -digits 6 }]
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            error "handoff: report_power has no $group row"
        }
        puts $figures [format "power\t%s\t%s\t%s\t%s\t%s" $group $internal $switching $leakage $total]
    }
    puts $figures "annotated\t$annotated\t[array size activity]"
}

# TIMING MODEL
# Figures that pass through an SRAM are estimates away from tt, so the header says whether any
# port's path does.
if {[info exists ::env(HANDOFF_MODEL)] && $::env(HANDOFF_MODEL) ne ""} {
    set model $::env(HANDOFF_MODEL)
    write_timing_model -library_name hwange_txa_${mode}_$corner $model.raw
    set channel [open $model.raw]
    set body [read $channel]
    close $channel
    regsub {^/\*[^\n]*\*/\n} $body {} body
    set macro_note [expr {$macro_paths ? \
        "$macro_paths port paths pass through an SRAM, whose view is typical only,\n   so their arcs at ss and ff are estimates." : \
        "No port path passes through an SRAM, whose view is typical only, so no arc rests\n   on it. Inside the block, paths through an SRAM are estimates at ss and ff."}]
    set channel [open $model w]
    puts $channel "/* Generated by make handoff (flow/handoff_timing.tcl) from $::env(HANDOFF_STAGE) of the layout."
    puts $channel "   Mode $mode at [file rootname [file tail [dict get $corner_libs $kit_corner]]], with the parasitics of the kit's"
    puts $channel "   [dict get {ss max tt nom ff min} $corner] rules and the mode's constraints without set_driving_cell."
    puts $channel "   $macro_note"
    puts $channel "   Exceptions given with -through or -to are not in the model, and delays are not derated:"
    puts $channel "   the integration notes list what the top must add. */"
    puts -nonewline $channel $body
    close $channel
    file delete $model.raw
}
close $figures
