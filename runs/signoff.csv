name,figure,value
drizzly_ptd,bench_cycles_per_frame,4
drizzly_ptd,bench_latency_cycles,14
drizzly_ptd,cell_area_um2,2.53945e+06
drizzly_ptd,core_area_um2,8.47082e+06
drizzly_ptd,die_area_um2,8.53386e+06
drizzly_ptd,excepted_endpoints,566
drizzly_ptd,exceptions,14
drizzly_ptd,hold_slack_ns,0.079036
drizzly_ptd,max_delays_ns,7.861
drizzly_ptd,period_ns,7.861
drizzly_ptd,power_mw,93.2109
drizzly_ptd,setup_slack_ns,0.393803
drizzly_ptd,synth_cells,112554
drizzly_ptd,timed_endpoints,86016
drizzly_ptd,wire_length_um,1.57768e+07
drizzly_ptd-eco,bench_cycles_per_frame,4
drizzly_ptd-eco,bench_latency_cycles,14
drizzly_ptd-eco,cell_area_um2,2.53166e+06
drizzly_ptd-eco,core_area_um2,8.47082e+06
drizzly_ptd-eco,die_area_um2,8.53386e+06
drizzly_ptd-eco,excepted_endpoints,566
drizzly_ptd-eco,exceptions,14
drizzly_ptd-eco,hold_slack_ns,0.067639
drizzly_ptd-eco,max_delays_ns,7.861
drizzly_ptd-eco,period_ns,7.861
drizzly_ptd-eco,power_mw,91.9256
drizzly_ptd-eco,setup_slack_ns,0.119098
drizzly_ptd-eco,synth_cells,112614
drizzly_ptd-eco,timed_endpoints,86016
drizzly_ptd-eco,wire_length_um,1.58276e+07
