name,figure,value
tbu,bench_conflict_translations_per_kcycle,3256
tbu,bench_cycles,2060
tbu,bench_hit_latency_cycles,9
tbu,bench_miss_read_latency_cycles,20
tbu,bench_miss_walk_latency_cycles,20
tbu,bench_reissue_release_cycles,12
tbu,bench_translations_per_kcycle,3977
tbu,cell_area_um2,12571.9
tbu,core_area_um2,37440.6
tbu,die_area_um2,38304.2
tbu,excepted_endpoints,0
tbu,exceptions,2
tbu,hold_slack_ns,0.004368
tbu,period_ns,1.176
tbu,power_mw,157.572
tbu,setup_slack_ns,0.03569
tbu,synth_cells,73756
tbu,timed_endpoints,67106
tbu,wire_length_um,777854
tbu_950,bench_conflict_translations_per_kcycle,3256
tbu_950,bench_cycles,2060
tbu_950,bench_hit_latency_cycles,9
tbu_950,bench_miss_read_latency_cycles,20
tbu_950,bench_miss_walk_latency_cycles,20
tbu_950,bench_reissue_release_cycles,12
tbu_950,bench_translations_per_kcycle,3977
tbu_950,cell_area_um2,12738.6
tbu_950,core_area_um2,37440.6
tbu_950,die_area_um2,38304.2
tbu_950,excepted_endpoints,0
tbu_950,exceptions,2
tbu_950,hold_slack_ns,0.005441
tbu_950,period_ns,1.052
tbu_950,power_mw,167.26
tbu_950,setup_slack_ns,0.029957
tbu_950,synth_cells,73998
tbu_950,timed_endpoints,67106
tbu_950,wire_length_um,744852
tbu_eco1,bench_conflict_translations_per_kcycle,3256
tbu_eco1,bench_cycles,2060
tbu_eco1,bench_hit_latency_cycles,9
tbu_eco1,bench_miss_read_latency_cycles,20
tbu_eco1,bench_miss_walk_latency_cycles,20
tbu_eco1,bench_reissue_release_cycles,12
tbu_eco1,bench_translations_per_kcycle,3977
tbu_eco1,cell_area_um2,12573.9
tbu_eco1,core_area_um2,37440.6
tbu_eco1,die_area_um2,38304.2
tbu_eco1,excepted_endpoints,0
tbu_eco1,exceptions,2
tbu_eco1,hold_slack_ns,0.004625
tbu_eco1,period_ns,1.176
tbu_eco1,power_mw,157.573
tbu_eco1,setup_slack_ns,0.035679
tbu_eco1,synth_cells,73196
tbu_eco1,timed_endpoints,67106
tbu_eco1,wire_length_um,779589
