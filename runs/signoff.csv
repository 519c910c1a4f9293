name,figure,value
duc,bench_east_samples_pct,100
duc,bench_workload_from_ns,220334
duc,bench_workload_to_ns,258094
duc,cell_area_um2,15073.5
duc,core_area_um2,34619.8
duc,die_area_um2,35431.7
duc,excepted_endpoints,1508
duc,exceptions,6
duc,hold_slack_ns,0.01087
duc,max_delays_ns,25.3325
duc,period_ns,0.7407
duc,power_mw,78.9735
duc,setup_slack_ns,0.052053
duc,synth_cells,86544
duc,timed_endpoints,84125
duc,wire_length_um,496264
duc4,bench_east_samples_pct,100
duc4,bench_workload_from_ns,224207
duc4,bench_workload_to_ns,263004
duc4,cell_area_um2,3579.46
duc4,core_area_um2,63216.7
duc4,die_area_um2,64312.1
duc4,excepted_endpoints,1144
duc4,exceptions,8
duc4,hold_slack_ns,0.005949
duc4,max_delays_ns,25.3325
duc4,period_ns,0.7407
duc4,power_mw,121.081
duc4,setup_slack_ns,0.02528
duc4,synth_cells,17954
duc4,timed_endpoints,24185
duc4,wire_length_um,306325
lane,bench_east_samples_pct,100
lane,bench_workload_from_ns,224207
lane,bench_workload_to_ns,263004
lane,cell_area_um2,6275.82
lane,core_area_um2,12792.5
lane,die_area_um2,12909.1
lane,excepted_endpoints,212
lane,exceptions,6
lane,hold_slack_ns,0.008762
lane,max_delays_ns,7.56
lane,period_ns,2.963
lane,power_mw,19.9906
lane,setup_slack_ns,0.01794
lane,synth_cells,34622
lane,timed_endpoints,33640
lane,wire_length_um,233438
