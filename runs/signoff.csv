name,figure,value
gallego_ssw,bench_core_gates,50
gallego_ssw,bench_cycles,23709
gallego_ssw,bench_latency_bound_ns,300.72
gallego_ssw,bench_latency_max_ns,278.166
gallego_ssw,bench_records,640
gallego_ssw,bench_records_lost,0
gallego_ssw,bench_records_repeated,0
gallego_ssw,bench_smp_msps,1064.1
gallego_ssw,bench_smp_stops,205
gallego_ssw,cell_area_um2,773798
gallego_ssw,core_area_um2,2.43665e+06
gallego_ssw,die_area_um2,2.57545e+06
gallego_ssw,excepted_endpoints,2539
gallego_ssw,exceptions,58
gallego_ssw,hold_slack_ns,0.10934
gallego_ssw,latency_margin_ns,22.554
gallego_ssw,max_delays_ns,11.2
gallego_ssw,period_ns,7.518
gallego_ssw,power_mw,39.6582
gallego_ssw,setup_slack_ns,0.967862
gallego_ssw,synth_cells,34923
gallego_ssw,timed_endpoints,28698
gallego_ssw,wire_length_um,2.49747e+06
gallego_ssw-eco,bench_core_gates,50
gallego_ssw-eco,bench_cycles,23709
gallego_ssw-eco,bench_latency_bound_ns,300.72
gallego_ssw-eco,bench_latency_max_ns,278.166
gallego_ssw-eco,bench_records,640
gallego_ssw-eco,bench_records_lost,0
gallego_ssw-eco,bench_records_repeated,0
gallego_ssw-eco,bench_smp_msps,1064.1
gallego_ssw-eco,bench_smp_stops,205
gallego_ssw-eco,cell_area_um2,795106
gallego_ssw-eco,core_area_um2,2.53526e+06
gallego_ssw-eco,die_area_um2,2.67681e+06
gallego_ssw-eco,excepted_endpoints,2588
gallego_ssw-eco,exceptions,54
gallego_ssw-eco,hold_slack_ns,0.100122
gallego_ssw-eco,latency_margin_ns,22.554
gallego_ssw-eco,max_delays_ns,7.5
gallego_ssw-eco,period_ns,7.518
gallego_ssw-eco,power_mw,3.69166
gallego_ssw-eco,setup_slack_ns,0.69882
gallego_ssw-eco,synth_cells,41806
gallego_ssw-eco,timed_endpoints,28314
gallego_ssw-eco,wire_length_um,2.66062e+06
gallego_ssw_150,bench_core_gates,50
gallego_ssw_150,bench_cycles,24500
gallego_ssw_150,bench_latency_bound_ns,266.64
gallego_ssw_150,bench_latency_max_ns,246.642
gallego_ssw_150,bench_records,640
gallego_ssw_150,bench_records_lost,0
gallego_ssw_150,bench_records_repeated,0
gallego_ssw_150,bench_smp_msps,1200.1
gallego_ssw_150,bench_smp_stops,207
gallego_ssw_150,cell_area_um2,773798
gallego_ssw_150,core_area_um2,2.43665e+06
gallego_ssw_150,die_area_um2,2.57545e+06
gallego_ssw_150,excepted_endpoints,2539
gallego_ssw_150,exceptions,58
gallego_ssw_150,hold_slack_ns,0.10934
gallego_ssw_150,latency_margin_ns,19.998
gallego_ssw_150,max_delays_ns,9.9
gallego_ssw_150,period_ns,6.666
gallego_ssw_150,power_mw,44.2717
gallego_ssw_150,setup_slack_ns,0.141862
gallego_ssw_150,synth_cells,34923
gallego_ssw_150,timed_endpoints,28698
gallego_ssw_150,wire_length_um,2.49747e+06
