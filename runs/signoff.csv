name,figure,value
pdw,bench_burst_lost,0
pdw,bench_env_latency_cycles,14
pdw,bench_pri_cycles_per_descriptor,15
pdw,bench_pri_latency_cycles,7
pdw,bench_width_limit_latency_cycles,5
pdw,cell_area_um2,1.46293e+06
pdw,core_area_um2,3.48414e+06
pdw,die_area_um2,3.56525e+06
pdw,excepted_endpoints,15200
pdw,exceptions,35
pdw,hold_slack_ns,0.030776
pdw,max_delays_ns,107.879
pdw,period_ns,7.273
pdw,power_mw,81.0315
pdw,setup_slack_ns,0.020554
pdw,synth_cells,73988
pdw,timed_endpoints,82260
pdw,wire_length_um,6.98554e+06
