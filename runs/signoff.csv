name,figure,value
drizzly_ptd,bench_cycles_per_frame,4
drizzly_ptd,bench_latency_cycles,14
drizzly_ptd,cell_area_um2,2.52166e+06
drizzly_ptd,core_area_um2,8.47082e+06
drizzly_ptd,die_area_um2,8.53386e+06
drizzly_ptd,excepted_endpoints,566
drizzly_ptd,exceptions,14
drizzly_ptd,hold_slack_ns,0.063989
drizzly_ptd,max_delays_ns,7.861
drizzly_ptd,period_ns,7.861
drizzly_ptd,power_mw,89.1909
drizzly_ptd,setup_slack_ns,0.588536
drizzly_ptd,synth_cells,112562
drizzly_ptd,timed_endpoints,86016
drizzly_ptd,wire_length_um,1.52431e+07
