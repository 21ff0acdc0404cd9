name,figure,value
pdw,bench_burst_lost,0
pdw,bench_env_latency_cycles,14
pdw,bench_pri_cycles_per_descriptor,2
pdw,bench_pri_latency_cycles,7
pdw,cell_area_um2,1.27233e+06
pdw,core_area_um2,3.48414e+06
pdw,die_area_um2,3.56525e+06
pdw,excepted_endpoints,14370
pdw,exceptions,34
pdw,hold_slack_ns,0.029151
pdw,max_delays_ns,107.879
pdw,period_ns,7.273
pdw,power_mw,92.1902
pdw,setup_slack_ns,0.035294
pdw,synth_cells,126755
pdw,timed_endpoints,75567
pdw,wire_length_um,5.42875e+06
