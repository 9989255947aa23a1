name,figure,value
vologda_l1d,bench_load_hit_latency_cycles,4
vologda_l1d,bench_load_hits_per_cycle,1
vologda_l1d,bench_workload_end_ns,27569.7
vologda_l1d,bench_workload_start_ns,10512.1
vologda_l1d,cell_area_um2,823680
vologda_l1d,core_area_um2,3.09412e+06
vologda_l1d,die_area_um2,3.25293e+06
vologda_l1d,excepted_endpoints,5658
vologda_l1d,exceptions,7
vologda_l1d,hold_slack_ns,0.09078
vologda_l1d,max_delays_ns,8.333
vologda_l1d,period_ns,8.333
vologda_l1d,power_mw,90.3726
vologda_l1d,setup_slack_ns,0.559413
vologda_l1d,synth_cells,32614
vologda_l1d,timed_endpoints,53756
vologda_l1d,wire_length_um,3.47732e+06
vologda_l1d_133,bench_load_hit_latency_cycles,4
vologda_l1d_133,bench_load_hits_per_cycle,1
vologda_l1d_133,bench_workload_end_ns,24828.8
vologda_l1d_133,bench_workload_start_ns,9476.25
vologda_l1d_133,cell_area_um2,805450
vologda_l1d_133,core_area_um2,3.09412e+06
vologda_l1d_133,die_area_um2,3.25293e+06
vologda_l1d_133,excepted_endpoints,5658
vologda_l1d_133,exceptions,7
vologda_l1d_133,hold_slack_ns,0.093593
vologda_l1d_133,max_delays_ns,7.5
vologda_l1d_133,period_ns,7.5
vologda_l1d_133,power_mw,99.9721
vologda_l1d_133,setup_slack_ns,0.398525
vologda_l1d_133,synth_cells,32699
vologda_l1d_133,timed_endpoints,53756
vologda_l1d_133,wire_length_um,3.43513e+06
vologda_l1d_eco1,bench_load_hit_latency_cycles,4
vologda_l1d_eco1,bench_load_hits_per_cycle,1
vologda_l1d_eco1,bench_workload_end_ns,27819.7
vologda_l1d_eco1,bench_workload_start_ns,10762.1
vologda_l1d_eco1,cell_area_um2,810957
vologda_l1d_eco1,core_area_um2,3.09412e+06
vologda_l1d_eco1,die_area_um2,3.25293e+06
vologda_l1d_eco1,excepted_endpoints,5616
vologda_l1d_eco1,exceptions,7
vologda_l1d_eco1,hold_slack_ns,0.079636
vologda_l1d_eco1,max_delays_ns,8.333
vologda_l1d_eco1,period_ns,8.333
vologda_l1d_eco1,power_mw,89.9605
vologda_l1d_eco1,setup_slack_ns,0.910757
vologda_l1d_eco1,synth_cells,31733
vologda_l1d_eco1,timed_endpoints,53507
vologda_l1d_eco1,wire_length_um,3.4328e+06
