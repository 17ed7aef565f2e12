name,figure,value
mre_chunk,bench_issue_utilization_pct,96.31
mre_chunk,bench_retx_latency_cycles,10
mre_chunk,bench_single_slice_utilization_pct,84.42
mre_chunk,cell_area_um2,1765.8
mre_chunk,core_area_um2,5235.97
mre_chunk,die_area_um2,5553.23
mre_chunk,excepted_endpoints,8
mre_chunk,exceptions,3
mre_chunk,hold_slack_ns,0.009889
mre_chunk,max_delays_ns,11.0667
mre_chunk,period_ns,1.0667
mre_chunk,power_mw,12.4776
mre_chunk,setup_slack_ns,0.007973
mre_chunk,synth_cells,10344
mre_chunk,timed_endpoints,10124
mre_chunk,wire_length_um,76714
mre_chunk_975,bench_issue_utilization_pct,96.31
mre_chunk_975,bench_retx_latency_cycles,10
mre_chunk_975,bench_single_slice_utilization_pct,84.42
mre_chunk_975,cell_area_um2,1765.8
mre_chunk_975,core_area_um2,5235.97
mre_chunk_975,die_area_um2,5553.23
mre_chunk_975,excepted_endpoints,8
mre_chunk_975,exceptions,3
mre_chunk_975,hold_slack_ns,0.009889
mre_chunk_975,max_delays_ns,11.0256
mre_chunk_975,period_ns,1.0256
mre_chunk_975,power_mw,12.7521
mre_chunk_975,setup_slack_ns,0.002008
mre_chunk_975,synth_cells,10344
mre_chunk_975,timed_endpoints,10124
mre_chunk_975,wire_length_um,76714
mre_chunk_compact,bench_issue_utilization_pct,96.31
mre_chunk_compact,bench_retx_latency_cycles,10
mre_chunk_compact,bench_single_slice_utilization_pct,84.42
mre_chunk_compact,cell_area_um2,1781.69
mre_chunk_compact,core_area_um2,5307.12
mre_chunk_compact,die_area_um2,5640.71
mre_chunk_compact,excepted_endpoints,8
mre_chunk_compact,exceptions,3
mre_chunk_compact,hold_slack_ns,0.012363
mre_chunk_compact,max_delays_ns,11.0256
mre_chunk_compact,period_ns,1.0256
mre_chunk_compact,power_mw,12.7601
mre_chunk_compact,setup_slack_ns,0.003649
mre_chunk_compact,synth_cells,10247
mre_chunk_compact,timed_endpoints,10124
mre_chunk_compact,wire_length_um,77324.3
mre_slice,bench_issue_utilization_pct,96.31
mre_slice,bench_retx_latency_cycles,10
mre_slice,bench_single_slice_utilization_pct,84.42
mre_slice,cell_area_um2,4145.02
mre_slice,core_area_um2,12982
mre_slice,die_area_um2,13478.9
mre_slice,excepted_endpoints,8
mre_slice,exceptions,3
mre_slice,hold_slack_ns,0.006854
mre_slice,max_delays_ns,11.0667
mre_slice,period_ns,1.0667
mre_slice,power_mw,21.0439
mre_slice,setup_slack_ns,0.020182
mre_slice,synth_cells,25353
mre_slice,timed_endpoints,18802
mre_slice,wire_length_um,228015
mre_slice_975,bench_issue_utilization_pct,96.31
mre_slice_975,bench_retx_latency_cycles,10
mre_slice_975,bench_single_slice_utilization_pct,84.42
mre_slice_975,cell_area_um2,4145.02
mre_slice_975,core_area_um2,12982
mre_slice_975,die_area_um2,13478.9
mre_slice_975,excepted_endpoints,8
mre_slice_975,exceptions,3
mre_slice_975,hold_slack_ns,0.006854
mre_slice_975,max_delays_ns,11.0256
mre_slice_975,period_ns,1.0256
mre_slice_975,power_mw,21.3768
mre_slice_975,setup_slack_ns,0.007852
mre_slice_975,synth_cells,25353
mre_slice_975,timed_endpoints,18802
mre_slice_975,wire_length_um,228015
mre_slice_compact,bench_issue_utilization_pct,96.31
mre_slice_compact,bench_retx_latency_cycles,10
mre_slice_compact,bench_single_slice_utilization_pct,84.42
mre_slice_compact,cell_area_um2,4153.04
mre_slice_compact,core_area_um2,12992.5
mre_slice_compact,die_area_um2,13510.4
mre_slice_compact,excepted_endpoints,8
mre_slice_compact,exceptions,3
mre_slice_compact,hold_slack_ns,0.010993
mre_slice_compact,max_delays_ns,11.0256
mre_slice_compact,period_ns,1.0256
mre_slice_compact,power_mw,21.2811
mre_slice_compact,setup_slack_ns,0.021617
mre_slice_compact,synth_cells,25488
mre_slice_compact,timed_endpoints,18802
mre_slice_compact,wire_length_um,258845
mre_top,bench_issue_utilization_pct,96.31
mre_top,bench_retx_latency_cycles,10
mre_top,bench_single_slice_utilization_pct,84.42
mre_top,cell_area_um2,2392.72
mre_top,core_area_um2,100014
mre_top,die_area_um2,101397
mre_top,excepted_endpoints,392
mre_top,exceptions,11
mre_top,hold_slack_ns,0.010262
mre_top,max_delays_ns,27.6668
mre_top,period_ns,1.0667
mre_top,power_mw,98.9729
mre_top,setup_slack_ns,0.033369
mre_top,synth_cells,8153
mre_top,timed_endpoints,16350
mre_top,wire_length_um,255275
mre_top_975,bench_issue_utilization_pct,96.31
mre_top_975,bench_retx_latency_cycles,10
mre_top_975,bench_single_slice_utilization_pct,84.42
mre_top_975,cell_area_um2,2392.72
mre_top_975,core_area_um2,100014
mre_top_975,die_area_um2,101397
mre_top_975,excepted_endpoints,392
mre_top_975,exceptions,11
mre_top_975,hold_slack_ns,0.010262
mre_top_975,max_delays_ns,27.564
mre_top_975,period_ns,1.0256
mre_top_975,power_mw,100.645
mre_top_975,setup_slack_ns,0.018985
mre_top_975,synth_cells,8153
mre_top_975,timed_endpoints,16350
mre_top_975,wire_length_um,255275
mre_top_compact,bench_issue_utilization_pct,96.31
mre_top_compact,bench_retx_latency_cycles,10
mre_top_compact,bench_single_slice_utilization_pct,84.42
mre_top_compact,cell_area_um2,2543.17
mre_top_compact,core_area_um2,81422.7
mre_top_compact,die_area_um2,82669.8
mre_top_compact,die_aspect_ratio,1.2834
mre_top_compact,excepted_endpoints,392
mre_top_compact,exceptions,11
mre_top_compact,hold_slack_ns,0.009152
mre_top_compact,max_delays_ns,27.564
mre_top_compact,period_ns,1.0256
mre_top_compact,power_mw,100.433
mre_top_compact,setup_slack_ns,0.033509
mre_top_compact,synth_cells,8142
mre_top_compact,timed_endpoints,16350
mre_top_compact,wire_length_um,212138
