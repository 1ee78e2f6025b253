read_lef $::env(TECH_LEF)
foreach lef [concat [lrange $::env(CELL_LEFS) 0 0] $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
puts "antenna check: [check_antennas -report_file $::env(ANTENNA_REPORT)] violations"
