name,figure,value
lpm_slice,bench_cycles,25975
lpm_slice,bench_idle_end_ns,205565
lpm_slice,bench_idle_start_ns,161565
lpm_slice,bench_lookup_mpps,90.83
lpm_slice,bench_quarter_end_ns,204321
lpm_slice,bench_quarter_start_ns,156321
lpm_slice,bench_workload_end_ns,204921
lpm_slice,bench_workload_start_ns,156921
lpm_slice,cell_area_um2,456285
lpm_slice,core_area_um2,1.33179e+06
lpm_slice,die_area_um2,1.34211e+06
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,6
lpm_slice,hold_slack_ns,0.081392
lpm_slice,period_ns,8
lpm_slice,power_mw,15.2897
lpm_slice,setup_slack_ns,0.187395
lpm_slice,synth_cells,15328
lpm_slice,timed_endpoints,32557
lpm_slice,wire_length_um,1.73023e+06
