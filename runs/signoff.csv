name,figure,value
readout,bench_latency_max_cycles,15
readout,bench_latency_min_cycles,15
readout,bench_overrun_count,0
readout,bench_shot_interval_cycles,16
readout,cell_area_um2,593541
readout,core_area_um2,1.81005e+06
readout,die_area_um2,1.82253e+06
readout,excepted_endpoints,3242
readout,exceptions,20
readout,hold_slack_ns,0.078369
readout,latency_spread_cycles,0
readout,max_delays_ns,28.7
readout,period_ns,8.7
readout,power_mw,34.6728
readout,setup_slack_ns,0.811509
readout,synth_cells,26890
readout,timed_endpoints,23515
readout,wire_length_um,1.63115e+06
readout-eco2,bench_latency_max_cycles,15
readout-eco2,bench_latency_min_cycles,15
readout-eco2,bench_overrun_count,0
readout-eco2,bench_shot_interval_cycles,16
readout-eco2,cell_area_um2,593541
readout-eco2,core_area_um2,1.81005e+06
readout-eco2,die_area_um2,1.82253e+06
readout-eco2,excepted_endpoints,3248
readout-eco2,exceptions,20
readout-eco2,hold_slack_ns,0.07821
readout-eco2,latency_spread_cycles,0
readout-eco2,max_delays_ns,28.7
readout-eco2,period_ns,8.7
readout-eco2,power_mw,34.7035
readout-eco2,setup_slack_ns,0.81013
readout-eco2,synth_cells,26956
readout-eco2,timed_endpoints,23527
readout-eco2,wire_length_um,1.63712e+06
