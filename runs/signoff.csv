name,figure,value
readout,bench_latency_max_cycles,15
readout,bench_latency_min_cycles,15
readout,bench_overrun_count,0
readout,bench_shot_interval_cycles,16
readout,cell_area_um2,578585
readout,core_area_um2,1.71713e+06
readout,die_area_um2,1.72931e+06
readout,excepted_endpoints,3216
readout,exceptions,20
readout,hold_slack_ns,0.075628
readout,latency_spread_cycles,0
readout,max_delays_ns,36.39
readout,period_ns,8.7
readout,power_mw,27.1118
readout,setup_slack_ns,1.1126
readout,synth_cells,26353
readout,timed_endpoints,23180
readout,wire_length_um,1.5901e+06
readout130,bench_latency_max_cycles,15
readout130,bench_latency_min_cycles,15
readout130,bench_overrun_count,0
readout130,bench_shot_interval_cycles,16
readout130,cell_area_um2,578585
readout130,core_area_um2,1.71713e+06
readout130,die_area_um2,1.72931e+06
readout130,excepted_endpoints,3216
readout130,exceptions,20
readout130,hold_slack_ns,0.075628
readout130,latency_spread_cycles,0
readout130,max_delays_ns,27.69
readout130,period_ns,7.69
readout130,power_mw,29.5234
readout130,setup_slack_ns,0.102598
readout130,synth_cells,26353
readout130,timed_endpoints,23180
readout130,wire_length_um,1.5901e+06
readout8,bench_latency_max_cycles,17
readout8,bench_latency_min_cycles,17
readout8,bench_overrun_count,0
readout8,bench_shot_interval_cycles,16
readout8,cell_area_um2,686057
readout8,core_area_um2,1.91567e+06
readout8,die_area_um2,1.92853e+06
readout8,excepted_endpoints,3664
readout8,exceptions,20
readout8,hold_slack_ns,0.076928
readout8,latency_spread_cycles,0
readout8,max_delays_ns,36.39
readout8,period_ns,8.7
readout8,power_mw,32.6752
readout8,setup_slack_ns,0.209313
readout8,synth_cells,32309
readout8,timed_endpoints,27284
readout8,wire_length_um,1.91282e+06
readout8_130,bench_latency_max_cycles,17
readout8_130,bench_latency_min_cycles,17
readout8_130,bench_overrun_count,0
readout8_130,bench_shot_interval_cycles,16
readout8_130,cell_area_um2,695556
readout8_130,core_area_um2,1.91567e+06
readout8_130,die_area_um2,1.92853e+06
readout8_130,excepted_endpoints,3664
readout8_130,exceptions,20
readout8_130,hold_slack_ns,0.076284
readout8_130,latency_spread_cycles,0
readout8_130,max_delays_ns,27.69
readout8_130,period_ns,7.69
readout8_130,power_mw,35.0367
readout8_130,setup_slack_ns,0.101911
readout8_130,synth_cells,32441
readout8_130,timed_endpoints,27284
readout8_130,wire_length_um,1.90846e+06
readout_short,bench_latency_max_cycles,15
readout_short,bench_latency_min_cycles,15
readout_short,bench_overrun_count,0
readout_short,bench_shot_interval_cycles,16
readout_short,cell_area_um2,571208
readout_short,core_area_um2,1.45203e+06
readout_short,die_area_um2,1.4632e+06
readout_short,excepted_endpoints,3204
readout_short,exceptions,20
readout_short,hold_slack_ns,0.069215
readout_short,latency_spread_cycles,0
readout_short,max_delays_ns,36.39
readout_short,period_ns,8.7
readout_short,power_mw,25.8795
readout_short,setup_slack_ns,0.264513
readout_short,synth_cells,26126
readout_short,timed_endpoints,23062
readout_short,wire_length_um,1.60586e+06
