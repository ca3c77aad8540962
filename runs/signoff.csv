name,figure,value
gallego_ssw,bench_latency_bound_ns,300.72
gallego_ssw,bench_latency_max_ns,278.166
gallego_ssw,bench_smp_msps,1064.1
gallego_ssw,cell_area_um2,792798
gallego_ssw,core_area_um2,2.53526e+06
gallego_ssw,die_area_um2,2.67681e+06
gallego_ssw,excepted_endpoints,2589
gallego_ssw,exceptions,54
gallego_ssw,hold_slack_ns,0.058542
gallego_ssw,latency_margin_ns,22.554
gallego_ssw,max_delays_ns,7.5
gallego_ssw,period_ns,7.518
gallego_ssw,power_mw,3.69196
gallego_ssw,setup_slack_ns,0.687165
gallego_ssw,synth_cells,41662
gallego_ssw,timed_endpoints,28386
gallego_ssw,wire_length_um,2.599e+06
