name,figure,value
nve,bench_tone_interval_cycles,81
nve,bench_tone_latency_max_cycles,231
nve,bench_tone_latency_min_cycles,217
nve,cell_area_um2,1.39435e+06
nve,core_area_um2,4.75405e+06
nve,die_area_um2,4.85181e+06
nve,excepted_endpoints,1455
nve,exceptions,10
nve,hold_slack_ns,0.080035
nve,max_delays_ns,40.2828
nve,period_ns,7.142
nve,power_mw,75.8482
nve,setup_slack_ns,0.153532
nve,synth_cells,81459
nve,timed_endpoints,49383
nve,wire_length_um,6.38734e+06
