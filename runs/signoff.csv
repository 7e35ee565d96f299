name,figure,value
nve,bench_tone_interval_cycles,81
nve,bench_tone_latency_max_cycles,231
nve,bench_tone_latency_min_cycles,217
nve,cell_area_um2,1.44324e+06
nve,core_area_um2,4.75405e+06
nve,die_area_um2,4.85181e+06
nve,excepted_endpoints,1440
nve,exceptions,10
nve,hold_slack_ns,0.106082
nve,max_delays_ns,40.2828
nve,period_ns,7.142
nve,power_mw,79.6995
nve,setup_slack_ns,0.150547
nve,synth_cells,81809
nve,timed_endpoints,49398
nve,wire_length_um,6.39048e+06
nve_revb,bench_tone_interval_cycles,81
nve_revb,bench_tone_latency_max_cycles,231
nve_revb,bench_tone_latency_min_cycles,217
nve_revb,cell_area_um2,1.44008e+06
nve_revb,core_area_um2,4.22371e+06
nve_revb,die_area_um2,4.31449e+06
nve_revb,excepted_endpoints,1440
nve_revb,exceptions,10
nve_revb,hold_slack_ns,0.100577
nve_revb,max_delays_ns,40.2828
nve_revb,period_ns,7.142
nve_revb,power_mw,81.0079
nve_revb,setup_slack_ns,0.138754
nve_revb,synth_cells,81809
nve_revb,timed_endpoints,49398
nve_revb,wire_length_um,6.47151e+06
nve_revb_eco1,bench_tone_interval_cycles,81
nve_revb_eco1,bench_tone_latency_max_cycles,231
nve_revb_eco1,bench_tone_latency_min_cycles,217
nve_revb_eco1,cell_area_um2,1.44008e+06
nve_revb_eco1,core_area_um2,4.22371e+06
nve_revb_eco1,die_area_um2,4.31449e+06
nve_revb_eco1,excepted_endpoints,1440
nve_revb_eco1,exceptions,10
nve_revb_eco1,hold_slack_ns,0.100577
nve_revb_eco1,max_delays_ns,40.2828
nve_revb_eco1,period_ns,7.142
nve_revb_eco1,power_mw,81.0092
nve_revb_eco1,setup_slack_ns,0.138754
nve_revb_eco1,synth_cells,82295
nve_revb_eco1,timed_endpoints,49403
nve_revb_eco1,wire_length_um,6.47223e+06
