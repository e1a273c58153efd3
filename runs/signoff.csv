name,figure,value
cluster,bench_cycles,22938
cluster,bench_diagonals_per_cycle,14.4
cluster,bench_identical_pair_cycles,202
cluster,bench_review_r5_cycles,273
cluster,cell_area_um2,4021.59
cluster,core_area_um2,103395
cluster,die_area_um2,105852
cluster,excepted_endpoints,16028
cluster,exceptions,69
cluster,hold_slack_ns,0.010646
cluster,max_delays_ns,25.709
cluster,period_ns,10
cluster,power_mw,262.811
cluster,setup_slack_ns,0.146129
cluster,synth_cells,17137
cluster,timed_endpoints,31669
cluster,wire_length_um,322225
cluster_eco,bench_cycles,22938
cluster_eco,bench_diagonals_per_cycle,14.4
cluster_eco,bench_identical_pair_cycles,202
cluster_eco,bench_review_r5_cycles,273
cluster_eco,cell_area_um2,4021.59
cluster_eco,core_area_um2,103395
cluster_eco,die_area_um2,105852
cluster_eco,excepted_endpoints,16028
cluster_eco,exceptions,69
cluster_eco,hold_slack_ns,0.010646
cluster_eco,max_delays_ns,25.709
cluster_eco,period_ns,10
cluster_eco,power_mw,262.811
cluster_eco,setup_slack_ns,0.146129
cluster_eco,synth_cells,17043
cluster_eco,timed_endpoints,31669
cluster_eco,wire_length_um,322225
engine,bench_cycles,22938
engine,bench_diagonals_per_cycle,14.4
engine,bench_identical_pair_cycles,202
engine,bench_review_r5_cycles,273
engine,cell_area_um2,3278.95
engine,core_area_um2,10165.4
engine,die_area_um2,10609.6
engine,excepted_endpoints,164
engine,exceptions,18
engine,hold_slack_ns,0.011242
engine,max_delays_ns,32.3221
engine,period_ns,0.909
engine,power_mw,51.4813
engine,setup_slack_ns,0.021532
engine,synth_cells,18702
engine,timed_endpoints,20644
engine,wire_length_um,186981
engine_eco,bench_cycles,22938
engine_eco,bench_diagonals_per_cycle,14.4
engine_eco,bench_identical_pair_cycles,202
engine_eco,bench_review_r5_cycles,273
engine_eco,cell_area_um2,3278.95
engine_eco,core_area_um2,10165.4
engine_eco,die_area_um2,10609.6
engine_eco,excepted_endpoints,164
engine_eco,exceptions,18
engine_eco,hold_slack_ns,0.011242
engine_eco,max_delays_ns,32.3221
engine_eco,period_ns,0.909
engine_eco,power_mw,51.4813
engine_eco,setup_slack_ns,0.021532
engine_eco,synth_cells,18658
engine_eco,timed_endpoints,20644
engine_eco,wire_length_um,186980
