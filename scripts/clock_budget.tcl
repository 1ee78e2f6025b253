source flow/setup.tcl
set stage $::env(BUDGET_STAGE)
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
unset_timing_derate
if {[regexp {^[567]_} $stage]} {
    extract_corner slow
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(BUDGET_REPORT) w]

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc place_of {iterm} {
    global dbu
    set box [[$iterm getInst] getBBox]
    format "%6.0f %6.0f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
}

proc arrival {iterm kind edge} {
    set value [get_property [get_pins [$iterm getName /]] arrival_${kind}_$edge]
    expr {$value eq "" ? 0.0 : $value}
}

# Stage by stage from the clock pin to one sink: each cell's input and output arrival, the wire
# that its output drives (half perimeter of the net) and the number of loads on it.
proc trace {sink kind} {
    global report block
    set steps {}
    set iterm $sink
    while {1} {
        set net [$iterm getNet]
        set driver [driver_iterm $net]
        set box [$net getTermBBox]
        set reach [expr {([$box dx] + [$box dy]) / 1000.0}]
        set loads [expr {[llength [$net getITerms]] - 1}]
        lappend steps [list $iterm $net $reach $loads]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input NULL
        foreach name {A A0 CLK} {
            set candidate [$inst findITerm $name]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq "NULL"} break
        set iterm $input
    }
    # The sink takes the rising edge, and the input of each inverter above it the other one.
    set edge rise
    set edges {}
    foreach step $steps {
        if {[llength $edges] && [string match *inv* [[[[lindex $step 0] getInst] getMaster] getName]]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        lappend edges $edge
    }
    foreach step [lreverse $steps] edge [lreverse $edges] {
        lassign $step iterm net reach loads
        puts $report [format "  %7.3f %-4s  %-28s %-44s at %s  net %5.0f um  %4d loads" [arrival $iterm $kind $edge] $edge \
            [[[$iterm getInst] getMaster] getName] [$iterm getName /] [place_of $iterm] $reach $loads]
    }
}

foreach clock {clk_core clk_smp} {
    set sinks [all_registers -clock $clock -rise_clock $clock -clock_pins]
    if {$clock eq "clk_core"} {
        set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
        set sinks [concat $sinks [get_pins -of_objects $srams -filter "name =~ clk*"]]
    }
    set latest {}
    set earliest {}
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq ""} continue
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late $pin]
        }
        if {$earliest eq "" || $early < [lindex $earliest 0]} {
            set earliest [list $early $pin]
        }
    }
    foreach {label entry kind} [list latest $latest max earliest $earliest min] {
        lassign $entry value pin
        puts $report [format "%s %s sink at the slow corner without derates: %.3f ns, %s" $clock $label $value [get_full_name $pin]]
        trace [sta::sta_to_db_pin $pin] $kind
    }
}
close $report
