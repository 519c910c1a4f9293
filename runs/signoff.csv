name,figure,value
duc,bench_east_samples_pct,100
duc,bench_workload_from_ns,220334
duc,bench_workload_to_ns,258094
duc,cell_area_um2,15130.5
duc,core_area_um2,34619.8
duc,die_area_um2,35431.7
duc,excepted_endpoints,1512
duc,exceptions,6
duc,hold_slack_ns,0.010551
duc,max_delays_ns,25.3325
duc,period_ns,0.7407
duc,power_mw,79.3029
duc,setup_slack_ns,0.043424
duc,synth_cells,86245
duc,timed_endpoints,104231
duc,wire_length_um,514810
duc4,bench_east_samples_pct,100
duc4,bench_workload_from_ns,224207
duc4,bench_workload_to_ns,263004
duc4,cell_area_um2,3597.88
duc4,core_area_um2,63216.7
duc4,die_area_um2,64312.1
duc4,excepted_endpoints,1148
duc4,exceptions,8
duc4,hold_slack_ns,0.009932
duc4,max_delays_ns,25.3325
duc4,period_ns,0.7407
duc4,power_mw,121.364
duc4,setup_slack_ns,0.027429
duc4,synth_cells,17812
duc4,timed_endpoints,29222
duc4,wire_length_um,306347
lane,bench_east_samples_pct,100
lane,bench_workload_from_ns,224207
lane,bench_workload_to_ns,263004
lane,cell_area_um2,6270.86
lane,core_area_um2,12789.6
lane,die_area_um2,12906.2
lane,excepted_endpoints,212
lane,exceptions,6
lane,hold_slack_ns,0.009992
lane,max_delays_ns,7.56
lane,period_ns,2.963
lane,power_mw,19.9436
lane,setup_slack_ns,0.024536
lane,synth_cells,34712
lane,timed_endpoints,41549
lane,wire_length_um,236284
