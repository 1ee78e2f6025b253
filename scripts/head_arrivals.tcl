source flow/setup.tcl
set stage $::env(HEADS_STAGE)
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
unset_timing_derate
if {[regexp {^[567]_} $stage]} {
    extract_corner slow
} else {
    estimate_tree
}

# HEADS
# Every clock gate, every free head buffer and every row tap, at the input that the balance delays.
set heads {}
foreach pin [get_pins -quiet */CLK] {
    if {[string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend heads $pin
    }
}
foreach cell [get_cells -quiet {clk_core_free*_head clk_core_row*_tap}] {
    lappend heads [get_pins [get_full_name $cell]/A]
}
if {![llength $heads]} {
    error "head arrivals: no heads in $stage"
}
set out [open $::env(HEADS_REPORT) w]
foreach pin $heads {
    # An inverting row tap passes the falling edge at its input to the rising edge at its sinks.
    set edge rise
    if {[string match *clkinv* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set edge fall
    }
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq ""} {
        error "head arrivals: [get_full_name $pin] has no arrival"
    }
    puts $out [format "%s\t%.3f" [get_full_name $pin] $arrival]
}
close $out
