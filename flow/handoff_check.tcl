source [file join [file dirname [info script]] settings.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set kit_corner [dict get {ss slow tt typical ff fast} $corner]
set model_name [file rootname [file tail $::env(HANDOFF_LIB)]]
set failures {}
set report [open $::env(HANDOFF_REPORT) w]

# A fault that both drives find, such as a missing arc, is reported once.
proc fail {message} {
    global failures report
    if {$message in $failures} return
    lappend failures $message
    puts $report "FAIL $message"
    puts "handoff-check: FAIL $message"
}

# VIEWS
# The kit's technology, cells and corner library, and the block's abstract and timing model.
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(HANDOFF_LEF)
read_liberty [dict get $corner_libs $kit_corner]
read_liberty $::env(HANDOFF_LIB)

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    error "handoff-check: $::env(HANDOFF_LEF) has no macro $design_top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# OUTLINE
set planned_width [expr {round(($core_width + 2 * $core_margin) * $dbu)}]
set planned_height [expr {round(($frozen_core_height + 2 * $core_margin) * $dbu)}]
if {$width != $planned_width || $height != $planned_height} {
    fail [format "%s is %.2f x %.2f um, and the frozen outline %.2f x %.2f um" $design_top \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
        [expr {double($planned_width) / $dbu}] [expr {double($planned_height) / $dbu}]]
}

# PINS
# Each signal pin must touch the edge that the plan gives its port, on that edge's layer.
proc edges_of {box} {
    global width height
    set edges {}
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == $width} { lappend edges east }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box yMax] == $height} { lappend edges north }
    return $edges
}

proc planned_edge {name} {
    global south_pins north_pins west_pins east_pins core_clock_pin
    if {$name eq $core_clock_pin} { return west }
    foreach {edge patterns} [list south $south_pins north $north_pins west $west_pins east $east_pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $edge }
        }
    }
    return ""
}

set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
    south $pin_layer_vertical north $pin_layer_vertical]
set signal_pins 0
set supply_ends {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $boxes]} {
        fail "pin $name has no shape"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            set edges [edges_of $box]
            if {$layer ne "met5" || [llength $edges] != 1 || [lindex $edges 0] ni {west east}} {
                fail "supply pin $name has a shape on $layer at [list $edges], off the met5 strap ends"
                continue
            }
            dict set supply_ends $name [lindex $edges 0] [$box yMin] 1
        }
        continue
    }
    incr signal_pins
    set planned [planned_edge $name]
    if {$planned eq ""} {
        fail "pin $name has no planned edge"
        continue
    }
    set found {}
    foreach box $boxes {
        lappend found {*}[edges_of $box]
        set layer [[$box getTechLayer] getName]
        if {$layer ne [dict get $edge_layers $planned]} {
            fail "pin $name lies on $layer, planned [dict get $edge_layers $planned]"
        }
    }
    if {$planned ni $found} {
        fail "pin $name lies on the [expr {[llength $found] ? [join [lsort -unique $found] { and }] : {inside of the}}] edge, planned $planned"
    }
}
puts $report "$signal_pins signal pins checked against their planned edges and layers"

# SUPPLY PINS AND OBSTRUCTIONS
# Every met5 strap of the obstruction must end in pins of one supply net at both edges, and met1
# to met4 must be obstructed over the whole block.
set straps {}
set covered {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer eq "met5"} {
        lappend straps [$obstruction yMin]
    } elseif {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 && [$obstruction xMax] >= $width && [$obstruction yMax] >= $height} {
        lappend covered $layer
    }
}
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $covered} {
        fail "$layer is not obstructed over the whole block"
    }
}
foreach net {VDD VSS} {
    if {![dict exists $supply_ends $net]} {
        fail "supply $net has no pin"
        continue
    }
    foreach edge {west east} {
        set count [expr {[dict exists $supply_ends $net $edge] ? [dict size [dict get $supply_ends $net $edge]] : 0}]
        puts $report "$net has $count met5 pins on the $edge edge"
    }
}
set joined 0
foreach y $straps {
    set nets 0
    foreach net {VDD VSS} {
        if {[dict exists $supply_ends $net west $y] && [dict exists $supply_ends $net east $y]} {
            incr nets
        }
    }
    if {$nets != 1} {
        fail [format "the met5 strap at y = %.2f um has no supply pin at both ends" [expr {double($y) / $dbu}]]
    } else {
        incr joined
    }
}
puts $report "$joined of [llength $straps] met5 straps end in supply pins at both edges"

# EMPTY TOP
# One instance of the block, placed, with each of its signal pins on a top port of the same name.
set margin [expr {round(50 * $dbu)}]
set def_file $::env(HANDOFF_TOP_DEF)
set channel [open $def_file w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN handoff_top ;\nUNITS DISTANCE MICRONS $dbu ;"
puts $channel "DIEAREA ( 0 0 ) ( [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] ) ;"
puts $channel "COMPONENTS 1 ;\n    - u_block $design_top + PLACED ( $margin $margin ) N ;\nEND COMPONENTS"
set signals {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signals [$mterm getName]
    }
}
puts $channel "PINS [llength $signals] ;"
foreach name $signals {
    puts $channel "    - $name + NET $name + DIRECTION [[$master findMTerm $name] getIoType] + USE SIGNAL ;"
}
puts $channel "END PINS\nNETS [llength $signals] ;"
foreach name $signals {
    puts $channel "    - $name ( PIN $name ) ( u_block $name ) + USE SIGNAL ;"
}
puts $channel "END NETS\nEND DESIGN"
close $channel
read_def $def_file

# CLOCKS AND BUDGETS OF THE SPECIFICATION
set clocks {}
set budgets {}
set load ""
set channel [open $::env(HANDOFF_BUDGETS)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 1] ne $mode} continue
    switch [lindex $fields 0] {
        clock {
            lassign $fields kind budget_mode name period hold_uncertainty setup_uncertainty
            create_clock -name $name -period $period [get_ports $name]
            set_clock_uncertainty -setup $setup_uncertainty [get_clocks $name]
            set_clock_uncertainty -hold $hold_uncertainty [get_clocks $name]
            lappend clocks $name
        }
        port {
            lappend budgets [lrange $fields 2 end]
        }
        load {
            set load [expr {[lindex $fields 2] / 1000.0}]
        }
    }
}
close $channel
if {![llength $clocks] || ![llength $budgets] || $load eq ""} {
    error "handoff-check: $::env(HANDOFF_BUDGETS) has no clock, budget or load for $mode"
}
set_propagated_clock [all_clocks]
set_load $load [all_outputs]

# The model's delay arcs are not derated, and its check arcs are. The top derates delays as the
# block does, by 5% each way.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BLOCK FIGURES
# Each session that timed the block gives its slack by group, and its reference pins give the clock
# arrival from which the budgets count.
proc read_figures {path} {
    set slacks {}
    set arrivals {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            reference {
                lassign $fields kind clock pin early late
                dict set arrivals $clock [list $early $late]
            }
            port {
                lassign $fields kind direction pattern count setup_port setup_clock setup_slack hold_port hold_clock hold_slack
                dict set slacks "$direction $pattern" [list $setup_clock $setup_slack $hold_slack]
            }
        }
    }
    close $channel
    if {![dict size $slacks] || ![dict size $arrivals]} {
        error "handoff-check: $path has no port or reference line"
    }
    return [list $slacks $arrivals]
}

# INPUT DRIVE
# The mode's own driving cell and input load, taken from its constraints, clock ports included.
set channel [open $::env(HANDOFF_DRIVE)]
set drive_text [read $channel]
close $channel
if {![regexp {set_driving_cell\s+-lib_cell\s+(\S+)} $drive_text -> driver] || [get_lib_cells -quiet */$driver] eq ""} {
    error "handoff-check: $::env(HANDOFF_DRIVE) names no driving cell of the kit's library"
}

# PORT GROUPS
# Each top port joins the first budget of its direction that it matches, as in the block.
set groups {}
foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
    foreach port $ports {
        foreach budget $budgets {
            lassign $budget budget_direction pattern
            if {$budget_direction eq $direction && [string match $pattern [get_full_name $port]]} {
                dict lappend groups "$direction $pattern" $port
                break
            }
        }
    }
}

# Inputs arrive the budget after the reference register's clock, late for setup and early for hold.
# Outputs are required the budget before it, early for setup and late for hold.
proc worst_path {side direction ports} {
    set through [expr {$direction eq "in" ? "-from" : "-to"}]
    lindex [find_timing_paths $through $ports -path_delay $side -group_path_count 1 -sort_by_slack] 0
}

# The model must never read better than the block, within rounding. It has no common path
# pessimism removal between the reference register and the one that launches or captures, so a
# group counted from the reference may read lower by up to the reference's own early to late spread.
set rounding 0.005

# Each group is timed first with ideal input edges, as the model was written, which gives the inputs
# their least hold, and then through the driving cell, as sign-off times the block. The block's figures of the
# second pass come from the session of the mode's own constraints, which drive the clock ports too,
# so that the reference arrivals and the top's clock pins both hold the driver's delay.
foreach {drive figures_path} [list ideal $::env(HANDOFF_FIGURES) driven $::env(HANDOFF_DRIVEN_FIGURES)] {
    lassign [read_figures $figures_path] block_slacks arrivals
    if {$drive eq "ideal"} {
        set driven_by ""
        puts $report "input ports driven ideally"
    } else {
        read_sdc $::env(HANDOFF_DRIVE)
        set driven_by " driven by $driver"
        puts $report "input ports driven by $driver as in the mode's constraints"
    }
    puts $report [format "%-4s %-10s %-9s %-5s %-16s %9s %9s %9s" dir group clock check port top_ns block_ns budget]
    foreach budget $budgets {
        lassign $budget direction pattern least most against
        set key "$direction $pattern"
        if {![dict exists $groups $key]} {
            fail "no port of $design_top matches the $direction budget $pattern"
            continue
        }
        if {![dict exists $block_slacks $key]} {
            fail "the block's figures$driven_by have no group $key"
            continue
        }
        set ports [dict get $groups $key]
        lassign [dict get $block_slacks $key] clock setup_block hold_block

        # The model leaves out exceptions given with -to, so it may time a group that the block's
        # constraints make false in this mode. Such a group is reported, and the top keeps the exception.
        if {$clock eq "-"} {
            foreach clock $clocks {
                lassign [dict get $arrivals $clock] early late
                if {$direction eq "in"} {
                    set_input_delay -clock $clock -max [expr {$most + $late}] $ports
                    set_input_delay -clock $clock -min [expr {$least + $early}] $ports
                } else {
                    set_output_delay -clock $clock -max [expr {$most - $early}] $ports
                    set_output_delay -clock $clock -min [expr {$least - $late}] $ports
                }
            }
            foreach {side check} {max setup min hold} {
                set path_end [worst_path $side $direction $ports]
                if {$path_end eq ""} {
                    puts $report [format "%-4s %-10s %-9s %-5s %-16s %9s %9s %9s" $direction $pattern - $check - - false \
                        [expr {$check eq "setup" ? $most : $least}]]
                    continue
                }
                set port [get_full_name [get_property $path_end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]]
                puts $report [format "%-4s %-10s %-9s %-5s %-16s %9.3f %9s %9s" $direction $pattern \
                    [get_name [get_property $path_end [expr {$direction eq "in" ? "endpoint_clock" : "startpoint_clock"}]]] \
                    $check $port [get_property $path_end slack] false [expr {$check eq "setup" ? $most : $least}]]
            }
            continue
        }
        if {$clock ni $clocks} {
            fail "$pattern ($direction) is timed against $clock in the block, which the specification does not clock in $mode"
            continue
        }
        lassign [expr {$against eq "pin" ? {0 0} : [dict get $arrivals $clock]}] early late
        set pessimism [expr {$rounding + $late - $early}]
        if {$direction eq "in"} {
            set_input_delay -clock $clock -max [expr {$most + $late}] $ports
            set_input_delay -clock $clock -min [expr {$least + $early}] $ports
        } else {
            set_output_delay -clock $clock -max [expr {$most - $early}] $ports
            set_output_delay -clock $clock -min [expr {$least - $late}] $ports
        }
        foreach {side check block_slack} [list max setup $setup_block min hold $hold_block] {
            set path_end [worst_path $side $direction $ports]
            if {$path_end eq ""} {
                if {$block_slack ne "-"} {
                    fail "$pattern ($direction) has no $check arc in $model_name, and the block times it"
                }
                continue
            }
            set slack [get_property $path_end slack]
            set port [get_full_name [get_property $path_end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]]
            puts $report [format "%-4s %-10s %-9s %-5s %-16s %9.3f %9s %9s" $direction $pattern $clock $check $port $slack $block_slack \
                [expr {$check eq "setup" ? $most : $least}]]
            if {$slack < 0} {
                fail [format "%s (%s) misses its %s budget by %.3f ns in %s" $pattern $direction $check [expr {-$slack}] $model_name$driven_by]
            }
            if {$block_slack eq "-"} {
                fail "$pattern ($direction) has a $check arc in $model_name, and the block has no such path"
            } elseif {$slack - $block_slack > $rounding || $block_slack - $slack > $pessimism} {
                fail [format "%s (%s) %s slack is %.3f ns through %s and %.3f ns in the block, %.3f ns apart at most" \
                    $pattern $direction $check $slack $model_name$driven_by $block_slack $pessimism]
            }
        }
    }
}

# The verdict is the report's last line. The session ends normally either way, and make reads it.
puts $report "handoff-check: $model_name [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
