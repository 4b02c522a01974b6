name,figure,value
dbf,bench_latency_over_two_lines,11
dbf,bench_pixels_per_cycle,2
dbf,bench_search_cycles_per_bin,35.66
dbf,cell_area_um2,11822.6
dbf,core_area_um2,56771
dbf,die_area_um2,59719.7
dbf,excepted_endpoints,0
dbf,exceptions,5
dbf,hold_slack_ns,0.00737
dbf,period_ns,0.941
dbf,power_mw,98.6452
dbf,setup_slack_ns,0.016007
dbf,synth_cells,66736
dbf,timed_endpoints,62988
dbf,wire_length_um,645486
dbf_rev2,bench_latency_over_two_lines,11
dbf_rev2,bench_pixels_per_cycle,2
dbf_rev2,bench_search_cycles_per_bin,35.66
dbf_rev2,cell_area_um2,12031.8
dbf_rev2,core_area_um2,56771
dbf_rev2,die_area_um2,59719.7
dbf_rev2,excepted_endpoints,0
dbf_rev2,exceptions,5
dbf_rev2,hold_slack_ns,0.006132
dbf_rev2,period_ns,0.941
dbf_rev2,power_mw,99.2568
dbf_rev2,setup_slack_ns,0.063389
dbf_rev2,synth_cells,66469
dbf_rev2,timed_endpoints,62584
dbf_rev2,wire_length_um,675775
