set stage $::env(RC_STAGE)
set parasitics $::env(RC_PARASITICS)
set rc_dir $::env(RC_DIR)
file mkdir $rc_dir
if {$parasitics ni {extract platform placement global_routing}} {
    error "rc_correlation: RC_PARASITICS is $parasitics, not extract, platform, placement or global_routing"
}

if {$parasitics eq "extract"} {
    set use_repair_corners 1
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extract.tcl]
set extract_dir $rc_dir

# RC_WIRE_RC names a wire model that the stage constraints source in place of flow/wire_rc.tcl, to
# try it before the flow takes it.
if {[info exists ::env(RC_WIRE_RC)]} {
    proc read_stage_constraints {} {
        read_sdc $::env(FUNC_SDC)
        source $::env(RC_WIRE_RC)
    }
}

set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
load_stage $stage
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
set prefix $rc_dir/${stage}_$parasitics
switch $parasitics {
    extract {
        extract_corners $repair_corners
    }
    platform {
        extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $prefix.spef
    }
    placement -
    global_routing {
        estimate_parasitics -$parasitics -spef_file $prefix.spef
    }
}

# SLEW
report_check_types -max_slew -max_capacitance -violators > ${prefix}_electrical.rpt

# Each pin that sign-off's slew report (RC_SLEW_REPORT) fails, with the flow's slew as constrained
# and with the case analysis on the test ports lifted, since the timer gives a constant net no slew.
# The SRAM pins are left out, because sign-off holds them to the SDC's limit in place of Liberty's.
if {[info exists ::env(RC_SLEW_REPORT)]} {
    set channel [open $::env(RC_SLEW_REPORT)]
    set violators [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} [read $channel]]
    close $channel
    set pins [dict create]
    foreach {line name limit slew} $violators {
        set pin [get_pins $name]
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock]} {
            dict set pins $name [list $limit $slew [get_property $pin slew_max]]
        }
    }
    if {![dict size $pins]} {
        error "rc_correlation: no cell pin over its limit in $::env(RC_SLEW_REPORT)"
    }

    unset_case_analysis [get_ports {scan_en test_mode}]
    set table [open ${prefix}_slews.tsv w]
    puts $table "pin limit signoff flow flow_free"
    dict for {name figures} $pins {
        puts $table [format "%s %.4f %.4f %.4f %.4f" $name {*}$figures [get_property [get_pins $name] slew_max]]
    }
    close $table
}
puts "rc_correlation: $stage $parasitics written to $rc_dir"
