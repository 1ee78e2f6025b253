source [file join [file dirname [info script]] setup.tcl]
read_db $::env(HANDOFF_ODB)

# SCAN INPUT CELLS
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(HANDOFF_SPOIL_CELL)]
if {$master eq "NULL"} {
    error "handoff_spoil_cells: no master $::env(HANDOFF_SPOIL_CELL)"
}
set swapped 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    incr swapped
}
if {$swapped != 8} {
    error "handoff_spoil_cells: $swapped scan_in cells found, 8 expected"
}
puts "handoff_spoil_cells: $swapped scan_in cells are now $::env(HANDOFF_SPOIL_CELL)"
write_db $::env(HANDOFF_SPOILED_ODB)
