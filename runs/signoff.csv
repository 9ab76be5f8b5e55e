name,figure,value
saffron_roi,bench_cycles_per_segment,11.98
saffron_roi,bench_idle_end_ns,60365
saffron_roi,bench_idle_start_ns,42105.5
saffron_roi,bench_lanes,5
saffron_roi,bench_latency_cycles,39
saffron_roi,bench_partial_end_ns,58739.1
saffron_roi,bench_partial_start_ns,42105.5
saffron_roi,bench_workload_end_ns,61225.8
saffron_roi,bench_workload_start_ns,48722.4
saffron_roi,cell_area_um2,850277
saffron_roi,core_area_um2,3.75557e+06
saffron_roi,die_area_um2,4.31504e+06
saffron_roi,excepted_endpoints,0
saffron_roi,exceptions,12
saffron_roi,hold_slack_ns,0.055861
saffron_roi,lane_cycles_per_segment,59.9
saffron_roi,period_ns,8.695
saffron_roi,power_mw,62.6535
saffron_roi,setup_slack_ns,1.42235
saffron_roi,synth_cells,43400
saffron_roi,timed_endpoints,74802
saffron_roi,wire_length_um,4.48116e+06
saffron_roi_135,bench_cycles_per_segment,11.98
saffron_roi_135,bench_idle_end_ns,51423.1
saffron_roi_135,bench_idle_start_ns,35868.4
saffron_roi_135,bench_lanes,5
saffron_roi_135,bench_latency_cycles,39
saffron_roi_135,bench_partial_end_ns,50038
saffron_roi_135,bench_partial_start_ns,35868.4
saffron_roi_135,bench_workload_end_ns,52156.4
saffron_roi_135,bench_workload_start_ns,41505.1
saffron_roi_135,cell_area_um2,850277
saffron_roi_135,core_area_um2,3.75557e+06
saffron_roi_135,die_area_um2,4.31504e+06
saffron_roi_135,excepted_endpoints,0
saffron_roi_135,exceptions,12
saffron_roi_135,hold_slack_ns,0.055861
saffron_roi_135,lane_cycles_per_segment,59.9
saffron_roi_135,period_ns,7.407
saffron_roi_135,power_mw,73.5458
saffron_roi_135,setup_slack_ns,0.172348
saffron_roi_135,synth_cells,43400
saffron_roi_135,timed_endpoints,74802
saffron_roi_135,wire_length_um,4.48116e+06
saffron_roi_eco,bench_cycles_per_segment,11.98
saffron_roi_eco,bench_idle_end_ns,60365
saffron_roi_eco,bench_idle_start_ns,42105.5
saffron_roi_eco,bench_lanes,5
saffron_roi_eco,bench_latency_cycles,39
saffron_roi_eco,bench_partial_end_ns,58739.1
saffron_roi_eco,bench_partial_start_ns,42105.5
saffron_roi_eco,bench_workload_end_ns,61225.8
saffron_roi_eco,bench_workload_start_ns,48722.4
saffron_roi_eco,cell_area_um2,855343
saffron_roi_eco,core_area_um2,3.75557e+06
saffron_roi_eco,die_area_um2,4.31504e+06
saffron_roi_eco,excepted_endpoints,0
saffron_roi_eco,exceptions,12
saffron_roi_eco,hold_slack_ns,0.084624
saffron_roi_eco,lane_cycles_per_segment,59.9
saffron_roi_eco,period_ns,8.695
saffron_roi_eco,power_mw,60.8645
saffron_roi_eco,setup_slack_ns,0.727454
saffron_roi_eco,synth_cells,42599
saffron_roi_eco,timed_endpoints,74750
saffron_roi_eco,wire_length_um,4.14979e+06
