source [file join [file dirname [info script]] setup.tcl]
load_stage 2_2_scan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRIDS
# The met5 straps cross every macro and drop onto its met4 supply ring.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# SUPPLY PINS
# Pins sit only at the met5 strap ends on the west and east edges, so that IR analysis feeds the grid there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach {net_name kind} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $kind
    $bterm setIoType INOUT
    set count 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
            if {[$shape xMin] > [$die xMin] || [$shape xMax] < [$die xMax]} continue
            foreach {left right} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                      [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$shape getTechLayer] $left [$shape yMin] $right [$shape yMax]
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
    }
    puts "pdn: $net_name has $count pins on the met5 strap ends"
}

save_stage 2_3_pdn 1
