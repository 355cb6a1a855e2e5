name,figure,value
tbu,bench_conflict_translations_per_kcycle,3256
tbu,bench_cycles,2060
tbu,bench_hit_latency_cycles,9
tbu,bench_miss_read_latency_cycles,20
tbu,bench_miss_walk_latency_cycles,20
tbu,bench_reissue_release_cycles,12
tbu,bench_translations_per_kcycle,3977
tbu,cell_area_um2,12521.8
tbu,core_area_um2,37440.6
tbu,die_area_um2,38304.2
tbu,excepted_endpoints,0
tbu,exceptions,1
tbu,hold_slack_ns,0.006252
tbu,period_ns,1.176
tbu,power_mw,157.912
tbu,setup_slack_ns,0.05721
tbu,synth_cells,73080
tbu,timed_endpoints,83523
tbu,wire_length_um,780122
tbu_950,bench_conflict_translations_per_kcycle,3256
tbu_950,bench_cycles,2060
tbu_950,bench_hit_latency_cycles,9
tbu_950,bench_miss_read_latency_cycles,20
tbu_950,bench_miss_walk_latency_cycles,20
tbu_950,bench_reissue_release_cycles,12
tbu_950,bench_translations_per_kcycle,3977
tbu_950,cell_area_um2,12568.4
tbu_950,core_area_um2,37440.6
tbu_950,die_area_um2,38304.2
tbu_950,excepted_endpoints,0
tbu_950,exceptions,1
tbu_950,hold_slack_ns,0.005338
tbu_950,period_ns,1.052
tbu_950,power_mw,167.274
tbu_950,setup_slack_ns,0.042331
tbu_950,synth_cells,73877
tbu_950,timed_endpoints,83523
tbu_950,wire_length_um,744949
