name,figure,value
evs,bench_cycles,3452
evs,bench_fill_issue_cycles,17
evs,bench_idle_issue_cycles,5
evs,bench_miss_rate,0.64
evs,bench_peak_issues,4
evs,bench_sustained_rate,3.56
evs,bench_workload_end_ns,4108
evs,bench_workload_start_ns,1108
evs,cell_area_um2,9268.97
evs,core_area_um2,30866.2
evs,die_area_um2,30908.7
evs,excepted_endpoints,8
evs,exceptions,10
evs,hold_slack_ns,0.009403
evs,max_delays_ns,13.75
evs,period_ns,1.25
evs,power_mw,52.8685
evs,setup_slack_ns,0.04011
evs,synth_cells,50639
evs,timed_endpoints,51692
evs,wire_length_um,509672
evs_b,bench_cycles,3452
evs_b,bench_fill_issue_cycles,17
evs_b,bench_idle_issue_cycles,5
evs_b,bench_miss_rate,0.64
evs_b,bench_peak_issues,4
evs_b,bench_refill_wait_burst_cycles,8
evs_b,bench_refill_wait_cycles,8
evs_b,bench_refill_wait_line_rate_cycles,16
evs_b,bench_sustained_rate,3.56
evs_b,bench_workload_end_ns,4108
evs_b,bench_workload_start_ns,1108
evs_b,cell_area_um2,9268.97
evs_b,core_area_um2,30866.2
evs_b,die_area_um2,30908.7
evs_b,excepted_endpoints,8
evs_b,exceptions,10
evs_b,hold_slack_ns,0.00974
evs_b,max_delays_ns,13.75
evs_b,period_ns,1.25
evs_b,power_mw,52.869
evs_b,setup_slack_ns,0.032246
evs_b,synth_cells,50691
evs_b,timed_endpoints,51716
evs_b,wire_length_um,509797
evs_f,bench_cycles,3452
evs_f,bench_fill_issue_cycles,17
evs_f,bench_idle_issue_cycles,5
evs_f,bench_miss_rate,0.64
evs_f,bench_peak_issues,4
evs_f,bench_sustained_rate,3.56
evs_f,bench_workload_end_ns,3651
evs_f,bench_workload_start_ns,985
evs_f,cell_area_um2,9362.02
evs_f,core_area_um2,30866.2
evs_f,die_area_um2,30908.7
evs_f,excepted_endpoints,8
evs_f,exceptions,10
evs_f,hold_slack_ns,0.009759
evs_f,max_delays_ns,13.333
evs_f,period_ns,1.111
evs_f,power_mw,60.0089
evs_f,setup_slack_ns,0.036228
evs_f,synth_cells,50756
evs_f,timed_endpoints,51692
evs_f,wire_length_um,509968
evs_w,bench_cycles,3452
evs_w,bench_fill_issue_cycles,17
evs_w,bench_idle_issue_cycles,5
evs_w,bench_miss_rate,0.64
evs_w,bench_peak_issues,4
evs_w,bench_sustained_rate,3.56
evs_w,bench_workload_end_ns,4108
evs_w,bench_workload_start_ns,1108
evs_w,cell_area_um2,9246.43
evs_w,core_area_um2,30717.1
evs_w,die_area_um2,30850.7
evs_w,excepted_endpoints,8
evs_w,exceptions,10
evs_w,hold_slack_ns,0.009762
evs_w,max_delays_ns,13.75
evs_w,period_ns,1.25
evs_w,power_mw,52.8207
evs_w,setup_slack_ns,0.045759
evs_w,synth_cells,50639
evs_w,timed_endpoints,51692
evs_w,wire_length_um,500505
