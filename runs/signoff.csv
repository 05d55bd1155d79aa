name,figure,value
sct_partition,bench_refine_cycles,11575
sct_partition,bench_refine_passes,16
sct_partition,cell_area_um2,486225
sct_partition,core_area_um2,1.57849e+06
sct_partition,die_area_um2,1.60015e+06
sct_partition,excepted_endpoints,3
sct_partition,exceptions,5
sct_partition,hold_slack_ns,0.089764
sct_partition,period_ns,7.8125
sct_partition,power_mw,22.9049
sct_partition,setup_slack_ns,-2.90803
sct_partition,synth_cells,18500
sct_partition,timed_endpoints,33763
sct_partition,wire_length_um,1.44834e+06
sct_partition_eco,bench_refine_cycles,11575
sct_partition_eco,bench_refine_passes,16
sct_partition_eco,cell_area_um2,494818
sct_partition_eco,core_area_um2,1.57849e+06
sct_partition_eco,die_area_um2,1.60015e+06
sct_partition_eco,excepted_endpoints,3
sct_partition_eco,exceptions,5
sct_partition_eco,hold_slack_ns,0.072616
sct_partition_eco,period_ns,7.8125
sct_partition_eco,power_mw,23.2775
sct_partition_eco,setup_slack_ns,-1.90248
sct_partition_eco,synth_cells,18500
sct_partition_eco,timed_endpoints,33763
sct_partition_eco,wire_length_um,1.45935e+06
sct_partition_metal,bench_refine_cycles,11575
sct_partition_metal,bench_refine_passes,16
sct_partition_metal,cell_area_um2,494818
sct_partition_metal,core_area_um2,1.57849e+06
sct_partition_metal,die_area_um2,1.60015e+06
sct_partition_metal,excepted_endpoints,3
sct_partition_metal,exceptions,4
sct_partition_metal,hold_slack_ns,0.072636
sct_partition_metal,period_ns,7.8125
sct_partition_metal,power_mw,23.2846
sct_partition_metal,setup_slack_ns,0.056571
sct_partition_metal,synth_cells,18500
sct_partition_metal,timed_endpoints,19634
sct_partition_metal,wire_length_um,1.45941e+06
sct_partition_rev3,bench_refine_cycles,11575
sct_partition_rev3,bench_refine_passes,16
sct_partition_rev3,cell_area_um2,491851
sct_partition_rev3,core_area_um2,1.57849e+06
sct_partition_rev3,die_area_um2,1.60015e+06
sct_partition_rev3,excepted_endpoints,3
sct_partition_rev3,exceptions,5
sct_partition_rev3,hold_slack_ns,0.100637
sct_partition_rev3,period_ns,7.8125
sct_partition_rev3,power_mw,7.74389
sct_partition_rev3,setup_slack_ns,0.083475
sct_partition_rev3,synth_cells,18636
sct_partition_rev3,timed_endpoints,33871
sct_partition_rev3,wire_length_um,1.41181e+06
sct_top,bench_refine_cycles,11575
sct_top,bench_refine_passes,16
sct_top,cell_area_um2,1.37684e+06
sct_top,core_area_um2,9.05286e+06
sct_top,die_area_um2,9.42952e+06
sct_top,excepted_endpoints,27652
sct_top,exceptions,21
sct_top,hold_slack_ns,0.078825
sct_top,max_delays_ns,7.8
sct_top,period_ns,7.8125
sct_top,power_mw,132.192
sct_top,refine_cycles_per_pass,723.438
sct_top,setup_slack_ns,0.078371
sct_top,synth_cells,57181
sct_top,timed_endpoints,92338
sct_top,wire_length_um,4.71389e+06
sct_top_eco,bench_refine_cycles,11575
sct_top_eco,bench_refine_passes,16
sct_top_eco,cell_area_um2,1.41765e+06
sct_top_eco,core_area_um2,9.05286e+06
sct_top_eco,die_area_um2,9.42952e+06
sct_top_eco,excepted_endpoints,27652
sct_top_eco,exceptions,21
sct_top_eco,hold_slack_ns,0.096428
sct_top_eco,max_delays_ns,7.8
sct_top_eco,period_ns,7.8125
sct_top_eco,power_mw,134.442
sct_top_eco,refine_cycles_per_pass,723.438
sct_top_eco,setup_slack_ns,0.13007
sct_top_eco,synth_cells,57181
sct_top_eco,timed_endpoints,92338
sct_top_eco,wire_length_um,4.77297e+06
sct_top_metal,bench_refine_cycles,11575
sct_top_metal,bench_refine_passes,16
sct_top_metal,cell_area_um2,1.39259e+06
sct_top_metal,core_area_um2,9.05286e+06
sct_top_metal,die_area_um2,9.42952e+06
sct_top_metal,excepted_endpoints,1908
sct_top_metal,exceptions,16
sct_top_metal,hold_slack_ns,0.093322
sct_top_metal,max_delays_ns,7.8
sct_top_metal,period_ns,7.8125
sct_top_metal,power_mw,133.794
sct_top_metal,refine_cycles_per_pass,723.438
sct_top_metal,setup_slack_ns,0.325686
sct_top_metal,synth_cells,56917
sct_top_metal,timed_endpoints,53603
sct_top_metal,wire_length_um,4.71312e+06
sct_top_rev2,bench_refine_cycles,11575
sct_top_rev2,bench_refine_passes,16
sct_top_rev2,cell_area_um2,1.39259e+06
sct_top_rev2,core_area_um2,9.05286e+06
sct_top_rev2,die_area_um2,9.42952e+06
sct_top_rev2,excepted_endpoints,1912
sct_top_rev2,exceptions,16
sct_top_rev2,hold_slack_ns,0.068287
sct_top_rev2,max_delays_ns,7.8
sct_top_rev2,period_ns,7.8125
sct_top_rev2,power_mw,133.833
sct_top_rev2,refine_cycles_per_pass,723.438
sct_top_rev2,setup_slack_ns,0.170866
sct_top_rev2,synth_cells,56951
sct_top_rev2,timed_endpoints,53618
sct_top_rev2,wire_length_um,4.71653e+06
sct_top_rev3,bench_refine_cycles,11575
sct_top_rev3,bench_refine_passes,16
sct_top_rev3,cell_area_um2,1.42759e+06
sct_top_rev3,core_area_um2,9.05286e+06
sct_top_rev3,die_area_um2,9.42952e+06
sct_top_rev3,excepted_endpoints,27715
sct_top_rev3,exceptions,21
sct_top_rev3,hold_slack_ns,0.08709
sct_top_rev3,max_delays_ns,7.8
sct_top_rev3,period_ns,7.8125
sct_top_rev3,power_mw,38.5756
sct_top_rev3,refine_cycles_per_pass,723.438
sct_top_rev3,setup_slack_ns,0.128064
sct_top_rev3,synth_cells,58770
sct_top_rev3,timed_endpoints,92537
sct_top_rev3,wire_length_um,4.97431e+06
