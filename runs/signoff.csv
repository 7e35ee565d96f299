name,figure,value
nve,bench_tone_interval_cycles,81
nve,bench_tone_latency_max_cycles,231
nve,bench_tone_latency_min_cycles,217
nve,cell_area_um2,1.27899e+06
nve,core_area_um2,4.54864e+06
nve,die_area_um2,4.64428e+06
nve,excepted_endpoints,1449
nve,exceptions,10
nve,hold_slack_ns,0.09612
nve,max_delays_ns,40.2828
nve,period_ns,7.142
nve,power_mw,70.0938
nve,setup_slack_ns,0.109272
nve,synth_cells,74227
nve,timed_endpoints,46861
nve,wire_length_um,5.69627e+06
