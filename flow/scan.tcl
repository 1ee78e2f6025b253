source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_twins.tcl]
load_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

# SCAN TWINS
# Every flop becomes its scan twin with SCE on scan_en. The chains are not stitched yet, so SCD
# takes the flop's own Q, which gives each Q the one extra load that stitching will add.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_q]
        $output connect $net
    }
    [$inst findITerm SCD] connect [$output getNet]
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

save_stage 2_2_scan
