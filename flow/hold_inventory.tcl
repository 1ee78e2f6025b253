set use_repair_corners 1
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(INVENTORY_STAGE)
set mode $::env(INVENTORY_MODE)
read_db $out_dir/$stage.odb
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The repair corners on the flow's own extraction, with the mode's constraints read after it.
set extract_dir $::env(INVENTORY_DIR)
file mkdir $extract_dir
extract_corners $repair_corners
set ::clock_tree_built 1
read_sdc $::env(INVENTORY_SDC)
set_propagated_clock [all_clocks]

# HOLD CELLS
# Hold repair names the cells that it adds hold<number>.
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set hold_cells [$inst getName] repair
    }
}

# The shift hold delay cells on scan_in are found by their masters on the way from each port to its
# chain head. Repair has put buffers in front of some, and the ECO stage steps up whichever cell it
# finds first on the port, so they are not always the port's own load.
set delay_masters [list $scan_input_cell $scan_input_eco_cell]
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set found 0
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {$master in $delay_masters} {
            dict set hold_cells [$inst getName] scan_in
            incr found
        } elseif {![string match *buf_* $master]} {
            break
        }
        set net [[$inst findITerm X] getNet]
    }
    if {!$found} {
        error "hold_inventory: no delay cell between [$bterm getName] and its chain head"
    }
}

# CLOCK TREES
# A register's tree is the clock gate or root mux nearest above its clock pin, traced back through
# the buffers and inverters of the tree. Each lockup latch hangs on the tree of the flop before it.
proc clock_tree {pin} {
    global clock_roots
    set net [get_nets -of_objects $pin]
    while {1} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            set ports [get_ports -quiet -of_objects $net]
            return [expr {[llength $ports] ? [get_full_name [lindex $ports 0]] : "undriven"}]
        }
        set cell [get_property [lindex $drivers 0] instance]
        set name [get_full_name $cell]
        if {[regexp {__s?dlclkp_} [get_property $cell ref_name]]} {
            return $name
        }
        foreach {root pattern} $clock_roots {
            if {[string match $pattern $name]} {
                return $root
            }
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return $name
        }
        set net [get_nets -of_objects [lindex $inputs 0]]
    }
}

proc register_tree {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    set clock_pins [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
    if {![llength $clock_pins]} {
        return "none"
    }
    clock_tree [lindex $clock_pins 0]
}

# CLASSES
# A cell is classed by the worst hold path through it. A scan path, which is every path of shift
# mode and every path into a scan data pin in either mode, is between clock trees when its two ends
# sit on different trees. A scan_in port counts as a tree of its own, because the tester launches
# from outside the block.
proc is_sram_pin {pin} {
    expr {![get_property $pin is_port] && [string match "sky130_sram_*" [get_property [get_property $pin instance] ref_name]]}
}

proc path_class {mode start end start_tree end_tree} {
    if {[get_property $start is_port] && [string match "smp_*" [get_full_name $start]]} {
        return "sample port"
    }
    if {[is_sram_pin $start] || [is_sram_pin $end]} {
        return "SRAM pins"
    }
    set scan [expr {$mode eq "shift" || [string match */SCD [get_full_name $end]]}]
    if {$scan && $start_tree ne $end_tree} {
        return "scan between clock trees"
    }
    return "within a domain"
}

# CELLS
set report [open $::env(INVENTORY_CELLS).new w]
puts $report [join {mode cell kind master area_um2 slack_ns class start end start_tree end_tree} \t]
dict for {name kind} $hold_cells {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
    set path_end [lindex [find_timing_paths -through $input -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set row [list $mode $name $kind [$master getName] [format %.3f $cell_area]]
    if {$path_end eq ""} {
        lappend row - - - - - -
    } else {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set start_tree [register_tree $start]
        set end_tree [register_tree $end]
        lappend row [format %.4f [get_property $path_end slack]] [path_class $mode $start $end $start_tree $end_tree] \
            [get_full_name $start] [get_full_name $end] $start_tree $end_tree
    }
    puts $report [join $row \t]
}

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [regexp {__(fill|decap|tap)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $report [join [list $mode standard_cells - - [format %.1f $cell_area] - - - - - -] \t]
close $report
file rename -force $::env(INVENTORY_CELLS).new $::env(INVENTORY_CELLS)
puts "hold_inventory: $mode, [dict size $hold_cells] hold cells"
