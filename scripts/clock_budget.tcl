source flow/setup.tcl
set stage $::env(BUDGET_STAGE)
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
unset_timing_derate
if {[regexp {^[567]_} $stage]} {
    extract_corner slow
} else {
    estimate_tree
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
    # The sink takes the rising edge, and the input of each inverter or inverting mux above it the other one.
    set edge rise
    set edges {}
    foreach step $steps {
        if {[llength $edges] && [regexp {inv|mux2i} [[[[lindex $step 0] getInst] getMaster] getName]]} {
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
# SINK CLASSES
# The latest sink of each class in scripts/clock_budget_classes.tsv, traced the same way. A class
# is either the registers that one clock gate clocks directly (through buffers and inverters
# alone, so that a nested gate's registers are not its parent's), or the sinks whose pin name
# matches a pattern. A class that matches no sink stops the report.
proc tree_cell {inst} {
    regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]
}

proc gate_sinks {gate_pattern} {
    global block
    set sinks {}
    foreach inst [$block getInsts] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
        if {![string match $gate_pattern [string map {\\ {}} [$inst getName]]]} continue
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[tree_cell $load]} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                } elseif {![string match *sdlclkp* [[$load getMaster] getName]]} {
                    lappend sinks [get_pins [$iterm getName /]]
                }
            }
        }
    }
    return $sinks
}

if {[info exists ::env(BUDGET_CLASSES)]} {
    set classes [open $::env(BUDGET_CLASSES)]
    puts $report "\nclk_core latest sink of each class at the slow corner without derates"
    while {[gets $classes line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength [set fields [split $line \t]]] != 3} {
            error "clock budget: unparsed class line: $line"
        }
        lassign $fields label kind pattern
        switch -- $kind {
            gate { set sinks [gate_sinks $pattern] }
            pin { set sinks [get_pins -quiet $pattern] }
            default { error "clock budget: unknown class kind $kind in: $line" }
        }
        set latest {}
        set count 0
        foreach pin $sinks {
            set late [get_property $pin arrival_max_rise]
            if {$late eq ""} continue
            incr count
            if {$latest eq "" || $late > [lindex $latest 0]} {
                set latest [list $late $pin]
            }
        }
        if {$latest eq ""} {
            error "clock budget: class $label matches no timed sink"
        }
        lassign $latest value pin
        puts $report [format "class %s (%d sinks): %.3f ns, %s" $label $count $value [get_full_name $pin]]
        trace [sta::sta_to_db_pin $pin] max
    }
    close $classes
}
close $report
