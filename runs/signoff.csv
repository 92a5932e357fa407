name,figure,value
readout,bench_latency_max_cycles,15
readout,bench_latency_min_cycles,15
readout,bench_overrun_count,0
readout,bench_shot_interval_cycles,16
readout,cell_area_um2,595267
readout,core_area_um2,1.81005e+06
readout,die_area_um2,1.82253e+06
readout,excepted_endpoints,3260
readout,exceptions,20
readout,hold_slack_ns,0.07128
readout,latency_spread_cycles,0
readout,max_delays_ns,36.39
readout,period_ns,8.7
readout,power_mw,28.2574
readout,setup_slack_ns,1.06049
readout,synth_cells,26990
readout,timed_endpoints,23593
readout,wire_length_um,1.62145e+06
readout130,bench_latency_max_cycles,15
readout130,bench_latency_min_cycles,15
readout130,bench_overrun_count,0
readout130,bench_shot_interval_cycles,16
readout130,cell_area_um2,595267
readout130,core_area_um2,1.81005e+06
readout130,die_area_um2,1.82253e+06
readout130,excepted_endpoints,3260
readout130,exceptions,20
readout130,hold_slack_ns,0.07128
readout130,latency_spread_cycles,0
readout130,max_delays_ns,27.69
readout130,period_ns,7.69
readout130,power_mw,30.7754
readout130,setup_slack_ns,0.050491
readout130,synth_cells,26990
readout130,timed_endpoints,23593
readout130,wire_length_um,1.62145e+06
readout8,bench_latency_max_cycles,17
readout8,bench_latency_min_cycles,17
readout8,bench_overrun_count,0
readout8,bench_shot_interval_cycles,16
readout8,cell_area_um2,712139
readout8,core_area_um2,2.02756e+06
readout8,die_area_um2,2.04076e+06
readout8,excepted_endpoints,3708
readout8,exceptions,20
readout8,hold_slack_ns,0.096145
readout8,latency_spread_cycles,0
readout8,max_delays_ns,36.39
readout8,period_ns,8.7
readout8,power_mw,34.1642
readout8,setup_slack_ns,0.478583
readout8,synth_cells,32939
readout8,timed_endpoints,27697
readout8,wire_length_um,1.9424e+06
