name,figure,value
sct_partition,bench_refine_cycles,11575
sct_partition,bench_refine_passes,16
sct_partition,cell_area_um2,472531
sct_partition,core_area_um2,1.57849e+06
sct_partition,die_area_um2,1.60015e+06
sct_partition,excepted_endpoints,3
sct_partition,exceptions,3
sct_partition,hold_slack_ns,0.061513
sct_partition,period_ns,7.8125
sct_partition,power_mw,22.7732
sct_partition,setup_slack_ns,0.246876
sct_partition,synth_cells,18500
sct_partition,timed_endpoints,20267
sct_partition,wire_length_um,1.43235e+06
sct_top,bench_refine_cycles,11575
sct_top,bench_refine_passes,16
sct_top,cell_area_um2,1.36074e+06
sct_top,core_area_um2,9.05286e+06
sct_top,die_area_um2,9.42952e+06
sct_top,excepted_endpoints,4966
sct_top,exceptions,15
sct_top,hold_slack_ns,0.073036
sct_top,max_delays_ns,7.8
sct_top,period_ns,7.8125
sct_top,power_mw,131.98
sct_top,refine_cycles_per_pass,723.438
sct_top,setup_slack_ns,0.071077
sct_top,synth_cells,56877
sct_top,timed_endpoints,55116
sct_top,wire_length_um,4.80285e+06
