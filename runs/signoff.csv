name,figure,value
sct_partition,bench_refine_cycles,11575
sct_partition,bench_refine_passes,16
sct_partition,cell_area_um2,469951
sct_partition,core_area_um2,1.57849e+06
sct_partition,die_area_um2,1.60015e+06
sct_partition,excepted_endpoints,3
sct_partition,exceptions,4
sct_partition,hold_slack_ns,0.08973
sct_partition,period_ns,7.8125
sct_partition,power_mw,22.0982
sct_partition,setup_slack_ns,0.094309
sct_partition,synth_cells,18500
sct_partition,timed_endpoints,19634
sct_partition,wire_length_um,1.44616e+06
sct_partition_eco,bench_refine_cycles,11575
sct_partition_eco,bench_refine_passes,16
sct_partition_eco,cell_area_um2,479285
sct_partition_eco,core_area_um2,1.57849e+06
sct_partition_eco,die_area_um2,1.60015e+06
sct_partition_eco,excepted_endpoints,3
sct_partition_eco,exceptions,4
sct_partition_eco,hold_slack_ns,0.102063
sct_partition_eco,period_ns,7.8125
sct_partition_eco,power_mw,22.5047
sct_partition_eco,setup_slack_ns,0.04411
sct_partition_eco,synth_cells,18500
sct_partition_eco,timed_endpoints,19634
sct_partition_eco,wire_length_um,1.45769e+06
sct_top,bench_refine_cycles,11575
sct_top,bench_refine_passes,16
sct_top,cell_area_um2,1.35218e+06
sct_top,core_area_um2,9.05286e+06
sct_top,die_area_um2,9.42952e+06
sct_top,excepted_endpoints,1908
sct_top,exceptions,16
sct_top,hold_slack_ns,0.090168
sct_top,max_delays_ns,7.8
sct_top,period_ns,7.8125
sct_top,power_mw,128.356
sct_top,refine_cycles_per_pass,723.438
sct_top,setup_slack_ns,0.078565
sct_top,synth_cells,57141
sct_top,timed_endpoints,53603
sct_top,wire_length_um,4.72207e+06
sct_top_eco,bench_refine_cycles,11575
sct_top_eco,bench_refine_passes,16
sct_top_eco,cell_area_um2,1.381e+06
sct_top_eco,core_area_um2,9.05286e+06
sct_top_eco,die_area_um2,9.42952e+06
sct_top_eco,excepted_endpoints,1908
sct_top_eco,exceptions,16
sct_top_eco,hold_slack_ns,0.098662
sct_top_eco,max_delays_ns,7.8
sct_top_eco,period_ns,7.8125
sct_top_eco,power_mw,130.585
sct_top_eco,refine_cycles_per_pass,723.438
sct_top_eco,setup_slack_ns,0.092545
sct_top_eco,synth_cells,57141
sct_top_eco,timed_endpoints,53603
sct_top_eco,wire_length_um,4.75946e+06
