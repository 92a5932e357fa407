name,figure,value
readout,bench_latency_max_cycles,15
readout,bench_latency_min_cycles,15
readout,bench_overrun_count,0
readout,bench_shot_interval_cycles,16
readout,cell_area_um2,582820
readout,core_area_um2,1.81005e+06
readout,die_area_um2,1.82253e+06
readout,excepted_endpoints,3242
readout,exceptions,20
readout,hold_slack_ns,0.06518
readout,latency_spread_cycles,0
readout,max_delays_ns,28.7
readout,period_ns,8.7
readout,power_mw,34.0549
readout,setup_slack_ns,1.12888
readout,synth_cells,26886
readout,timed_endpoints,23515
readout,wire_length_um,1.57145e+06
readout-eco1,bench_latency_max_cycles,15
readout-eco1,bench_latency_min_cycles,15
readout-eco1,bench_overrun_count,0
readout-eco1,bench_shot_interval_cycles,16
readout-eco1,cell_area_um2,586091
readout-eco1,core_area_um2,1.81005e+06
readout-eco1,die_area_um2,1.82253e+06
readout-eco1,excepted_endpoints,3242
readout-eco1,exceptions,20
readout-eco1,hold_slack_ns,0.07245
readout-eco1,latency_spread_cycles,0
readout-eco1,max_delays_ns,28.7
readout-eco1,period_ns,8.7
readout-eco1,power_mw,34.4274
readout-eco1,setup_slack_ns,0.547472
readout-eco1,synth_cells,26890
readout-eco1,timed_endpoints,23515
readout-eco1,wire_length_um,1.59308e+06
