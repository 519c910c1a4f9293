name,figure,value
duc,bench_east_samples_pct,100
duc,bench_workload_from_ns,220334
duc,bench_workload_to_ns,258094
duc,cell_area_um2,15029
duc,core_area_um2,34500.7
duc,die_area_um2,35311.1
duc,excepted_endpoints,1508
duc,exceptions,6
duc,hold_slack_ns,0.011152
duc,max_delays_ns,25.3325
duc,period_ns,0.7407
duc,power_mw,79.0715
duc,setup_slack_ns,0.05375
duc,synth_cells,85864
duc,timed_endpoints,84109
duc,wire_length_um,493215
