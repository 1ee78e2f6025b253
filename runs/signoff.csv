name,figure,value
hwange_txa,bench_slot_cycles,22442
hwange_txa,bench_slots_skipped,0
hwange_txa,cell_and_macro_area_um2,5.42664e+06
hwange_txa,cell_area_um2,1.63075e+06
hwange_txa,core_area_um2,9.8763e+06
hwange_txa,die_area_um2,1.00357e+07
hwange_txa,excepted_endpoints,25013
hwange_txa,exceptions,25
hwange_txa,hold_slack_ns,0.098785
hwange_txa,max_delays_ns,9.645
hwange_txa,period_ns,9.645
hwange_txa,power_mw,198.072
hwange_txa,setup_slack_ns,0.264733
hwange_txa,synth_cells,132488
hwange_txa,timed_endpoints,71997
hwange_txa,wire_length_um,6.95855e+06
