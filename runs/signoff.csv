name,figure,value
cluster,bench_cycles,22937
cluster,bench_diagonals_per_cycle,14.39
cluster,bench_identical_pair_cycles,202
cluster,bench_review_r5_cycles,273
cluster,cell_area_um2,3860.57
cluster,core_area_um2,103395
cluster,die_area_um2,105852
cluster,excepted_endpoints,15162
cluster,exceptions,59
cluster,hold_slack_ns,0.004785
cluster,max_delays_ns,15.909
cluster,period_ns,10
cluster,power_mw,261.99
cluster,setup_slack_ns,0.056787
cluster,synth_cells,16046
cluster,timed_endpoints,31585
cluster,wire_length_um,318016
engine,bench_cycles,22937
engine,bench_diagonals_per_cycle,14.39
engine,bench_identical_pair_cycles,202
engine,bench_review_r5_cycles,273
engine,cell_area_um2,3129.98
engine,core_area_um2,10165.4
engine,die_area_um2,10609.6
engine,excepted_endpoints,152
engine,exceptions,14
engine,hold_slack_ns,0.009686
engine,max_delays_ns,10.909
engine,period_ns,0.909
engine,power_mw,51.3514
engine,setup_slack_ns,0.016116
engine,synth_cells,17827
engine,timed_endpoints,20588
engine,wire_length_um,181785
