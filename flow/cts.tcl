source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# TRIAL TREE
# A stock tree from the root mux for this first trial. The west trunk along the centre line comes later.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPORTS
set report_dir $out_dir/reports
file mkdir $report_dir
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/4_cts_worst_ends.rpt
report_worst_paths $report_dir/4_cts_worst_list.rpt 500
report_clock_latency -digits 3 > $report_dir/4_cts_latency.rpt
report_clock_skew -digits 3 > $report_dir/4_cts_skew.rpt

save_stage 4_cts 1
