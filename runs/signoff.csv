name,figure,value
nve,bench_tone_interval_cycles,81
nve,bench_tone_latency_max_cycles,231
nve,bench_tone_latency_min_cycles,217
nve,cell_area_um2,1.45045e+06
nve,core_area_um2,4.75405e+06
nve,die_area_um2,4.85181e+06
nve,excepted_endpoints,1438
nve,exceptions,10
nve,hold_slack_ns,0.107121
nve,max_delays_ns,40.2828
nve,period_ns,7.142
nve,power_mw,81.1888
nve,setup_slack_ns,0.103226
nve,synth_cells,81743
nve,timed_endpoints,49393
nve,wire_length_um,6.33277e+06
nve_revb,bench_tone_interval_cycles,81
nve_revb,bench_tone_latency_max_cycles,231
nve_revb,bench_tone_latency_min_cycles,217
nve_revb,cell_area_um2,1.44632e+06
nve_revb,core_area_um2,4.22371e+06
nve_revb,die_area_um2,4.31449e+06
nve_revb,excepted_endpoints,1438
nve_revb,exceptions,10
nve_revb,hold_slack_ns,0.102313
nve_revb,max_delays_ns,40.2828
nve_revb,period_ns,7.142
nve_revb,power_mw,80.5297
nve_revb,setup_slack_ns,0.225125
nve_revb,synth_cells,81743
nve_revb,timed_endpoints,49393
nve_revb,wire_length_um,6.37146e+06
nve_revb_eco1,bench_tone_interval_cycles,81
nve_revb_eco1,bench_tone_latency_max_cycles,231
nve_revb_eco1,bench_tone_latency_min_cycles,217
nve_revb_eco1,cell_area_um2,1.44632e+06
nve_revb_eco1,core_area_um2,4.22371e+06
nve_revb_eco1,die_area_um2,4.31449e+06
nve_revb_eco1,excepted_endpoints,1438
nve_revb_eco1,exceptions,10
nve_revb_eco1,hold_slack_ns,0.102335
nve_revb_eco1,max_delays_ns,40.2828
nve_revb_eco1,period_ns,7.142
nve_revb_eco1,power_mw,80.5321
nve_revb_eco1,setup_slack_ns,0.225125
nve_revb_eco1,synth_cells,81815
nve_revb_eco1,timed_endpoints,49398
nve_revb_eco1,wire_length_um,6.37317e+06
