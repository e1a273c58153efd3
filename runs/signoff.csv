name,figure,value
cluster,bench_cycles,22937
cluster,bench_diagonals_per_cycle,14.39
cluster,bench_identical_pair_cycles,202
cluster,bench_review_r5_cycles,273
cluster,cell_area_um2,3871.69
cluster,core_area_um2,103395
cluster,die_area_um2,105852
cluster,excepted_endpoints,15162
cluster,exceptions,59
cluster,hold_slack_ns,0.012083
cluster,max_delays_ns,15.909
cluster,period_ns,10
cluster,power_mw,261.795
cluster,setup_slack_ns,0.149913
cluster,synth_cells,16046
cluster,timed_endpoints,31585
cluster,wire_length_um,316420
cluster_eco,bench_cycles,22937
cluster_eco,bench_diagonals_per_cycle,14.39
cluster_eco,bench_identical_pair_cycles,202
cluster_eco,bench_review_r5_cycles,273
cluster_eco,cell_area_um2,3860.57
cluster_eco,core_area_um2,103395
cluster_eco,die_area_um2,105852
cluster_eco,excepted_endpoints,15162
cluster_eco,exceptions,59
cluster_eco,hold_slack_ns,0.004713
cluster_eco,max_delays_ns,15.909
cluster_eco,period_ns,10
cluster_eco,power_mw,262.401
cluster_eco,setup_slack_ns,0.056787
cluster_eco,synth_cells,16046
cluster_eco,timed_endpoints,31585
cluster_eco,wire_length_um,318016
engine,bench_cycles,22937
engine,bench_diagonals_per_cycle,14.39
engine,bench_identical_pair_cycles,202
engine,bench_review_r5_cycles,273
engine,cell_area_um2,3133.3
engine,core_area_um2,10165.4
engine,die_area_um2,10609.6
engine,excepted_endpoints,160
engine,exceptions,16
engine,hold_slack_ns,0.010422
engine,max_delays_ns,32.295
engine,period_ns,0.909
engine,power_mw,51.304
engine,setup_slack_ns,0.035974
engine,synth_cells,17746
engine,timed_endpoints,20588
engine,wire_length_um,178823
engine_eco,bench_cycles,22937
engine_eco,bench_diagonals_per_cycle,14.39
engine_eco,bench_identical_pair_cycles,202
engine_eco,bench_review_r5_cycles,273
engine_eco,cell_area_um2,3174.62
engine_eco,core_area_um2,10165.4
engine_eco,die_area_um2,10609.6
engine_eco,excepted_endpoints,160
engine_eco,exceptions,16
engine_eco,hold_slack_ns,0.009705
engine_eco,max_delays_ns,32.297
engine_eco,period_ns,0.909
engine_eco,power_mw,51.4542
engine_eco,setup_slack_ns,0.013616
engine_eco,synth_cells,17729
engine_eco,timed_endpoints,20588
engine_eco,wire_length_um,201239
