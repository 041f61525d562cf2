name,figure,value
kelpfish_lpm,bench_cycles,25985
kelpfish_lpm,bench_idle_end_ns,205525
kelpfish_lpm,bench_idle_start_ns,161525
kelpfish_lpm,bench_lookup_mpps,91.25
kelpfish_lpm,bench_quarter_end_ns,204321
kelpfish_lpm,bench_quarter_start_ns,156321
kelpfish_lpm,bench_workload_end_ns,204921
kelpfish_lpm,bench_workload_start_ns,156921
kelpfish_lpm,cell_area_um2,498060
kelpfish_lpm,core_area_um2,6.77749e+06
kelpfish_lpm,die_area_um2,6.99039e+06
kelpfish_lpm,excepted_endpoints,2400
kelpfish_lpm,exceptions,17
kelpfish_lpm,hold_slack_ns,0.091812
kelpfish_lpm,max_delays_ns,8
kelpfish_lpm,period_ns,8
kelpfish_lpm,power_mw,67.8302
kelpfish_lpm,setup_slack_ns,1.23584
kelpfish_lpm,synth_cells,13487
kelpfish_lpm,timed_endpoints,37842
kelpfish_lpm,wire_length_um,2.16407e+06
kelpfish_lpm8,bench_cycles,25960
kelpfish_lpm8,bench_idle_end_ns,205765
kelpfish_lpm8,bench_idle_start_ns,161765
kelpfish_lpm8,bench_lookup_mpps,53.08
kelpfish_lpm8,bench_quarter_end_ns,204321
kelpfish_lpm8,bench_quarter_start_ns,156321
kelpfish_lpm8,bench_workload_end_ns,204721
kelpfish_lpm8,bench_workload_start_ns,156721
kelpfish_lpm8,cell_area_um2,496765
kelpfish_lpm8,core_area_um2,6.77749e+06
kelpfish_lpm8,die_area_um2,6.99039e+06
kelpfish_lpm8,excepted_endpoints,2396
kelpfish_lpm8,exceptions,17
kelpfish_lpm8,hold_slack_ns,0.058102
kelpfish_lpm8,max_delays_ns,8
kelpfish_lpm8,period_ns,8
kelpfish_lpm8,power_mw,39.7271
kelpfish_lpm8,setup_slack_ns,1.6346
kelpfish_lpm8,synth_cells,13443
kelpfish_lpm8,timed_endpoints,37840
kelpfish_lpm8,wire_length_um,2.05518e+06
lpm_slice,bench_cycles,25985
lpm_slice,bench_idle_end_ns,205525
lpm_slice,bench_idle_start_ns,161525
lpm_slice,bench_lookup_mpps,91.25
lpm_slice,bench_quarter_end_ns,204321
lpm_slice,bench_quarter_start_ns,156321
lpm_slice,bench_workload_end_ns,204921
lpm_slice,bench_workload_start_ns,156921
lpm_slice,cell_area_um2,437679
lpm_slice,core_area_um2,1.33179e+06
lpm_slice,die_area_um2,1.34211e+06
lpm_slice,excepted_endpoints,0
lpm_slice,exceptions,8
lpm_slice,hold_slack_ns,0.100489
lpm_slice,period_ns,8
lpm_slice,power_mw,12.6925
lpm_slice,setup_slack_ns,0.432528
lpm_slice,synth_cells,15574
lpm_slice,timed_endpoints,31063
lpm_slice,wire_length_um,1.56874e+06
lpm_slice8,bench_cycles,25960
lpm_slice8,bench_idle_end_ns,205765
lpm_slice8,bench_idle_start_ns,161765
lpm_slice8,bench_lookup_mpps,53.08
lpm_slice8,bench_quarter_end_ns,204321
lpm_slice8,bench_quarter_start_ns,156321
lpm_slice8,bench_workload_end_ns,204721
lpm_slice8,bench_workload_start_ns,156721
lpm_slice8,cell_area_um2,293855
lpm_slice8,core_area_um2,1.08603e+06
lpm_slice8,die_area_um2,1.09445e+06
lpm_slice8,excepted_endpoints,0
lpm_slice8,exceptions,8
lpm_slice8,hold_slack_ns,0.1
lpm_slice8,period_ns,8
lpm_slice8,power_mw,6.42706
lpm_slice8,setup_slack_ns,0.319964
lpm_slice8,synth_cells,9429
lpm_slice8,timed_endpoints,22036
lpm_slice8,wire_length_um,1.13259e+06
