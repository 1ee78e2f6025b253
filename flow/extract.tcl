# EXTRACTION RULES
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create \
    slow $rules_dir/rules.openrcx.sky130A.max.calibre \
    typical $rules_dir/rules.openrcx.sky130A.nom.calibre \
    fast $rules_dir/rules.openrcx.sky130A.min.calibre]

# Sign-off sets the kit's typical contact values in ohms (res_typical__cap_typical.spice) at every
# corner. The database holds those of the last wire model, and the technology LEF has none.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

set extract_dir $out_dir

# Extraction hands its result to the timer through a SPEF file, one for each corner. Where the
# session has no repair corners, the file serves its only corner.
proc extract_corner {corner} {
    global extraction_rules cut_resistance extract_dir
    if {![dict exists $extraction_rules $corner]} {
        error "extract_corner: no extraction rules for corner $corner"
    }
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    set spef [file join $extract_dir extract_$corner.spef]
    write_spef $spef
    if {[info exists ::use_repair_corners]} {
        read_spef -corner $corner $spef
    } else {
        read_spef $spef
    }
}

proc extract_corners {corners} {
    foreach corner $corners {
        extract_corner $corner
    }
}
