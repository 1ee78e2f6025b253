set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS)

# SOURCES
read_slang -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)

# Registers pair by name with the RTL, so that the sign-off logic check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders in name only, so that the floorplan can build regions from the cell names.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# The stages guide the equivalence proof and do not change the netlist.
synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
report_design_area > $::env(SYNTH_REPORTS)/area.rpt
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $::env(SYNTH_REPORTS)/timing.rpt
report_wns > $::env(SYNTH_REPORTS)/wns.rpt

write_netlist -flat -paths $::env(SYNTH_NETLIST)
