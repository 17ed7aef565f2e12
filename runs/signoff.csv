name,figure,value
mre_chunk,bench_issue_utilization_pct,96.31
mre_chunk,bench_retx_latency_cycles,10
mre_chunk,bench_single_slice_utilization_pct,84.42
mre_chunk,cell_area_um2,1717.61
mre_chunk,core_area_um2,5393.43
mre_chunk,die_area_um2,5715.36
mre_chunk,excepted_endpoints,8
mre_chunk,exceptions,3
mre_chunk,hold_slack_ns,0.008429
mre_chunk,max_delays_ns,11.0667
mre_chunk,period_ns,1.0667
mre_chunk,power_mw,12.4651
mre_chunk,setup_slack_ns,0.008266
mre_chunk,synth_cells,9870
mre_chunk,timed_endpoints,10096
mre_chunk,wire_length_um,73337.9
mre_slice,cell_area_um2,4106.85
mre_slice,core_area_um2,13105.7
mre_slice,die_area_um2,13604.9
mre_slice,hold_slack_ns,0.010737
mre_slice,period_ns,1.0667
mre_slice,power_mw,20.9559
mre_slice,setup_slack_ns,0.001873
mre_slice,synth_cells,25353
mre_slice,wire_length_um,227278
