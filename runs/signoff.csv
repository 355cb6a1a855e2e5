name,figure,value
tbu,bench_cycles,2060
tbu,bench_hit_latency_cycles,9
tbu,bench_translations_per_kcycle,3977
tbu,cell_area_um2,12892.9
tbu,core_area_um2,37440.6
tbu,die_area_um2,38304.2
tbu,excepted_endpoints,0
tbu,exceptions,2
tbu,hold_slack_ns,0.010426
tbu,period_ns,1.176
tbu,power_mw,157.64
tbu,setup_slack_ns,0.064759
tbu,synth_cells,73205
tbu,timed_endpoints,67042
tbu,wire_length_um,716715
