set use_repair_corners 1
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set report_dir $out_dir/reports
file mkdir $report_dir

puts "finish: before fill"
report_design_area

# FILL
filler_placement -prefix $fill_prefix $fill_cells
global_connect
check_placement

save_stage 6_final 1

# REPORTS
# Extraction drops the router's patches, so it runs only after the database and the DEF are written.
extract_corners $repair_corners
puts "finish: extracted"
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
report_worst_paths $report_dir/6_final_worst_list.rpt 500
drt::check_drc -output_file $report_dir/6_final_drc.rpt
