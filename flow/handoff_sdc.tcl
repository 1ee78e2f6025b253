source [file join [file dirname [info script]] settings.tcl]
set mode $::env(HANDOFF_MODE)
set stage $::env(HANDOFF_STAGE)

# LIBRARIES AND LAYOUT
# All three corners, so that each reference pin is the one nearest the mean arrival at every corner.
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
set corners {ss slow tt typical ff fast}
define_corners {*}[dict keys $corners]
dict for {corner kit_corner} $corners {
    read_liberty -corner $corner [dict get $corner_libs $kit_corner]
    foreach lib $::env(SRAM_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_ODB)
foreach corner [dict keys $corners] {
    read_spef -corner $corner [format $::env(HANDOFF_SPEF) $corner]
}
set ::clock_tree_built 1

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# One entry a command, its continued lines joined
proc constraint_lines {path} {
    set commands {}
    set pending ""
    foreach line [split [string trimright [read_text $path] \n] \n] {
        if {[string match "#*" $line]} continue
        if {[string index $line end] eq "\\"} {
            append pending [string range $line 0 end-1]
            continue
        }
        lappend commands [regsub -all {\s+} "$pending$line" " "]
        set pending ""
    }
    return $commands
}

# A hand-off SDC must not lean on the project: no sourced file, no helper of the sign-off
# procedures and no path of the build machine.
proc project_leftovers {text} {
    set found {}
    foreach word {at_mean_arrival mean_clock_arrival clock_tree_built /opt/ /work/ /var/ /home/ /tmp/} {
        if {[string first $word $text] >= 0} {
            lappend found $word
        }
    }
    if {[regexp -line {^\s*source\s} $text]} {
        lappend found source
    }
    return $found
}

# CHECK
# The hand-off file is read alone, and what the timer holds must equal what it held after reading
# the project's constraints. Comments are left out of the comparison.
if {$::env(HANDOFF_ROLE) eq "check"} {
    set name [file tail $::env(HANDOFF_SDC)]
    set faults {}
    foreach word [project_leftovers [read_text $::env(HANDOFF_SDC)]] {
        lappend faults "the hand-off SDC of $mode holds $word"
    }
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $::env(HANDOFF_AS_READ)

    set expected [constraint_lines $::env(HANDOFF_SOURCE_AS_READ)]
    set found [constraint_lines $::env(HANDOFF_AS_READ)]
    if {[lsearch -glob $expected "create_clock *"] < 0} {
        error "handoff: $::env(HANDOFF_SOURCE_AS_READ) has no clock"
    }
    set differences {}
    if {$expected ne $found} {
        lappend faults "the hand-off SDC of $mode as read differs from $::env(HANDOFF_SOURCE_SDC)"
        foreach line $expected {
            dict incr count $line
        }
        foreach line $found {
            dict incr count $line -1
        }
        dict for {line surplus} $count {
            if {$surplus > 0} {
                lappend differences "only in the source: $line"
            } elseif {$surplus < 0} {
                lappend differences "only in the hand-off: $line"
            }
        }
    }

    set report [open $::env(HANDOFF_REPORT) w]
    puts $report "[llength $found] commands as read from $name, [llength $expected] from $::env(HANDOFF_SOURCE_SDC)"
    foreach fault $faults {
        puts $report "FAIL $fault"
    }
    foreach line [lrange $differences 0 9] {
        puts $report "  $line"
    }
    puts $report "handoff-check: $name [expr {[llength $faults] ? "FAIL" : "PASS"}]"
    close $report
    exit
}

# REFERENCE PINS
read_sdc $::env(HANDOFF_SOURCE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_AS_READ)

set source_text [read_text $::env(HANDOFF_SOURCE_SDC)]
set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $source_text] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "handoff: $clock has no reference pin, so its clock tree is not built"
    }
    dict set references $call "\[list -clock $clock -reference_pin \[get_pins {[get_full_name [lindex $words $at+1]]}\]\]"
}

# HAND-OFF SDC
# The source with its reference pins written out and without the line that sourced the helper.
# Comments, and with them the reason of every exception, stay as they are.
set lines {}
foreach line [split [string trimright $source_text \n] \n] {
    if {[regexp {^\s*source\s} $line]} continue
    if {$line eq "" && [lindex $lines end] eq ""} continue
    lappend lines [string map $references $line]
}
set text [join $lines \n]
set leftovers [project_leftovers $text]
if {[llength $leftovers]} {
    error "handoff: the hand-off SDC of $mode still holds [join $leftovers {, }]"
}

set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# Generated by make handoff (flow/handoff_sdc.tcl) from $::env(HANDOFF_SOURCE_SDC) and $stage of the layout."
puts $channel "# Port budgets count from the reference pins, the registers nearest the mean clock arrival at ss, tt and ff."
puts $channel $text
close $channel
