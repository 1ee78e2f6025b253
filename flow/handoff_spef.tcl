source [file join [file dirname [info script]] settings.tcl]
set corner $::env(HANDOFF_CORNER)

# LAYOUT
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# EXTRACTION
# Sign-off's rules: the kit's tables from its calibre decks, max at ss, nom at tt and min at ff. The
# technology LEF has no cut resistance, so each cut layer takes the kit's typical figure in ohms.
set rules [dict get {ss max tt nom ff min} $corner]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(HANDOFF_SPEF)
