name,figure,value
tmu_slice,bench_bucket_interval_cycles,2
tmu_slice,bench_idle_latency_cycles,12
tmu_slice,bench_ingress_mops,800
tmu_slice,cell_area_um2,7192.97
tmu_slice,core_area_um2,19748.2
tmu_slice,die_area_um2,19903.4
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,2
tmu_slice,hold_slack_ns,0.005634
tmu_slice,period_ns,1.25
tmu_slice,power_mw,80.7768
tmu_slice,setup_slack_ns,0.036344
tmu_slice,synth_cells,35771
tmu_slice,timed_endpoints,39594
tmu_slice,wire_length_um,426461
tmu_slice_eco,bench_bucket_interval_cycles,2
tmu_slice_eco,bench_idle_latency_cycles,12
tmu_slice_eco,bench_ingress_mops,800
tmu_slice_eco,cell_area_um2,7197.4
tmu_slice_eco,core_area_um2,19748.2
tmu_slice_eco,die_area_um2,19903.4
tmu_slice_eco,excepted_endpoints,0
tmu_slice_eco,exceptions,2
tmu_slice_eco,hold_slack_ns,0.004991
tmu_slice_eco,period_ns,1.25
tmu_slice_eco,power_mw,80.8967
tmu_slice_eco,setup_slack_ns,0.036404
tmu_slice_eco,synth_cells,35291
tmu_slice_eco,timed_endpoints,39594
tmu_slice_eco,wire_length_um,426785
tmu_top,bench_bucket_interval_cycles,2
tmu_top,bench_idle_latency_cycles,12
tmu_top,bench_ingress_mops,800
tmu_top,cell_area_um2,5529.04
tmu_top,core_area_um2,97813
tmu_top,die_area_um2,98213.3
tmu_top,excepted_endpoints,0
tmu_top,exceptions,3
tmu_top,hold_slack_ns,0.01178
tmu_top,period_ns,1.25
tmu_top,power_mw,328.058
tmu_top,setup_slack_ns,0.075487
tmu_top,synth_cells,19832
tmu_top,timed_endpoints,33150
tmu_top,wire_length_um,232326
tmu_top_eco,bench_bucket_interval_cycles,2
tmu_top_eco,bench_idle_latency_cycles,12
tmu_top_eco,bench_ingress_mops,800
tmu_top_eco,cell_area_um2,5529.04
tmu_top_eco,core_area_um2,97813
tmu_top_eco,die_area_um2,98213.3
tmu_top_eco,excepted_endpoints,0
tmu_top_eco,exceptions,3
tmu_top_eco,hold_slack_ns,0.01178
tmu_top_eco,period_ns,1.25
tmu_top_eco,power_mw,328.537
tmu_top_eco,setup_slack_ns,0.075487
tmu_top_eco,synth_cells,19832
tmu_top_eco,timed_endpoints,33150
tmu_top_eco,wire_length_um,232326
